#!/usr/bin/env python3
# ============================================================================
# uwd_queue7_case.py  --  Bench case that takes the write queue to 7 entries
# ============================================================================
# Generates the four files of the testbench case queue7
# (tests/cases/queue7.*.hex; Testbench cases gives their format), with the
# expected reports and counters from the reference model. The traffic is of
# the kind that the formal counterexample of the write queue's bound shows
# (Hutia-UWD formal checks, section 3), played from reset through the top's
# ports, so that a word is placed in entry 7 of the write queue, and then
# read by a block whose report the bench compares.
#
#   carrier 0 (B)   96 words; its symbol count preset to 1, so its first
#                   block reads symbols 1 to 56 and its last read is bank 0
#   carrier 1 (X)   86 words on profile 1, which is not valid: skipped
#   carrier 2 (Y)   76 words; its first block starts at symbol 0, bank 0
#   carriers 3..15  staged to phase 2, then their phase-3 samples back to
#                   back: carrier 3's word is on bank 2, carriers 4 and 5's
#                   on bank 4, carriers 6 to 15's on bank 0
#   carrier 1 (X)   also staged to phase 2; its phase-3 sample follows
#                   carrier 15's, and its word (symbol 86, bank 6) reaches
#                   the queue when entries 0 to 6 hold words, so it is
#                   placed in entry 7
#   carriers 0, 2   also staged to phase 2; their words follow carrier 1's,
#                   so that a word is placed while entry 7 holds an older
#                   word
#
# CONTROL.hold is set while B, X and Y commit, so that their backlogs are
# 40, 30 and 20 when it is released. B's block starts first; at its
# second-to-last read the scheduler launches X, whose action is a skip, then
# Y, whose first read is on bank 0, the bank of B's last read.
# The burst's first 13 words meet 4 reads of their bank and 2 held cycles,
# and the queue holds 7 words. The sample values do not change this timing:
# the queue and the scheduler never look at them.
#
# After the burst the words of entry 7 and of the entry placed after it
# reach reports:
#
#   carrier 1       profile 1 becomes valid after the skip, and one more
#                   word, symbol 87, makes the block of symbols 32 to 87
#                   ready. Its unique word is symbols 63 to 86, so the
#                   entry-7 word is the last symbol of the one window that
#                   detects (position 86). Its phase 1 is the best phase,
#                   and that word's phase-1 sample has I bit 5 set (bit 21
#                   of the queue's 64-bit word).
#   carrier 0       on profile 2, 23 more words, symbols 98 to 120, make the
#                   block of symbols 65 to 120 ready with its last word.
#                   Its unique word is symbols 74 to 97, so the word placed
#                   after entry 7's (symbol 97) is the last symbol of the
#                   window that detects (position 97).
#
# A stale or zeroed entry-7 word, a lost word or a word written to the
# wrong carrier or slot then changes a report, or leaves a block unread,
# which the report and POSITIONS checks see.
#
# The release of CONTROL.hold crosses from pclk, whose phase against clk
# drifts, so the queue timing holds for traffic that starts as a simulation
# starts: the bench plays this case first in its run (+test=queue7
# +then=single).
#
# Usage: uwd_queue7_case.py [OUT_DIR [BURST_CYCLE]]
# OUT_DIR defaults to tests/cases. BURST_CYCLE is the traffic cycle of
# carrier 3's phase-3 sample; the default is the one measured for this RTL
# and bench (Hutia-UWD formal checks, section 3), and another value moves
# the burst against the scheduler's reads, for a case that misses entry 7.

import os
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from uwd_model import (CARRIER_EN, CONTROL, PRESET_CMD, PRESET_VALUE, PROFILE_SEL, WRITE,  # noqa: E402
                       Params, profile_address, run_case)

NAME = "queue7"
BURST_DEFAULT = 1261            # measured: carrier 3's word at B's read index 48
RELEASE_CYCLE = 1200            # CONTROL.hold released (APB write issued)
PROFILE_CYCLE = 64              # profiles 1 and 2 written, under CONTROL.hold
TAIL = 2048                     # idle cycles at the end, as every case has

# Profile 1 is made valid at VALID_CYCLE, after X's skip (about traffic
# cycle 1,270 in the RTL, 1,256 in the model) by more than the 48 cycles
# that a profile write keeps from a block start, and the words after the
# burst follow at LATE_CYCLE, so that X's next block starts well after the
# write's APB crossing of about 30 cycles.
VALID_CYCLE = 1500
LATE_CYCLE = 1800

