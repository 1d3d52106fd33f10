#!/usr/bin/env python3
# ============================================================================
# uwd_queue7_case.py  --  Bench case that takes the write queue to 7 entries
# ============================================================================
# Writes the four case files of the testbench (Testbench cases gives their
# format) for traffic of the kind that the formal counterexample of the
# write queue's bound shows (Hutia-UWD formal checks, section 3), played from
# reset through the top's ports:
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
# and the queue holds 7 words.
#
# Usage: uwd_queue7_case.py OUT_DIR [BURST_CYCLE]
# BURST_CYCLE is the traffic cycle of carrier 3's phase-3 sample; the default
# is the one measured for this RTL and bench (Hutia-UWD formal checks,
# section 3).
# The files are named after the bench's test 'single', whose run has no
# checks of its own beyond those of every case, so that the bench runs them
# with +test=single +cases=OUT_DIR/.

import os
import sys

BURST_DEFAULT = 1261            # measured: carrier 3's word at B's read index 48
RELEASE_CYCLE = 1200            # CONTROL.hold released (APB write issued)
TAIL = 2048                     # idle cycles at the end, as every case has
DATA = 0x0101                   # I = Q = 1: energy is never 0, so the
                                # threshold below never detects

ADDR_CONTROL = 0x004
ADDR_CARRIER_EN = 0x008
ADDR_PROFILE_SEL = 0x00C
ADDR_PRESET_VALUE = 0x014
ADDR_PRESET_CMD = 0x018
ADDR_PROF0_CTRL = 0x100
ADDR_PROF0_THRESHOLD = 0x104


def samples_of(carrier, count):
    return [(1, carrier, DATA)] * count


def build(burst_cycle):
    stream = []
    # B, X and Y, interleaved, under CONTROL.hold
    words = {0: 96, 1: 86, 2: 76}
    left = {c: 4 * n for c, n in words.items()}
    while any(left.values()):
        for c in (0, 1, 2):
            if left[c]:
                stream.append((1, c, DATA))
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
    stream += [(0, 0, 0)] * (burst_cycle - len(stream))
    # The burst: phase 3 of carriers 3 to 15, then 1, 0 and 2, in
    # consecutive cycles
    for c in list(range(3, 16)) + [1, 0, 2]:
        stream.append((1, c, DATA))
    stream += [(0, 0, 0)] * TAIL

    accesses = [
        (0, 1, ADDR_PRESET_VALUE, 1),
        (0, 1, ADDR_PRESET_CMD, 0x0001),
        (0, 1, ADDR_PROFILE_SEL, 1 << 2),         # carrier 1 on profile 1
        (0, 1, ADDR_PROF0_THRESHOLD, 0xFFFF),
        (0, 1, ADDR_PROF0_CTRL, 1),
        (0, 1, ADDR_CARRIER_EN, 0xFFFF),
        (0, 1, ADDR_CONTROL, 0b11),               # enable, hold
        (RELEASE_CYCLE, 1, ADDR_CONTROL, 0b01),   # release hold
    ]
    return stream, accesses


def write(out_dir, name, stream, accesses):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, name + ".samples.hex"), "w") as f:
        f.write("%06x\n" % len(stream))
        for valid, carrier, data in stream:
            f.write("%06x\n" % ((valid << 20) | (carrier << 16) | data))
    with open(os.path.join(out_dir, name + ".apb.hex"), "w") as f:
        f.write("%020x\n" % len(accesses))
        for cycle, kind, address, data in accesses:
            f.write("%020x\n" % ((cycle << 56) | (kind << 52) | (address << 32) | data))
    with open(os.path.join(out_dir, name + ".reports.hex"), "w") as f:
        f.write("%016x\n" % 0)
    # Counters are not compared: FFFFFFFF each (the bench reads 9 words)
    with open(os.path.join(out_dir, name + ".counters.hex"), "w") as f:
        f.write("%08x\n" % 9)
        for _ in range(9):
            f.write("ffffffff\n")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: uwd_queue7_case.py OUT_DIR [BURST_CYCLE]")
    burst = int(sys.argv[2]) if len(sys.argv) == 3 else BURST_DEFAULT
    stream, accesses = build(burst)
    write(sys.argv[1], "single", stream, accesses)
    print("single (queue7): %d cycles, burst at traffic cycle %d" % (len(stream), burst))


if __name__ == "__main__":
    main()
