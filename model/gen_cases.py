#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  --  testbench cases from the reference model
# =============================================================================

import cmath
import math
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from uwd_model import (CARRIER_EN, CONTROL, ID, PRESET_CMD, PRESET_VALUE, PROFILE_SEL, READ,
                       STATUS, WRITE, Model, Params, Profile, Tile, profile_address, run_case)
from uwd_model import cordic, report_fields

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Idle cycles after the last sample, long enough for 16 queued blocks of
# W + 32 cycles, the tile and peak pipelines, the CORDIC and the report FIFO.
TAIL = 2048

# Quiet time around a carrier's enable change, and the margin of a profile or
# threshold write from a block start (the APB crossing takes about 30 cycles).
ENABLE_QUIET = 256
WRITE_MARGIN = 48
CROSSING = 30

# Fraction of a clean unique word's |C|^2 / E at which a profile detects.
# Noise or a QPSK payload gives |u|^2 W_eff / W on average with an
# exponential tail, so 0.45 of the peak leaves it about exp(-0.45 W_eff) per
# position and phase. A pi/2-BPSK payload turned by the unique word is real,
# so its ratio has one degree of freedom and the tail P(|Z| > sqrt(f W_eff)):
# 1e-3 at f = 0.45 and W = 24, 4e-5 at 0.7. In these cases at W = 24, bursts
# at 10 dB with timing and carrier offsets peak at 0.83 of the clean ratio or
# more.
DETECT_FRACTION = 0.45
BPSK_FRACTION = 0.7


# -----------------------------------------------------------------------------
# Profiles
# -----------------------------------------------------------------------------

def sidelobe(bits, bpsk, win):
    """Largest aperiodic autocorrelation sidelobe of a unique word."""
    symbols = []
    for k in range(win):
        value = (bits >> (2 * k)) & 3
        if bpsk:
            symbols.append((1 - 2 * (value & 1)) * (1 if k % 2 == 0 else 1j))
        else:
            symbols.append(complex(1 - 2 * (value & 1), 1 - 2 * (value >> 1)))
    worst = 0.0
    for shift in range(1, win):
        total = sum(symbols[k + shift] * symbols[k].conjugate() for k in range(win - shift))
        worst = max(worst, abs(total))
    return worst


def make_profile(params, rng, bpsk=0, masked=0, fraction=None, constant=False):
    win = params.win
    if constant:
        bits = 0
    else:
        # best of 40 random words by peak sidelobe
        candidates = [rng.getrandbits(2 * win) for _ in range(40)]
        bits = min(candidates, key=lambda value: sidelobe(value, bpsk, win))
    mask = 0
    for k in rng.sample(range(win), masked):
        mask |= 1 << k
    if fraction is None:
        fraction = BPSK_FRACTION if bpsk else DETECT_FRACTION
    return Profile(1, bpsk, bits, mask, threshold_for(params, bpsk, mask, fraction))


def threshold_for(params, bpsk, mask, fraction):
    # |C|^2 / E of a clean word is |u|^2 W_eff^2 / W, in UQ6.10
    enabled = params.win - bin(mask).count("1")
    ratio = (1 if bpsk else 2) * enabled * enabled / params.win
    return min((1 << params.thresh_w) - 1, round(fraction * ratio * 1024))


def uw_symbols(params, profile, payload, rng):
    """Unit-power symbols: the unique word (random where masked), then payload."""
    symbols = []
    for k in range(params.win + payload):
        if k < params.win and not (profile.mask >> k) & 1:
            value = (profile.symbols >> (2 * k)) & 3
        else:
            value = rng.getrandbits(2)
        if profile.bpsk:
            symbols.append((1 - 2 * (value & 1)) * (1 if k % 2 == 0 else 1j))
        else:
            symbols.append(complex(1 - 2 * (value & 1), 1 - 2 * (value >> 1)) / math.sqrt(2))
    return symbols


# -----------------------------------------------------------------------------
# Sample tapes
# -----------------------------------------------------------------------------

def raised_cosine(t, rolloff=0.5):
    if abs(t) < 1e-12:
        return 1.0
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    if abs(denominator) < 1e-9:
        return math.pi / 4 * math.sin(math.pi / (2 * rolloff)) / (math.pi / (2 * rolloff))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * rolloff * t) / denominator


class Tape:
    """One carrier's samples in its own time: sample 4 s + p is symbol s, phase p."""

    # pulse span in symbols, each side
    SPAN = 4

    def __init__(self, symbols):
        self.values = [0j] * (4 * symbols)

    def noise(self, first, last, sigma, rng):
        for index in range(max(0, 4 * first), min(len(self.values), 4 * last)):
            self.values[index] += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))

    def burst(self, first, symbols, amplitude, timing=0.0, omega=0.0, phase=0.0, snr_db=None,
              rng=None):
        """Symbol k peaks at sample 4 (first + k + timing); omega in rad a symbol."""
        span = self.SPAN
        start = max(0, 4 * (first - span))
        stop = min(len(self.values), 4 * (first + len(symbols) + span))
        for index in range(start, stop):
            time_symbols = index / 4 - first - timing
            nearest = round(time_symbols)
            total = 0j
            for k in range(nearest - span, nearest + span + 1):
                if 0 <= k < len(symbols):
                    total += symbols[k] * raised_cosine(time_symbols - k)
            rotation = cmath.exp(1j * (omega * (index / 4 - first) + phase))
            self.values[index] += amplitude * total * rotation
        if snr_db is not None:
            sigma = amplitude * 10 ** (-snr_db / 20) / math.sqrt(2)
            self.noise(first - span, first + len(symbols) + span, sigma, rng)

    def words(self):
        result = []
        for value in self.values:
            sample_i = max(-128, min(127, round(value.real)))
            sample_q = max(-128, min(127, round(value.imag)))
            result.append((sample_i & 0xFF) | ((sample_q & 0xFF) << 8))
        return result


def interleave(tapes, schedule):
    """Traffic of one entry a cycle from a carrier schedule, None for idle."""
    used = {carrier: 0 for carrier in tapes}
    traffic = []
    for carrier in schedule:
        if carrier is None:
            traffic.append(None)
        else:
            traffic.append((carrier, tapes[carrier][used[carrier]]))
            used[carrier] += 1
    return traffic


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