# Unique words: the last symbol of each is the word of the entry under
# test. X's entry-7 word is symbol 86; B's word placed after it is symbol 97.
X_LAST = 86
B_LAST = 97
X_MORE = 1                      # X's words after the burst: symbol 87
B_MORE = 23                     # B's words after the burst: symbols 98 to 120

# Amplitudes. The best phase has the largest metric, so the phase with the
# largest amplitude gives the report. 96 has bit 5 set in both signs
# (0x60, 0xA0), so the phase-1 I sample of X's entry-7 word has bit 5 set
# whatever its unique-word symbol is.
STRONG = 96
WEAK = 40
NOISE = 6                       # outside the unique words, uniform in +-NOISE

# Threshold: half of a clean unique word's |C|^2 / E, 2 W = 48 for QPSK,
# in UQ6.10. The windows that hold part of the unique word at an offset
# stay below it by the word's sidelobes.
THRESHOLD = 24 * 1024
NEVER = 0xFFFF                  # profile 0: 63.999, above the largest
                                # ratio of 2 W = 48, so it never detects

SEED = 7                        # fixed: the files are the same on every run


def sidelobe(bits, win):
    """Largest aperiodic autocorrelation sidelobe of a QPSK unique word."""
    symbols = [complex(1 - 2 * ((bits >> (2 * k)) & 1), 1 - 2 * ((bits >> (2 * k + 1)) & 1))
               for k in range(win)]
    worst = 0.0
    for shift in range(1, win):
        total = sum(symbols[k + shift] * symbols[k].conjugate() for k in range(win - shift))
        worst = max(worst, abs(total))
    return worst


def unique_word(rng, win):
    # best of 40 random words by peak sidelobe, as the other cases choose
    candidates = [rng.getrandbits(2 * win) for _ in range(40)]
    return min(candidates, key=lambda bits: sidelobe(bits, win))


def sample(i, q):
    return (i & 0xFF) | ((q & 0xFF) << 8)


class Tape:
    """One carrier's samples, 4 a symbol, from symbol 'origin' on."""

    def __init__(self, origin, symbols, rng):
        self.origin = origin
        self.values = [sample(rng.randint(-NOISE, NOISE), rng.randint(-NOISE, NOISE))
                       for _ in range(4 * symbols)]
        self.used = 0

    def unique_word(self, bits, win, last, phase_amplitudes):
        """The word's symbols k = 0 .. W-1 at symbols last - W + 1 + k."""
        for k in range(win):
            sign_i = 1 - 2 * ((bits >> (2 * k)) & 1)
            sign_q = 1 - 2 * ((bits >> (2 * k + 1)) & 1)
            symbol = last - win + 1 + k
            for phase, amplitude in enumerate(phase_amplitudes):
                self.values[4 * (symbol - self.origin) + phase] = sample(sign_i * amplitude,
                                                                         sign_q * amplitude)

    def word(self, symbol):
        index = 4 * (symbol - self.origin)
        return sum(self.values[index + p] << (16 * p) for p in range(4))

    def take(self, count):
        taken = self.values[self.used:self.used + count]
        if len(taken) != count:
            raise SystemExit("tape of symbols from %d too short" % self.origin)
        self.used += count
        return taken