def profile_writes(params, number, profile, cycle=0):
    words = []
    for index in range((2 * params.win + 31) // 32):
        words.append([cycle, WRITE, profile_address(number, 0x08 + 4 * index),
                      (profile.symbols >> (32 * index)) & 0xFFFFFFFF])
    for index in range((params.win + 31) // 32):
        words.append([cycle, WRITE, profile_address(number, 0x14 + 4 * index),
                      (profile.mask >> (32 * index)) & 0xFFFFFFFF])
    words.append([cycle, WRITE, profile_address(number, 0x04), profile.threshold])
    words.append([cycle, WRITE, profile_address(number, 0x00), profile.valid | (profile.bpsk << 1)])
    return words


def configure(params, profiles, selection, enables, control=1, before_enable=()):
    """Cycle-0 accesses: ID check, profiles, selection, enables, CONTROL."""
    accesses = [[0, READ, ID, 0]]
    for number, profile in profiles.items():
        accesses += profile_writes(params, number, profile)
    select = 0
    for carrier, number in selection.items():
        select |= number << (2 * carrier)
    accesses.append([0, WRITE, PROFILE_SEL, select])
    accesses += [list(access) for access in before_enable]
    accesses.append([0, WRITE, CARRIER_EN, enables])
    accesses.append([0, WRITE, CONTROL, control])
    return accesses


def block_starts(params, traffic, accesses, carrier):
    model = run_case(params, traffic, [list(access) for access in accesses])
    return [cycle for cycle, number, kind in model.blocks if number == carrier and kind == "block"]


def write_slot(starts, after):
    """First cycle at least WRITE_MARGIN after a block start that clears the next one."""
    for index, start in enumerate(starts):
        candidate = start + WRITE_MARGIN
        following = starts[index + 1] if index + 1 < len(starts) else None
        if candidate >= after and (following is None or
                                   candidate + CROSSING + WRITE_MARGIN <= following):
            return candidate
    raise ValueError("no slot for the write")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def standard_profiles(params, rng):
    # QPSK, pi/2-BPSK, QPSK with 4 masked symbols, pi/2-BPSK with 3 masked
    return {0: make_profile(params, rng),
            1: make_profile(params, rng, bpsk=1),
            2: make_profile(params, rng, masked=4),
            3: make_profile(params, rng, bpsk=1, masked=3)}


def random_bursts(params, tape, profile, rng, count, first, last):
    """Bursts of unique word and 24 to 64 payload symbols spread over [first, last)."""
    length = (last - first) // count
    for index in range(count):
        payload = rng.randint(24, 64)
        start = first + index * length + rng.randint(8, max(8, length - params.win - payload - 8))
        tape.burst(start, uw_symbols(params, profile, payload, rng), amplitude=rng.uniform(45, 80),
                   timing=rng.random(), omega=rng.uniform(-0.04, 0.04),
                   phase=rng.uniform(0, 2 * math.pi), snr_db=rng.uniform(10, 20), rng=rng)


def case_workload(params):
    rng = random.Random(101)
    profiles = standard_profiles(params, rng)
    selection = {carrier: carrier % 4 for carrier in range(16)}
    cycles = 32768
    symbols = cycles // 16 // 4
    tapes = {}
    for carrier in range(16):
        tape = Tape(symbols)
        profile = profiles[selection[carrier]]
        if carrier == 15:
            # noise alone
            tape.noise(0, symbols, 6.0, rng)
        elif carrier == 14:
            # silence, then bursts in silence
            random_bursts(params, tape, profile, rng, 2, symbols // 3, symbols)
        else:
            tape.noise(0, symbols, rng.uniform(2.0, 6.0), rng)
            random_bursts(params, tape, profile, rng, 3, 0, symbols)
        tapes[carrier] = tape.words()

    # each 16-cycle frame serves every carrier once, in a random order
    schedule = []
    for _ in range(cycles // 16):
        frame = list(range(16))
        rng.shuffle(frame)
        schedule += frame
    traffic = interleave(tapes, schedule) + [None] * TAIL
    return traffic, configure(params, profiles, selection, 0xFFFF), {}


def case_single(params):
    rng = random.Random(202)
    profiles = {0: make_profile(params, rng)}
    carrier = 6
    symbols = 2000
    tape = Tape(symbols)
    tape.noise(0, symbols, 4.0, rng)
    # one burst for each quarter of timing phase and both signs of offset
    settings = [(0.0, 0.0), (0.25, 0.02), (0.5, -0.02), (0.75, 0.035), (0.1, -0.035), (0.9, 0.01)]
    for index, (timing, omega) in enumerate(settings):
        tape.burst(100 + 300 * index, uw_symbols(params, profiles[0], 64, rng), amplitude=70,
                   timing=timing, omega=omega, phase=rng.uniform(0, 2 * math.pi), snr_db=15,
                   rng=rng)
    traffic = interleave({carrier: tape.words()}, [carrier] * (4 * symbols)) + [None] * TAIL
    return traffic, configure(params, profiles, {carrier: 0}, 1 << carrier), {}


def case_aligned(params):
    rng = random.Random(303)
    profiles = standard_profiles(params, rng)
    selection = {carrier: carrier % 4 for carrier in range(16)}
    symbols = 256
    tapes = {}
    for carrier in range(16):
        tape = Tape(symbols)
        tape.noise(0, symbols, 4.0, rng)
        for start in (60, 170):
            tape.burst(start, uw_symbols(params, profiles[selection[carrier]], 32, rng),
                       amplitude=65, timing=(carrier % 4) / 4 + 0.05,
                       omega=rng.uniform(-0.03, 0.03), phase=rng.uniform(0, 2 * math.pi),
                       snr_db=16, rng=rng)
        tapes[carrier] = tape.words()
    schedule = list(range(16)) * (4 * symbols)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    return traffic, configure(params, profiles, selection, 0xFFFF), {}


def case_staggered(params):
    rng = random.Random(404)
    profiles = standard_profiles(params, rng)
    selection = {carrier: (carrier * 3) % 4 for carrier in range(16)}
    cycles = 20000
    windows = {}
    for carrier in range(16):
        start = 350 * carrier + rng.randint(0, 200)
        gap_start = rng.randint(start + 3000, 12000)
        gap_end = gap_start + rng.randint(400, 2500)
        windows[carrier] = [(start, gap_start), (gap_end, cycles - rng.randint(0, 1500))]

    # random active carrier each cycle, one cycle in ten idle
    schedule = []
    for cycle in range(cycles):
        active = [carrier for carrier, spans in windows.items()
                  if any(low <= cycle < high for low, high in spans)]
        if not active or rng.random() < 0.1:
            schedule.append(None)
        else:
            schedule.append(rng.choice(active))

    tapes = {}
    for carrier in range(16):
        symbols = schedule.count(carrier) // 4 + 1
        tape = Tape(symbols)
        tape.noise(0, symbols, 4.0, rng)
        random_bursts(params, tape, profiles[selection[carrier]], rng, 2, 0, symbols)
        tapes[carrier] = tape.words()
    traffic = interleave(tapes, schedule) + [None] * TAIL
    return traffic, configure(params, profiles, selection, 0xFFFF), {}


def dr_l1_traffic(params, tapes=None, profiles=None):
    """Adaptive traffic of finding DR-L1, built against the model's scheduler.

    Every carrier is filled to 31.75 symbols past its next window, one sample
    short of a block. Then one sample makes carrier 0 ready, and while each
    block runs its W + 32 samples go only to carriers that have not yet had a
    block: each sample to the one with the fewest, ties to the highest carrier
    number, since the scheduler breaks ties to the lowest. The last carrier
    served starts with the largest backlog.
    """
    span = params.span
    if tapes is None:
        tapes = {carrier: [0x0101] * (8 * span) for carrier in range(16)}
    if profiles is None:
        profiles = {0: Profile(1, 0, 0, 0, 0xFFFF)}
    accesses = configure(params, profiles, {carrier: 0 for carrier in range(16)}, 0xFFFF)
    model = Model(params)
    for access in accesses:
        if access[1] == WRITE:
            model.write(access[2], access[3])
    used = {carrier: 0 for carrier in range(16)}
    traffic = []

    def emit(carrier):
        entry = None
        if carrier is not None:
            entry = (carrier, tapes[carrier][used[carrier]])
            used[carrier] += 1
        traffic.append(entry)
        model.step(entry)

    # fill, then let nothing run
    for _ in range(4 * span - 1):
        for carrier in range(16):
            emit(carrier)
    for _ in range(64):
        emit(None)

    # one round of blocks, feeding only the carriers not yet served
    first_block = len(model.blocks)
    emit(0)
    while True:
        served = {number for _, number, _ in model.blocks[first_block:]}
        waiting = [carrier for carrier in range(16) if carrier not in served]
        if not waiting:
            break
        emit(min(waiting, key=lambda carrier: (used[carrier], -carrier)))
    model.finish()
    return traffic + [None] * TAIL, accesses, model


def case_adaptive(params):
    rng = random.Random(505)
    profile = make_profile(params, rng)
    symbols = 2 * params.span + 64
    tapes = {}
    for carrier in range(16):
        tape = Tape(symbols)
        tape.noise(0, symbols, 4.0, rng)
        if carrier in (3, 9, 15):
            # unique word inside the first block's positions
            tape.burst(params.win - 12 + carrier, uw_symbols(params, profile, 24, rng),
                       amplitude=70, timing=0.3, omega=0.02, phase=1.0, snr_db=18, rng=rng)
        tapes[carrier] = tape.words()
    traffic, accesses, model = dr_l1_traffic(params, tapes, {0: profile})
    return traffic, accesses, {"ring_need": model.ring_need}


def case_config(params):
    rng = random.Random(606)
    span = params.span
    low = make_profile(params, rng, fraction=0.4)
    high = low.copy()
    high.threshold = threshold_for(params, 0, 0, 0.85)
    rewritten = make_profile(params, rng, masked=2)
    old = make_profile(params, rng, masked=2)
    late = make_profile(params, rng, bpsk=1)
    late.valid = 0
    # profile 0 low threshold (A), 1 high (B), 2 rewritten later (C), 3 invalid (D)
    profiles = {0: low, 1: high, 2: old, 3: late}
    selection = {0: 0, 1: 1, 2: 2, 3: 3}
    a, b, c, d, stray = 0, 1, 2, 3, 5

    # period 1: A, B, D in turn, then A and B; A and B carry the same samples,
    # three bursts at 1 dB peaking at 0.60, 0.71 and 0.71 of the clean ratio,
    # so that A (0.4; noise reaches 0.28) detects them and B (0.85) only the
    # third, after its threshold drops to A's
    period1 = 3 * span + 32 * 6
    shared = Tape(period1)
    shared.noise(0, period1, 6.0, rng)
    first_burst = span + 10
    shared.burst(first_burst, uw_symbols(params, low, 24, rng),
                 amplitude=40, timing=0.2, omega=0.01, phase=0.3, snr_db=1, rng=rng)
    # second burst: aligned position at index 26 of B's block 5
    late_index = 5
    second_burst = 32 * late_index + 26 + 1
    shared.burst(second_burst, uw_symbols(params, low, 24, rng),
                 amplitude=40, timing=0.2, omega=-0.01, phase=2.0, snr_db=1, rng=rng)
    third_burst = second_burst + 70
    shared.burst(third_burst, uw_symbols(params, low, 24, rng),
                 amplitude=40, timing=0.6, omega=0.0, phase=1.0, snr_db=1, rng=rng)
    words_ab = shared.words()

    d_symbols = span + 3 * 32 + 10
    tape_d = Tape(d_symbols + 260)
    tape_d.noise(0, d_symbols + 260, 4.0, rng)
    tape_d.burst(span + 40, uw_symbols(params, late, 24, rng), amplitude=60, timing=0.5,
                 omega=0.0, snr_db=15, rng=rng)
    tape_d.burst(d_symbols + 60, uw_symbols(params, late, 24, rng), amplitude=60,
                 timing=0.5, omega=-0.02, snr_db=15, rng=rng)

    schedule = []
    for index in range(4 * d_symbols):
        schedule += [a, b, d]
    while schedule.count(a) < 4 * period1:
        schedule += [a, b]
    period1_end = len(schedule)

    # period 2: A alone at full rate with its unique word at the last position
    # of a block, stopping after phase 1 of a later symbol, so that its run is
    # open when it is disabled; carrier 5, never enabled, then sends samples
    a_symbols = period1
    block_end = params.win + 32 * math.ceil((a_symbols - 23) / 32) + 31
    a_tail = Tape(block_end + 20 - a_symbols)
    a_tail.noise(0, block_end + 20 - a_symbols, 4.0, rng)
    a_tail.burst(block_end - params.win + 1 - a_symbols, uw_symbols(params, low, 0, rng),
                 amplitude=60, timing=0.25, omega=0.0, phase=0.5, snr_db=20, rng=rng)
    stop_symbol = block_end + 9
    a_stop = 4 * (stop_symbol - a_symbols) + 2
    schedule += [a] * a_stop
    schedule += [stray, None] * 50
    disable = len(schedule) + ENABLE_QUIET
    enable = disable + 2 * ENABLE_QUIET
    schedule += [None] * (enable + ENABLE_QUIET - len(schedule))

    # A again, from phase 2: two samples dropped, then a new unique word
    a_again = Tape(200)
    a_again.noise(0, 200, 4.0, rng)
    a_again.burst(80, uw_symbols(params, low, 24, rng), amplitude=60, timing=0.25,
                  omega=0.015, phase=0.1, snr_db=18, rng=rng)
    schedule += [a] * (4 * 200 - 2)

    # profile 2 is rewritten and profile 3 made valid while C and D are idle
    rewrite = len(schedule) + ENABLE_QUIET
    control_off = rewrite + 600
    control_on = control_off + 2 * ENABLE_QUIET
    schedule += [None] * (control_on + ENABLE_QUIET - len(schedule))

    # period 3: A, B, C, D in turn, each with a unique word
    tape_c = Tape(260)
    tape_c.noise(0, 260, 4.0, rng)
    tape_c.burst(100, uw_symbols(params, rewritten, 24, rng), amplitude=60, timing=0.7,
                 omega=-0.01, snr_db=18, rng=rng)
    b_more = Tape(260)
    b_more.noise(0, 260, 4.0, rng)
    b_more.burst(120, uw_symbols(params, low, 24, rng), amplitude=60, timing=0.4,
                 omega=0.01, snr_db=18, rng=rng)
    a_more = Tape(260)
    a_more.noise(0, 260, 4.0, rng)
    a_more.burst(140, uw_symbols(params, low, 24, rng), amplitude=60, timing=0.1,
                 omega=0.0, snr_db=18, rng=rng)
    schedule += [a, b, c, d] * (4 * 250)

    # period 4: new carriers, each enabled from the start and silent until now
    tapes = {c: tape_c.words(), d: tape_d.words(), stray: [0x0302] * 100}
    schedule += [None] * ENABLE_QUIET
    e_release = in_flight_segment(params, rng, low, schedule, tapes, CONFIG_E, uw_block=1)
    schedule += [None] * 300
    f_release = in_flight_segment(params, rng, low, schedule, tapes, CONFIG_F, uw_block=2)
    schedule += [None] * 300
    skip_run = skip_segment(params, rng, late, rewritten, schedule, tapes)
    schedule += [None] * 300
    j_enable = mid_stream_segment(params, rng, low, schedule, tapes)
    schedule += [None] * ENABLE_QUIET
    stale = stale_backlog_segment(params, rng, low, schedule, tapes)

    a_words = words_ab + a_tail.words()[:a_stop] + a_again.words() + a_more.words()
    b_words = words_ab + b_more.words()
    tapes[a] = a_words
    tapes[b] = b_words
    traffic = interleave(tapes, schedule) + [None] * TAIL

    enables = (1 << a) | (1 << b) | (1 << c) | (1 << d)
    enables |= (1 << CONFIG_E) | (1 << CONFIG_F) | (1 << CONFIG_G) | (1 << CONFIG_H)
    enables |= sum(1 << carrier for carrier in CONFIG_K) | (1 << CONFIG_L)
    selection.update({CONFIG_G: 3, CONFIG_H: 2})
    accesses = configure(params, profiles, selection, enables)
    later = [[disable, WRITE, CARRIER_EN, enables & ~(1 << a)],
             [enable, WRITE, CARRIER_EN, enables]]
    later += [[rewrite, WRITE, profile_address(2, 0x00), 0]]
    later += profile_writes(params, 2, rewritten, rewrite)
    later += [[rewrite, WRITE, profile_address(3, 0x00), 1 | (late.bpsk << 1)]]
    later += [[control_off, WRITE, CONTROL, 0], [control_on, WRITE, CONTROL, 1]]

    # B's threshold drops to A's during the block that holds B's second word,
    # which must still see the old threshold
    starts = block_starts(params, traffic, accesses + later, b)
    target = [start for start in starts if start < period1_end][late_index]
    threshold_write = write_slot(starts, target)
    assert threshold_write == target + WRITE_MARGIN
    later.append([threshold_write, WRITE, profile_address(1, 0x04), low.threshold])

    # E: the disable lands while block 2 fills the tiles, with the run of its
    # unique word open since block 1; enabled again by the next access.
    # F: the disable lands while block 2's positions pass the peak logic,
    # before its unique word's run opens; enabled again 1,500 cycles later.
    later += in_flight_accesses(params, traffic, accesses + later, CONFIG_E, e_release, enables,
                                disable_after=E_DISABLE, enable_after=E_DISABLE + 1)
    later += in_flight_accesses(params, traffic, accesses + later, CONFIG_F, f_release, enables,
                                disable_after=F_DISABLE, enable_after=F_DISABLE + 1500)
    later += skip_accesses(params, traffic, accesses + later, skip_run, late)
    later.append([j_enable, WRITE, CARRIER_EN, enables | (1 << CONFIG_J)])
    later += stale_backlog_accesses(stale, enables | (1 << CONFIG_J))
    accesses += sorted(later, key=lambda access: access[0])

    # The disables' outcome may not depend on where in the block they land
    low, high = disable_sweep(params, traffic, accesses, CONFIG_E, e_release)
    assert low == high, (low, high)
    low, high = disable_sweep(params, traffic, accesses, CONFIG_F, f_release)
    return traffic, accesses, {"positions_low": low, "positions_range": high - low}


# Carriers of the config case's period 4, and the offsets of the disables
# from the release that starts the block. E's is due before the release ends,
# so it follows at once and lands one access later, at read 14 of the block;
# F's lands at read 49, while positions 11 to 25 are in flight.
CONFIG_E, CONFIG_F, CONFIG_G, CONFIG_H, CONFIG_J = 6, 7, 8, 9, 10
CONFIG_K, CONFIG_L = (4, 11), 12
E_DISABLE = 16
F_DISABLE = 52

# Cycles by which a disable may land away from the model's cycle: the RTL
# starts its first read 3 cycles after the release lands, and pclk edges
# quantise each access by 3 cycles
DISABLE_SWEEP = range(-10, 11, 2)


def in_flight_segment(params, rng, profile, schedule, tapes, carrier, uw_block):
    """Symbols 0 to 119 of one carrier at full rate: blocks 0 to 2.

    The unique word's aligned position is the last of block 1 (uw_block 1),
    so its run is open when block 1 ends, or position 30 of block 2. With
    uw_block 1 a second unique word is aligned at position 23 of block 2,
    whose run would open after an enable that follows the disable at once.
    After a pause of 2,400 cycles the carrier sends 150 more symbols with a
    last unique word, which must be its only report. Returns the cycle
    of the release that lets block 2 start.
    """
    span = params.span
    symbols = span + 2 * params.block
    if uw_block == 1:
        positions = [span - 1 + 32, span - 1 + 32 + 24]
    else:
        positions = [span + 32 + 30]
    tape = Tape(symbols)
    tape.noise(0, symbols, 4.0, rng)
    for position in positions:
        tape.burst(position - params.win + 1, uw_symbols(params, profile, 0, rng), amplitude=60,
                   timing=0.25, omega=0.005, phase=0.4, snr_db=20, rng=rng)
    schedule += [carrier] * (4 * symbols)
    release = len(schedule) + 300
    schedule += [None] * 2400

    again = Tape(150)
    again.noise(0, 150, 4.0, rng)
    again.burst(40, uw_symbols(params, profile, 24, rng), amplitude=60, timing=0.6,
                omega=-0.01, phase=2.5, snr_db=18, rng=rng)
    schedule += [carrier] * (4 * 150)
    tapes[carrier] = tape.words() + again.words()
    return release


def in_flight_accesses(params, traffic, accesses, carrier, release, enables, disable_after,
                       enable_after):
    """Hold after block 1 starts, so block 2 waits; release, disable, enable."""
    starts = block_starts(params, traffic, accesses, carrier)
    hold = starts[1] + WRITE_MARGIN
    assert starts[2] >= hold + CROSSING + WRITE_MARGIN
    return [[hold, WRITE, CONTROL, 3], [release, WRITE, CONTROL, 1],
            [release + disable_after, WRITE, CARRIER_EN, enables & ~(1 << carrier)],
            [release + enable_after, WRITE, CARRIER_EN, enables]]


def disable_sweep(params, traffic, accesses, carrier, release):
    """Reports and counters with the disable and enable after a release moved
    together by each offset of DISABLE_SWEEP.

    Every outcome must be the same but POSITIONS, whose lowest and highest
    counts are returned.
    """
    outcomes = []
    positions = []
    for offset in DISABLE_SWEEP:
        moved = [list(access) for access in accesses]
        for access in moved:
            if access[0] > release and access[2] == CARRIER_EN and \
                    not (access[3] >> carrier) & 1:
                disable = access
                break
        enable = next(access for access in moved if access[0] > disable[0] and
                      access[2] == CARRIER_EN)
        disable[0] += offset
        enable[0] += offset
        moved.sort(key=lambda access: access[0])
        model = run_case(params, traffic, moved)
        counters = model.counter_words()
        positions.append(counters[6])
        counters[6] = None
        outcomes.append(([word for _, word in model.reports], counters))
    assert all(outcome == outcomes[0] for outcome in outcomes), carrier
    return min(positions), max(positions)


def skip_segment(params, rng, profile_g, profile_h, schedule, tapes):
    """G and H in turn; G's run is open when its profile becomes invalid.

    G's unique word ends block 1. Blocks 2 to 4 of G are skipped, and its
    second unique word is aligned at the first position of block 5, which
    does not follow, so the two give two reports. H's unique words fall in
    its blocks 3 and 4, while G's profile is invalid.
    """
    g_uw = [params.span + 31 - params.win + 1, params.span + 32 * 4 - params.win + 1]
    h_uw = [100, 140]
    symbols = params.span + 32 * 5 + 8
    words = {}
    for carrier, profile, starts in ((CONFIG_G, profile_g, g_uw), (CONFIG_H, profile_h, h_uw)):
        tape = Tape(symbols)
        tape.noise(0, symbols, 4.0, rng)
        for start in starts:
            tape.burst(start, uw_symbols(params, profile, 0, rng), amplitude=60,
                       timing=rng.random(), omega=rng.uniform(-0.02, 0.02),
                       phase=rng.uniform(0, 6.28), snr_db=18, rng=rng)
        words[carrier] = tape.words()
    first = len(schedule)
    schedule += [CONFIG_G, CONFIG_H] * (4 * symbols)
    tapes.update(words)
    return {"first": first}


def skip_accesses(params, traffic, accesses, run, profile_g):
    """G's profile 3 invalid from 48 cycles after block 1 to 48 after the third skip."""
    model = run_case(params, traffic, [list(access) for access in accesses])
    events = [(cycle, kind) for cycle, number, kind in model.blocks
              if number == CONFIG_G and cycle >= run["first"]]
    clear = events[1][0] + WRITE_MARGIN
    assert events[2][0] >= clear + CROSSING + WRITE_MARGIN
    control = profile_address(3, 0x00)
    moved = accesses + [[clear, WRITE, control, profile_g.bpsk << 1]]
    moved.sort(key=lambda access: access[0])
    model = run_case(params, traffic, moved)
    events = [(cycle, kind) for cycle, number, kind in model.blocks
              if number == CONFIG_G and cycle >= run["first"]]
    assert [kind for _, kind in events[2:5]] == ["skip"] * 3, events
    valid = events[4][0] + WRITE_MARGIN
    assert events[5][0] >= valid + CROSSING + WRITE_MARGIN
    return [[clear, WRITE, control, profile_g.bpsk << 1],
            [valid, WRITE, control, 1 | (profile_g.bpsk << 1)]]


def mid_stream_segment(params, rng, profile, schedule, tapes):
    """J sends while disabled, is enabled between two samples 64 cycles apart.

    405 samples precede the enable, so the first one after it is phase 1 of
    symbol 101: three samples are dropped and storing starts at symbol 102.
    J's first unique word, sent while it is disabled, is never reported.
    """
    symbols = 102 + 120
    tape = Tape(symbols)
    tape.noise(0, symbols, 4.0, rng)
    for start in (50, 140):
        tape.burst(start, uw_symbols(params, profile, 0, rng), amplitude=60,
                   timing=rng.random(), omega=rng.uniform(-0.02, 0.02),
                   phase=rng.uniform(0, 6.28), snr_db=18, rng=rng)
    tapes[CONFIG_J] = tape.words()
    schedule += [CONFIG_J] * 401
    for _ in range(4):
        schedule += [CONFIG_J] + [None] * 63
    enable = len(schedule) - 62
    for _ in range(3):
        schedule += [CONFIG_J] + [None] * 63
    schedule += [CONFIG_J] * (4 * (symbols - 102))
    return enable


def stale_backlog_segment(params, rng, profile, schedule, tapes):
    """K carriers build backlogs under CONTROL.hold and are disabled; L is served after their enable.

    Each K carrier sends 400 symbols while hold is set, so its backlog
    reaches 344 symbols, past the 255 at which backlogs compare saturated.
    The K carriers are disabled with that backlog, hold is released, and
    they are enabled again and send nothing more. They lost their started
    flags at the disable and stay not ready, so L's blocks start as usual
    and L reports its unique word. A K carrier that counted as ready would
    win every choice and L would get no block.
    """
    events = {"hold": len(schedule)}
    schedule += [None] * 100
    schedule += list(CONFIG_K) * (4 * 400)
    events["disable"] = len(schedule) + ENABLE_QUIET
    events["release"] = events["disable"] + 64
    events["enable"] = events["release"] + 64
    schedule += [None] * (events["enable"] + ENABLE_QUIET - len(schedule))

    for carrier in CONFIG_K:
        tape_k = Tape(400)
        tape_k.noise(0, 400, 4.0, rng)
        tapes[carrier] = tape_k.words()
    tape_l = Tape(150)
    tape_l.noise(0, 150, 4.0, rng)
    tape_l.burst(70, uw_symbols(params, profile, 24, rng), amplitude=60, timing=0.35,
                 omega=0.01, phase=0.8, snr_db=18, rng=rng)
    tapes[CONFIG_L] = tape_l.words()
    schedule += [CONFIG_L] * (4 * 150)
    return events


def stale_backlog_accesses(events, enables):
    stale = sum(1 << carrier for carrier in CONFIG_K)
    return [[events["hold"], WRITE, CONTROL, 3],
            [events["disable"], WRITE, CARRIER_EN, enables & ~stale],
            [events["release"], WRITE, CONTROL, 1],
            [events["enable"], WRITE, CARRIER_EN, enables]]


def case_backpressure(params):
    rng = random.Random(707)
    # threshold 0: every position with energy detects, so a report every W positions
    profiles = {0: Profile(1, 0, 0, 0, 0)}
    carriers = range(8)
    symbols = 300
    tapes = {}
    for carrier in carriers:
        tape = Tape(symbols)
        tape.noise(0, symbols, 20.0, rng)
        tapes[carrier] = tape.words()

    # Carrier 0 alone first, for its first two blocks: the first does not
    # follow and the second does, with a run open across the boundary. Its
    # own generator leaves the other carriers' samples as they were.
    lead = params.span + params.block + 16
    tape = Tape(lead)
    tape.noise(0, lead, 20.0, random.Random(708))
    tapes[0] = tape.words() + tapes[0]
    schedule = [0] * (4 * lead) + list(carriers) * (4 * symbols)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    accesses = configure(params, profiles, {carrier: 0 for carrier in carriers}, 0xFF)
    return traffic, accesses, {"reports_unknown": True}


def case_overrun(params):
    rng = random.Random(808)
    profile = make_profile(params, rng)
    carrier = 2

    # the run opens at the last position of block k and is open at the hold
    k = 2
    aligned = params.win + 32 * k + 31
    # at the release commit - b0 = 140, which takes one 32-position step for
    # any overrun limit from 108 to 139
    first_read = 32 * (k + 1)
    stop = first_read + 140
    symbols = stop + 200
    tape = Tape(symbols)
    tape.noise(0, symbols, 4.0, rng)
    tape.burst(aligned - params.win + 1, uw_symbols(params, profile, 0, rng), amplitude=60,
               timing=0.25, omega=0.01, phase=0.7, snr_db=20, rng=rng)
    tape.burst(stop + 90, uw_symbols(params, profile, 24, rng), amplitude=60, timing=0.5,
               omega=-0.02, phase=2.2, snr_db=18, rng=rng)

    schedule = [carrier] * (4 * stop)
    release = len(schedule) + ENABLE_QUIET
    schedule += [None] * (release + ENABLE_QUIET + 200 - len(schedule))
    schedule += [carrier] * (4 * 200)

    # Limit probe: under a second hold, carrier 5 reaches commit - b0 = 120
    # and carrier 6 reaches 121 before their first blocks, both with a unique
    # word in the oldest window, which only the overrun skips. Fast fill to 3
    # symbols short, then one sample every 64 cycles (5 at offset 0, 6 at 32),
    # so that each carrier's committed count changes once in 256 cycles. The
    # last words before the release commit 96 (5) and 64 (6) cycles ahead of
    # it, the next ones 160 and 192 cycles after it. Carrier 6 starts at the
    # release and carrier 5 one block, W + 32 cycles, later.
    at_limit, past_limit = 5, 6
    probe_hold = len(schedule) + ENABLE_QUIET
    schedule += [None] * (probe_hold + 100 - len(schedule))
    schedule += [at_limit, past_limit] * (4 * 117)
    schedule += [past_limit] * 4
    slow_start = len(schedule)
    slow_samples = 28
    for _ in range(slow_samples):
        schedule += [at_limit] + [None] * 31 + [past_limit] + [None] * 31
    probe_release = slow_start + 800
    probe_tapes = {}
    for number in (at_limit, past_limit):
        probe = Tape(130)
        probe.noise(0, 130, 4.0, rng)
        for first in (5, 70):
            probe.burst(first, uw_symbols(params, profile, 0, rng), amplitude=60,
                        timing=0.25 * (number - 4), omega=0.01, phase=1.2, snr_db=18, rng=rng)
        probe_tapes[number] = probe.words()
    traffic = interleave({carrier: tape.words(), **probe_tapes}, schedule) + [None] * TAIL

    enables = (1 << carrier) | (1 << at_limit) | (1 << past_limit)
    accesses = configure(params, {0: profile}, {carrier: 0, at_limit: 0, past_limit: 0}, enables)
    starts = block_starts(params, traffic, accesses, carrier)
    hold = write_slot(starts, starts[k])
    assert hold == starts[k] + WRITE_MARGIN
    assert probe_hold >= starts[-1] + WRITE_MARGIN
    end = len(traffic) - TAIL // 2
    accesses += [[hold, WRITE, CONTROL, 3], [release, WRITE, CONTROL, 1],
                 [probe_hold, WRITE, CONTROL, 3], [probe_release, WRITE, CONTROL, 1],
                 [end, READ, STATUS, 0], [end, WRITE, STATUS, 0x1F], [end, READ, STATUS, 0],
                 [end, READ, 0x024, 0]]
    return traffic, accesses, {}


def case_silence(params):
    rng = random.Random(909)
    profiles = {0: make_profile(params, rng), 1: make_profile(params, rng, bpsk=1)}

    # carrier 0 alone: silence, burst, silence, burst, silence; a hold lets
    # two of its blocks run back to back
    tape0 = Tape(420)
    tape0.burst(100, uw_symbols(params, profiles[0], 40, rng), amplitude=60, timing=0.4,
                omega=0.01, snr_db=18, rng=rng)
    tape0.burst(230, uw_symbols(params, profiles[0], 40, rng), amplitude=60, timing=0.8,
                omega=-0.01, snr_db=18, rng=rng)
    schedule = [0] * (4 * 420)

    # carriers 1 and 2 in turn: their blocks run back to back
    tapes = {0: tape0.words()}
    for carrier in (1, 2):
        tape = Tape(300)
        tape.burst(80 + 20 * carrier, uw_symbols(params, profiles[1], 30, rng), amplitude=60,
                   timing=0.3 * carrier, omega=0.02, snr_db=18, rng=rng)
        tape.burst(200, uw_symbols(params, profiles[1], 20, rng), amplitude=60, timing=0.5,
                   omega=0.0, snr_db=18, rng=rng)
        tapes[carrier] = tape.words()
    schedule += [1, 2] * (4 * 300)

    # carrier 3 alone: a clean unique word in silence, with its masked
    # symbols sent opposite to the reference
    profiles[2] = masked_segment(params, schedule, tapes)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    accesses = configure(params, profiles, {0: 0, 1: 1, 2: 1, SILENCE_MASKED: 2}, 0b1111)

    # hold from 48 cycles after block 3 of carrier 0 until its backlog is
    # about 44 symbols past the next window end (two blocks, no overrun)
    starts = block_starts(params, traffic, accesses, 0)
    hold = starts[3] + WRITE_MARGIN
    release = starts[3] + 4 * (44 + 32) - 12
    accesses += [[hold, WRITE, CONTROL, 3], [release, WRITE, CONTROL, 1]]
    return traffic, accesses, {}


# Carrier of the silence case that sends the masked word, and the masked
# symbols of its profile: 21 is odd, so its pi/2-BPSK quadrant has bit 0 set
# and the tile takes it through the Q select of tap W - 1 - 21; 20 is even
# and takes the I select.
SILENCE_MASKED = 3
SILENCE_MASK = (1 << 20) | (1 << 21)


def masked_segment(params, schedule, tapes):
    """Carrier 3 alone: one block of noiseless rectangular symbols, a word in silence.

    The pi/2-BPSK profile masks symbols 20 and 21, and the word is sent with
    those two symbols negated, at 100 on I or Q in all four phases, so that the
    phases tie and phase 0 reports. With n = W - 2 symbols enabled, a tile
    that also enabled one masked symbol would sum n - 1 instead of n, and its
    ratio |C|^2 / E would be (n - 1)^2 / n^2 of the clean one (0.91 at
    W = 24). The threshold lies halfway between the two: the word detects
    only while the mask holds. The aligned window starts at symbol 8,
    position 7 of block 0, and zero samples fill the block, so the next
    position ends the run. Returns the profile.
    """
    # a seed of its own keeps the case's other tapes as they were
    rng = random.Random(913)
    profile = make_profile(params, rng, bpsk=1)
    profile.mask = SILENCE_MASK
    enabled = params.win - bin(SILENCE_MASK).count("1")
    profile.threshold = threshold_for(params, 1, SILENCE_MASK,
                                      (1 + ((enabled - 1) / enabled) ** 2) / 2)
    start = 8
    # a part of 100 fits the signed 8 bits with no saturation
    amplitude = 100
    tape = Tape(params.span)
    for k in range(params.win):
        bit = (profile.symbols >> (2 * k)) & 1
        value = (1 - 2 * bit) * (1 if k % 2 == 0 else 1j) * amplitude
        if (SILENCE_MASK >> k) & 1:
            value = -value
        for phase in range(4):
            tape.values[4 * (start + k) + phase] = value
    schedule += [SILENCE_MASKED] * (4 * params.span)
    tapes[SILENCE_MASKED] = tape.words()
    return profile


def case_wrap(params):
    rng = random.Random(1010)
    profiles = standard_profiles(params, rng)
    selection = {carrier: carrier % 4 for carrier in range(8)}
    modulus = 1 << params.sym_w
    symbols = 300
    # odd presets, so that every bit of PRESET_VALUE reaches a symbol count
    near = {0: modulus - 151, 1: modulus - 151, 2: modulus - 151, 3: modulus - 151,
            4: modulus - 41, 5: modulus - 41, 6: modulus - 41, 7: modulus - 41}
    tapes = {}
    for carrier in range(8):
        tape = Tape(symbols)
        tape.noise(0, symbols, 4.0, rng)
        # unique words that start before, across and after symbol 0
        to_zero = modulus - near[carrier]
        for start in (to_zero - 80, to_zero - 10, to_zero + 60):
            if 0 <= start < symbols - 70:
                tape.burst(start, uw_symbols(params, profiles[selection[carrier]], 24, rng),
                           amplitude=60, timing=rng.random(), omega=rng.uniform(-0.03, 0.03),
                           phase=rng.uniform(0, 6.28), snr_db=18, rng=rng)
        tapes[carrier] = tape.words()
    schedule = list(range(8)) * (4 * symbols)
    # Carrier 8 is enabled from the start and sends only after the others
    selection[WRAP_PRESET] = 0
    preset_at = preset_segment(params, profiles[0], schedule, tapes)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    preset = [[0, WRITE, PRESET_VALUE, near[0]], [0, WRITE, PRESET_CMD, 0x0F],
              [0, WRITE, PRESET_VALUE, near[4]], [0, WRITE, PRESET_CMD, 0xF0]]
    accesses = configure(params, profiles, selection, 0xFF | (1 << WRAP_PRESET),
                         before_enable=preset)
    # PRESET_VALUE keeps its value through the writes to other registers
    accesses.append([0, READ, PRESET_VALUE, 0])
    accesses += [[preset_at, WRITE, PRESET_VALUE, WRAP_PRESET_VALUE],
                 [preset_at, WRITE, PRESET_CMD, 1 << WRAP_PRESET],
                 [preset_at, READ, PRESET_VALUE, 0]]

    # The run of the first unique word is open when the preset lands
    before = [list(access) for access in accesses if access[0] < preset_at]
    model = run_case(params, traffic[:preset_at], before)
    assert model.carriers[WRAP_PRESET].run_open
    return traffic, accesses, {}


# Carrier of the wrap case that is preset while enabled, and its new count:
# odd, and 29 symbols short of the wrap, so that the first block after the
# preset reads across it
WRAP_PRESET = 8
WRAP_PRESET_VALUE = (1 << 24) - 29


def preset_segment(params, profile, schedule, tapes):
    """Carrier 8 alone: blocks 0 to 2, a preset with a run open, three blocks more.

    The first unique word is aligned at the last position of block 2, so its
    run is open when the block ends. The carrier stops at phase 2 of symbol
    126, 6 symbols and 2 staged samples past the last word that block 2
    reads, with too few words for block 3. The preset lands 256 cycles later,
    with no sample of the carrier within 256 cycles on either side. The next
    sample is phase 0 of symbol WRAP_PRESET_VALUE, and the second unique word
    is aligned at the first position of the first block after the preset.
    That block does not follow: its first position reports the open run and
    opens a new one. A block that followed would extend the open run over
    both words into one report. Returns the cycle of the preset.
    """
    rng = random.Random(1013)
    span = params.span
    old_symbols = span + 2 * params.block + 6
    aligned = params.win + 2 * params.block + params.block - 1
    old = Tape(old_symbols + 1)
    old.noise(0, old_symbols + 1, 4.0, rng)
    old.burst(aligned - params.win + 1, uw_symbols(params, profile, 0, rng), amplitude=60,
              timing=0.25, omega=0.01, phase=0.7, snr_db=20, rng=rng)
    new_symbols = span + 2 * params.block + 30
    new = Tape(new_symbols)
    new.noise(0, new_symbols, 4.0, rng)
    # window of the first position: symbols 1 to W of the new numbering
    new.burst(1, uw_symbols(params, profile, 24, rng), amplitude=60, timing=0.5,
              omega=-0.01, phase=2.0, snr_db=18, rng=rng)
    tapes[WRAP_PRESET] = old.words()[:4 * old_symbols + 2] + new.words()

    schedule += [None] * 2 * ENABLE_QUIET
    schedule += [WRAP_PRESET] * (4 * old_symbols + 2)
    preset_at = len(schedule) + ENABLE_QUIET
    schedule += [None] * (preset_at + ENABLE_QUIET - len(schedule))
    schedule += [WRAP_PRESET] * (4 * new_symbols)
    return preset_at


def case_offsets(params):
    rng = random.Random(1111)
    # threshold 0: every position with energy detects and reports its D
    constant_qpsk = Profile(1, 0, 0, 0, 0)
    constant_bpsk = Profile(1, 1, 0, 0, 0)
    word = make_profile(params, rng, fraction=0.0)
    masked = Profile(1, 0, 0, 0b1001 << 5, 0)
    profiles = {0: constant_qpsk, 1: constant_bpsk, 2: word, 3: masked}
    selection = {carrier: 0 for carrier in range(16)}
    for carrier in (1, 5):
        selection[carrier] = 1
    for carrier in (3, 7, 11):
        selection[carrier] = 2
    for carrier in (9, 13, 15):
        selection[carrier] = 3

    symbols = 200
    tapes = {}
    for carrier in range(16):
        tape = Tape(symbols)
        omega = 2 * math.pi * carrier / 16
        count = params.win + 70
        if selection[carrier] == 2:
            symbols_list = uw_symbols(params, word, 70, rng)
            omega = rng.uniform(-math.pi, math.pi)
        elif selection[carrier] == 1:
            symbols_list = [1 if k % 2 == 0 else 1j for k in range(count)]
        else:
            symbols_list = [(1 + 1j) / math.sqrt(2)] * count
        # noiseless rectangular symbols keep D on the axes; carriers 0 and 8
        # at full scale (-128 - 128j, and +127 after saturation)
        amplitude = 128 * math.sqrt(2) if carrier in (0, 8) else 90
        phase = math.pi if carrier in (0, 8) else 0.0
        snr = 25 if carrier in (3, 7, 11, 13) else None
        # Four equal phases tie and report phase 0, as on carriers 0 and 8. The
        # other carriers without noise send 7/8 amplitude off phase carrier % 4,
        # which is then the best.
        strongest = carrier % 4 if snr is None and carrier not in (0, 8) else None
        first = 40
        for index in range(4 * count):
            value = symbols_list[index // 4] * amplitude
            value *= cmath.exp(1j * (omega * (index // 4) + phase))
            if strongest is not None and index % 4 != strongest:
                value *= 0.875
            tape.values[4 * first + index] = value
        if snr is not None:
            tape.noise(first, first + count, amplitude * 10 ** (-snr / 20), rng)
        tapes[carrier] = tape.words()
    schedule = list(range(16)) * (4 * symbols)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    return traffic, configure(params, profiles, selection, 0xFFFF), {}


def case_reset(params):
    rng = random.Random(1212)
    profiles = standard_profiles(params, rng)
    selection = {carrier: carrier % 4 for carrier in range(16)}
    symbols = 240
    tapes = {}
    for carrier in range(16):
        tape = Tape(symbols)
        tape.noise(0, symbols, 4.0, rng)
        tape.burst(20 + 3 * carrier, uw_symbols(params, profiles[selection[carrier]], 20, rng),
                   amplitude=60, timing=rng.random(), omega=rng.uniform(-0.03, 0.03),
                   phase=1.0, snr_db=18, rng=rng)
        tapes[carrier] = tape.words()
    schedule = list(range(16)) * (4 * symbols)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    return traffic, configure(params, profiles, selection, 0xFFFF), {"reset": True}


# The masked14 case: symbol 14 masked in two QPSK profiles. The tile holds
# symbol k at tap W - 1 - k and takes an enabled symbol through its I or Q
# select by bit 0 of its quadrant, b0 ^ b1 of the symbol's two bits. Carrier
# 4's profile gives symbol 14 the bits 01 (Q select), carrier 5's the bits 00
# (I select). Each entry: carrier, profile, bits of symbol 14.
MASKED_SYMBOL = 14
MASKED_WORDS = [(4, 0, 0b01), (5, 1, 0b00)]


def case_masked14(params):
    """Two carriers in turn, each alone for one block: a noiseless word, symbol 14 negated.

    Each word is sent as in the silence case's masked segment: rectangular
    symbols, equal in all four phases, so that the phases tie and phase 0
    reports, aligned at position 7 of block 0, with zero samples around it.
    With n = W - 1 symbols enabled, a tile that also enabled symbol 14 would
    sum n - 1 instead of n, and its ratio |C|^2 / E would be (n - 1)^2 / n^2
    of the clean one (0.915 at W = 24). The threshold lies halfway between
    the two, so the word detects only while the mask holds; a phase-0 tile
    alone that enabled the symbol would leave phase 1 the best.
    """
    rng = random.Random(1414)
    mask = 1 << MASKED_SYMBOL
    enabled = params.win - 1
    fraction = (1 + ((enabled - 1) / enabled) ** 2) / 2
    profiles = {}
    selection = {}
    tapes = {}
    schedule = []
    for carrier, number, bits in MASKED_WORDS:
        profile = make_profile(params, rng)
        shift = 2 * MASKED_SYMBOL
        profile.symbols = (profile.symbols & ~(3 << shift)) | (bits << shift)
        profile.mask = mask
        profile.threshold = threshold_for(params, 0, mask, fraction)
        profiles[number] = profile
        selection[carrier] = number
        tapes[carrier] = masked_word(params, profile)
        # one block: W + 32 symbols of four samples
        schedule += [carrier] * (4 * params.span)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    enables = sum(1 << carrier for carrier, _, _ in MASKED_WORDS)
    accesses = configure(params, profiles, selection, enables)
    check_mask_matters(params, traffic, accesses)
    return traffic, accesses, {}


def masked_word(params, profile):
    """One block of samples: the QPSK word from symbol 8, its masked symbols negated."""
    start = 8
    # 90 on each axis fits the signed 8 bits with no saturation
    amplitude = 90
    tape = Tape(params.span)
    for k in range(params.win):
        bits = (profile.symbols >> (2 * k)) & 3
        value = complex(1 - 2 * (bits & 1), 1 - 2 * (bits >> 1)) * amplitude
        if (profile.mask >> k) & 1:
            value = -value
        for phase in range(4):
            tape.values[4 * (start + k) + phase] = value
    return tape.words()


def unmasking_tile(params, select):
    """A tile that enables the masked symbol where its quadrant's bit 0 is select.

    It stands for a tile whose I select (0) or Q select (1) of tap
    W - 1 - MASKED_SYMBOL ignores the mask.
    """
    class Unmasking(Tile):
        def run_block(self, samples, profile):
            bits = (profile.symbols >> (2 * MASKED_SYMBOL)) & 3
            # pi/2-BPSK: bit 0 of the quadrant is k mod 2
            quadrant = MASKED_SYMBOL % 2 if profile.bpsk else (bits & 1) ^ (bits >> 1)
            if quadrant == select:
                profile = profile.copy()
                profile.mask &= ~(1 << MASKED_SYMBOL)
            return super().run_block(samples, profile)
    return Unmasking(params)


def check_mask_matters(params, traffic, accesses):
    """The reports change when symbol 14's mask is lost: in every tile, or in phase 0's alone."""
    # first mask word of each profile, which holds symbols 0 to 31
    mask_words = {profile_address(number, 0x14) for number in range(params.profiles)}

    def reports(model=None, unmask=False):
        changed = []
        for access in accesses:
            access = list(access)
            if unmask and access[1] == WRITE and access[2] in mask_words:
                access[3] &= ~(1 << MASKED_SYMBOL)
            changed.append(access)
        return [word for _, word in run_case(params, traffic, changed, model).reports]

    expected = reports()
    assert expected, "no report"
    assert reports(unmask=True) != expected, "the profiles' mask of symbol 14 changes no report"
    for select in (0, 1):
        model = Model(params)
        model.tiles[0] = unmasking_tile(params, select)
        assert reports(model) != expected, f"select {select} of phase 0 changes no report"


# -----------------------------------------------------------------------------
# The stress cases: folder stress/, one bench run (+test=queue7 +then=backpressure
# +cases=tests/cases/stress/)
# -----------------------------------------------------------------------------

# The queue7 case's traffic, then more words of every carrier of its burst.
# A word that stays in the write queue blocks every later word of its
# carrier behind it, so 10 more words of that carrier fill the queue's 8
# entries and the next word is dropped: QUEUE_OVERFLOWS leaves 0.
STRESS_MORE_WORDS = 10
# Idle cycles from the last word of the queue7 traffic to the first of the
# extra words, so that carrier 0's last block and its report come first: in
# the model the last report leaves at traffic cycle 1,945 and the extra
# words start at 2,152.
STRESS_QUEUE_GAP = 256


def case_stress_queue7(params):
    """The queue7 traffic from reset, then 10 more words of each of carriers 3 to 15.

    The burst of the queue7 case fills entries 0 to 6 of the write queue, one
    word of each of carriers 3 to 15 among them (formal/uwd_queue7_case.py).
    Those carriers' profile 0 never detects, so their words reach no report;
    the extra words, one sample a cycle in turn over the 13 carriers, make
    every one of them reach the queue again. The bench plays this case first
    in its run, from the start of the simulation, where the queue7 timing
    holds, and requires QUEUE_PEAK 7.
    """
    import importlib.util
    path = Path(__file__).resolve().parent.parent / "formal" / "uwd_queue7_case.py"
    spec = importlib.util.spec_from_file_location("uwd_queue7_case", path)
    queue7 = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(queue7)
    stream, accesses = queue7.build(params, queue7.BURST_DEFAULT)
    assert stream[-queue7.TAIL:] == [None] * queue7.TAIL
    stream = stream[:-queue7.TAIL] + [None] * STRESS_QUEUE_GAP
    # low-level samples: the words only take queue entries
    rng = random.Random(2202)
    carriers = list(range(3, 16))
    for _ in range(4 * STRESS_MORE_WORDS):
        for carrier in carriers:
            stream.append((carrier, (rng.randint(-6, 6) & 0xFF) | ((rng.randint(-6, 6) & 0xFF) << 8)))
    return stream + [None] * TAIL, accesses, {}


# Full-scale words on the report FIFO's stored path: each carrier alone for
# one block sends a noiseless QPSK word of rectangular symbols from symbol 8,
# at 120 on each axis in phase 1 and 70 in phases 0, 2 and 3, in silence.
STRESS_CARRIERS = 12
STRESS_STRONG = 120
STRESS_WEAK = 70
# The profile masks the odd symbols, so no two enabled symbols are adjacent.
STRESS_MASK = sum(1 << k for k in range(1, 24, 2))


def case_stress_backpressure(params):
    """Twelve carriers in turn, one full-scale word each, with the bench's backpressure.

    Phase 1, the strongest, reports each word. Its energy is 24 x 2 x 120^2 =
    691,200, above 2^19, so bit 19 of the energy (bit 43 of the report) is 1.
    The bench holds rpt_ready low from the first sample until a report is
    dropped: the first report waits in the head register, the next seven in
    the FIFO's ring, and the ninth is dropped, so seven full-scale reports
    leave through the ring. The profile enables only even symbols, so the
    differential sums D_I and D_Q of every phase are 0, and every report
    carries the offset of D = 0; a D_I of phase 1 off by 1 gives another.
    """
    rng = random.Random(2201)
    profile = make_profile(params, rng)
    profile.mask = STRESS_MASK & ((1 << params.win) - 1)
    # 0.7 of the clean ratio of the 12 enabled symbols: the windows that hold
    # part of a word stay below it, which the one report per word checks
    profile.threshold = threshold_for(params, 0, profile.mask, 0.7)
    word = stress_word(params, profile)
    tapes = {}
    schedule = []
    for carrier in range(STRESS_CARRIERS):
        tapes[carrier] = word
        schedule += [carrier] * (4 * params.span)
    traffic = interleave(tapes, schedule) + [None] * TAIL
    accesses = configure(params, {0: profile}, {carrier: 0 for carrier in range(STRESS_CARRIERS)},
                         (1 << STRESS_CARRIERS) - 1)
    model = run_case(params, traffic, [list(access) for access in accesses])
    fields = [report_fields(report) for _, report in model.reports]
    assert len(fields) == STRESS_CARRIERS, "one report for each word"
    assert all(f["phase"] == 1 and f["energy"] >> 19 & 1 and f["symbol"] == 8 for f in fields), \
        "each word reports phase 1 at symbol 8, with bit 19 of its energy set"
    # D = 0 in every report, and a D_I of 1 or -1 gives another offset
    assert all(f["offset"] == cordic(0, 0, params) for f in fields), "D is not 0"
    for diff_i in (-1, 1):
        assert cordic(diff_i, 0, params) != cordic(0, 0, params), "D_I off by 1 keeps the offset"
    return traffic, accesses, {"reports_unknown": True}


def stress_word(params, profile):
    """One block of samples: the word from symbol 8, phase 1 strongest, zeros around it."""
    start = 8
    tape = Tape(params.span)
    for k in range(params.win):
        bits = (profile.symbols >> (2 * k)) & 3
        value = complex(1 - 2 * (bits & 1), 1 - 2 * (bits >> 1))
        for phase in range(4):
            amplitude = STRESS_STRONG if phase == 1 else STRESS_WEAK
            tape.values[4 * (start + k) + phase] = value * amplitude
    return tape.words()


CASE_LIST = [
    ("workload", case_workload),
    ("single", case_single),
    ("aligned", case_aligned),
    ("staggered", case_staggered),
    ("adaptive", case_adaptive),
    ("config", case_config),
    ("backpressure", case_backpressure),
    ("overrun", case_overrun),
    ("silence", case_silence),
    ("wrap", case_wrap),
    ("offsets", case_offsets),
    ("reset", case_reset),
    # The bench plays a case only under a name it knows, and reads another
    # folder with +cases=DIR/: masked14 lies in a folder of its own, as
    # silence, the case whose masked segment it follows
    ("masked14/silence", case_masked14),
    # Two cases in one run from the stress folder: the queue case first, from
    # the start of the simulation, where its queue timing holds
    ("stress/queue7", case_stress_queue7),
    ("stress/backpressure", case_stress_backpressure),
]


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def sample_word(entry):
    if entry is None:
        return 0
    carrier, data = entry
    return (1 << 20) | (carrier << 16) | data


def access_word(access):
    cycle, kind, address, data = access
    return (cycle << 56) | (kind << 52) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def generate(name, builder, params, folder=CASES):
    traffic, accesses, notes = builder(params)
    model = run_case(params, traffic, accesses)
    counters = model.counter_words()
    if notes.get("reports_unknown"):
        # backpressure decides which reports are sent and which dropped
        counters[3] = counters[4] = 0xFFFFFFFF
    if notes.get("reset"):
        counters = [0xFFFFFFFF] * 8
    if notes.get("positions_range"):
        # POSITIONS depends on the cycle at which a disable lands in a block:
        # the file gives the smallest count and, last, how far above it the
        # count may be
        counters[6] = notes["positions_low"]
    counters.append(notes.get("positions_range", 0))
    assert all(access[0] < (1 << 24) for access in accesses)
    assert [access[0] for access in accesses] == sorted(access[0] for access in accesses)

    (folder / name).parent.mkdir(parents=True, exist_ok=True)
    write_hex(folder / f"{name}.samples.hex", [sample_word(entry) for entry in traffic], 6)
    write_hex(folder / f"{name}.apb.hex", [access_word(access) for access in accesses], 20)
    write_hex(folder / f"{name}.reports.hex", [word for _, word in model.reports], 16)
    write_hex(folder / f"{name}.counters.hex", counters, 8)
    last_report = model.reports[-1][0] if model.reports else 0
    return model, len(traffic), last_report, notes


def main():
    # gen_cases.py [NAME ...] writes the named cases, or all of them
    chosen = sys.argv[1:]
    unknown = set(chosen) - {name for name, _ in CASE_LIST}
    if unknown:
        sys.exit(f"unknown case: {' '.join(sorted(unknown))}")
    params = Params()
    CASES.mkdir(parents=True, exist_ok=True)
    print(f"W {params.win}, METRIC_SHIFT {params.metric_shift}, THR_SHIFT {params.thr_shift}")
    names = ["dropped", "overrun", "queue", "sent", "report_drop", "skipped", "positions",
             "expected"]
    began = time.time()
    for name, builder in CASE_LIST:
        if chosen and name not in chosen:
            continue
        case_began = time.time()
        model, cycles, last_report, notes = generate(name, builder, params)
        counters = " ".join(f"{key}={value}" for key, value in
                            zip(names, model.counter_words()))
        extra = "".join(f" {key}={value}" for key, value in notes.items())
        print(f"{name:16s} cycles={cycles:6d} reports={len(model.reports):3d} "
              f"last_report={last_report:6d} {counters}{extra} "
              f"time={time.time() - case_began:.1f}s")
    print(f"total {time.time() - began:.1f}s")


if __name__ == "__main__":
    main()