def build(params, burst_cycle):
    win = params.win
    rng = random.Random(SEED)
    profile_x = unique_word(rng, win)
    profile_b = unique_word(rng, win)

    # B's symbols start at its preset value, 1; X and Y's at 0
    words = {0: 96, 1: 86, 2: 76}
    tapes = {0: Tape(1, words[0] + 1 + B_MORE, rng),
             1: Tape(0, words[1] + 1 + X_MORE, rng),
             2: Tape(0, words[2] + 1, rng)}
    tapes[0].unique_word(profile_b, win, B_LAST, (WEAK, WEAK, WEAK, STRONG))
    tapes[1].unique_word(profile_x, win, X_LAST, (WEAK, STRONG, WEAK, WEAK))
    assert (tapes[1].word(X_LAST) >> 21) & 1, "entry-7 word needs bit 21 (phase-1 I bit 5) at 1"
    # Carriers 3 to 15 only take entries; their samples are low-level
    others = {c: Tape(0, 5, rng) for c in range(3, 16)}

    def samples_of(carrier, count):
        tape = tapes[carrier] if carrier in tapes else others[carrier]
        return [(carrier, value) for value in tape.take(count)]

    stream = []
    # B, X and Y, interleaved, under CONTROL.hold
    left = {c: 4 * n for c, n in words.items()}
    while any(left.values()):
        for c in (0, 1, 2):
            if left[c]:
                stream += samples_of(c, 1)
                left[c] -= 1
    # Burst carriers: earlier words that set their symbol counts, then
    # phases 0 to 2 of the burst word
    stream += samples_of(3, 4 * 2 + 3)
    stream += samples_of(4, 4 * 4 + 3)
    stream += samples_of(5, 4 * 4 + 3)
    for c in range(6, 16):
        stream += samples_of(c, 3)
    for c in (1, 0, 2):
        stream += samples_of(c, 3)
    if len(stream) > burst_cycle:
        raise SystemExit("setup traffic of %d cycles runs past the burst at %d" % (len(stream), burst_cycle))
    stream += [None] * (burst_cycle - len(stream))
    # The burst: phase 3 of carriers 3 to 15, then 1, 0 and 2, in
    # consecutive cycles
    for c in list(range(3, 16)) + [1, 0, 2]:
        stream += samples_of(c, 1)
    # After the burst: X's one word, then B's words at one sample a cycle
    stream += [None] * (LATE_CYCLE - len(stream))
    stream += samples_of(1, 4 * X_MORE)
    stream += samples_of(0, 4 * B_MORE)
    stream += [None] * TAIL

    accesses = [
        [0, WRITE, PRESET_VALUE, 1],
        [0, WRITE, PRESET_CMD, 0x0001],
        [0, WRITE, PROFILE_SEL, (1 << 2) | 2],      # X on profile 1, B on 2
        [0, WRITE, profile_address(0, 0x04), NEVER],
        [0, WRITE, profile_address(0, 0x00), 1],
    ]
    accesses += [
        [0, WRITE, CARRIER_EN, 0xFFFF],
        [0, WRITE, CONTROL, 0b11],                  # enable, hold
    ]
    # Profile 1 is written whole but not valid, profile 2 valid, under
    # CONTROL.hold, when no block starts. The cycle-0 accesses stay those
    # of the formal case, so the traffic starts at the same clk cycle and
    # the queue's events fall on the cycles that Hutia-UWD formal checks,
    # section 3, gives.
    for number, bits, valid in ((1, profile_x, 0), (2, profile_b, 1)):
        for index in range((2 * win + 31) // 32):
            accesses.append([PROFILE_CYCLE, WRITE, profile_address(number, 0x08 + 4 * index),
                             (bits >> (32 * index)) & 0xFFFFFFFF])
        accesses.append([PROFILE_CYCLE, WRITE, profile_address(number, 0x04), THRESHOLD])
        accesses.append([PROFILE_CYCLE, WRITE, profile_address(number, 0x00), valid])
    accesses += [
        [RELEASE_CYCLE, WRITE, CONTROL, 0b01],      # release hold
        [VALID_CYCLE, WRITE, profile_address(1, 0x00), 1],
    ]
    return stream, accesses


def write_hex(path, words, digits):
    with open(path, "w") as f:
        f.write("%0*x\n" % (digits, len(words)))
        for word in words:
            f.write("%0*x\n" % (digits, word))


def write(out_dir, stream, accesses, model):
    os.makedirs(out_dir, exist_ok=True)
    prefix = os.path.join(out_dir, NAME)
    write_hex(prefix + ".samples.hex",
              [0 if entry is None else (1 << 20) | (entry[0] << 16) | entry[1] for entry in stream], 6)
    write_hex(prefix + ".apb.hex",
              [(cycle << 56) | (kind << 52) | (address << 32) | data
               for cycle, kind, address, data in accesses], 20)
    write_hex(prefix + ".reports.hex", [word for _, word in model.reports], 16)
    # The model's counters, with no range on POSITIONS
    write_hex(prefix + ".counters.hex", model.counter_words() + [0], 8)


def main():
    if len(sys.argv) > 3:
        raise SystemExit("usage: uwd_queue7_case.py [OUT_DIR [BURST_CYCLE]]")
    out_dir = sys.argv[1] if len(sys.argv) > 1 else str(ROOT / "tests" / "cases")
    burst = int(sys.argv[2]) if len(sys.argv) == 3 else BURST_DEFAULT
    params = Params()
    stream, accesses = build(params, burst)
    model = run_case(params, stream, [list(access) for access in accesses])
    write(out_dir, stream, accesses, model)
    print("%s: %d cycles, burst at traffic cycle %d, %d reports, counters %s"
          % (NAME, len(stream), burst, len(model.reports),
             " ".join(str(word) for word in model.counter_words())))
    for cycle, word in model.reports:
        print("  report at model cycle %d: %016x" % (cycle, word))


if __name__ == "__main__":
    main()
