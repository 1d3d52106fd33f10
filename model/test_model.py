# =============================================================================
# test_model.py  --  reference model against independent arithmetic
# =============================================================================

import filecmp
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from uwd_model import (CONTROL, CARRIER_EN, PROFILE_SEL, WRITE, Model, Params, Profile, Tile,
                       cordic, profile_address, report_fields, report_word, run_case, signed)

PARAMS = Params()


# -----------------------------------------------------------------------------
# Independent arithmetic
# -----------------------------------------------------------------------------

# Python's complex is a pair of doubles: exact for these integer sums, which
# stay far below 2^53.

def reference_symbol(profile, k):
    bits = (profile.symbols >> (2 * k)) & 3
    if profile.bpsk:
        return (1 - 2 * (bits & 1)) * (1j if k % 2 else 1)
    return complex(1 - 2 * (bits & 1), 1 - 2 * ((bits >> 1) & 1))


def expected_window(params, window, profile):
    """C, D and E of one window of W complex samples, in full precision."""
    win = params.win
    used = [not (profile.mask >> k) & 1 for k in range(win)]
    refs = [reference_symbol(profile, k) for k in range(win)]
    coherent = sum(window[k] * refs[k].conjugate() for k in range(win) if used[k])
    differential = 0j
    for k in range(1, win):
        if used[k] and used[k - 1]:
            rotation = refs[k] * refs[k - 1].conjugate()
            rotation /= abs(rotation)
            differential += window[k] * window[k - 1].conjugate() * rotation.conjugate()
    energy = sum(abs(value) ** 2 for value in window)
    return coherent, differential, energy


def check_block(params, samples, profile, tile):
    """Tile results of one block against full-precision sums; raises on a mismatch."""
    results = tile.run_block(samples, profile)
    values = [complex(i, q) for i, q in samples]
    assert len(results) == params.block
    for index, (metric, energy, diff_i, diff_q) in enumerate(results):
        last = params.win + index
        coherent, differential, total = expected_window(
            params, values[last - params.win + 1:last + 1], profile)
        assert tile.coherent[index] == (coherent.real, coherent.imag)
        assert metric == math.floor((coherent.real ** 2 + coherent.imag ** 2)
                                    / 2 ** PARAMS.metric_shift)
        assert (diff_i, diff_q) == (differential.real, differential.imag)
        assert energy == round(total)


def random_profile(rng, params, bpsk, masked):
    mask = 0
    for k in rng.sample(range(params.win), masked):
        mask |= 1 << k
    return Profile(1, bpsk, rng.getrandbits(2 * params.win), mask, rng.getrandbits(16))


def random_block(rng, params, full_scale=False):
    if full_scale:
        return [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(params.span)]
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(params.span)]


# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------

def check_widths(win, coherent_w, magnitude_w, metric_shift, energy_w):
    """Full-scale C is 256 W, |C|^2 is (256 W)^2 and E is 32768 W."""
    assert 256 * win < 1 << (coherent_w - 1)
    assert (256 * win) ** 2 < 1 << magnitude_w
    assert ((256 * win) ** 2) >> metric_shift < 1 << PARAMS.metric_w
    assert 32768 * win < 1 << energy_w


def test_package_widths():
    planned = Params(window=32)
    assert (planned.coh_w, planned.msq_w, planned.metric_shift, planned.energy_w,
            planned.thr_shift) == (15, 27, 11, 21, 21)
    for win in (24, 32, 37, 40):
        params = Params(window=win)
        check_widths(win, params.coh_w, params.msq_w, params.metric_shift, params.energy_w)
    assert [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536)
            for i in range(PARAMS.cordic_iter)] == PARAMS.cordic_atan


def test_width_check_fails_one_bit_short():
    # $clog2 of a full scale that is a power of two is one bit short
    with pytest.raises(AssertionError):
        check_widths(32, 15, 27, 11, (32768 * 32 - 1).bit_length())


def test_report_layout():
    word = report_word(13, 2, 0xABC, 0x1FFFFF, 0xFFFFFE)
    assert report_fields(word) == {"carrier": 13, "phase": 2, "offset": 0xABC,
                                   "energy": 0x1FFFFF, "symbol": 0xFFFFFE}


# -----------------------------------------------------------------------------
# Correlation, metric, masks, BPSK parity
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("bpsk,masked", [(0, 0), (1, 0), (0, 5), (1, 3)])
def test_correlation_exact(bpsk, masked):
    rng = random.Random(11 + 7 * bpsk + masked)
    tile = Tile(PARAMS)
    for trial in range(6):
        profile = random_profile(rng, PARAMS, bpsk, masked)
        check_block(PARAMS, random_block(rng, PARAMS, full_scale=trial % 3 == 2), profile, tile)


def test_correlation_check_fails_on_wrong_profile():
    rng = random.Random(5)
    profile = random_profile(rng, PARAMS, 0, 4)
    samples = random_block(rng, PARAMS)
    wrong = Profile(1, 0, profile.symbols, 0, 0)

    class WrongTile(Tile):
        def run_block(self, block, _):
            return Tile.run_block(self, block, wrong)

    with pytest.raises(AssertionError):
        check_block(PARAMS, samples, profile, WrongTile(PARAMS))


def test_metric_check_fails_on_wrong_shift():
    rng = random.Random(6)
    params = Params()
    params.metric_shift -= 1
    with pytest.raises(AssertionError):
        check_block(PARAMS, random_block(rng, PARAMS), random_profile(rng, PARAMS, 0, 0),
                    Tile(params))


def test_bpsk_ignores_second_bit():
    rng = random.Random(7)
    profile = random_profile(rng, PARAMS, 1, 2)
    samples = random_block(rng, PARAMS)
    flipped = profile.copy()
    flipped.symbols ^= int("10" * PARAMS.win, 2)
    assert Tile(PARAMS).run_block(samples, profile) == Tile(PARAMS).run_block(samples, flipped)
    unmasked = next(k for k in range(PARAMS.win) if not (profile.mask >> k) & 1)
    flipped.symbols ^= 1 << (2 * unmasked)
    assert Tile(PARAMS).run_block(samples, profile) != Tile(PARAMS).run_block(samples, flipped)


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------

def angle_bound(magnitude, atan=None):
    """Largest error of the offset code against atan2, as (low, high) in codes.

    In units of 2^-16 turn, z differs from the vector's true angle by at most:
    the rounding of the 14 constants (sum of |A_i - atan(2^-i)|, 2.68), the
    angle left after the last iteration (atan(2^-13), 1.27), and the floor
    shifts of iterations 1 to 13, each moving the vector by less than sqrt 2
    while it is at least |D| long, so less than sqrt 2 / |D| rad each.
    Truncating z to 12 bits then takes up to one more code off.
    """
    atan = PARAMS.cordic_atan if atan is None else atan
    unit = 65536 / (2 * math.pi)
    rounding = sum(abs(atan[i] - math.atan(2.0 ** -i) * unit) for i in range(len(atan)))
    residual = math.atan(2.0 ** -(len(atan) - 1)) * unit
    shifts = (len(atan) - 1) * math.sqrt(2) / magnitude * unit
    error = (rounding + residual + shifts) / 16
    return -1 - error, error


def check_angle(diff_i, diff_q, atan=None):
    offset = cordic(diff_i, diff_q, PARAMS, atan)
    exact = math.atan2(diff_q, diff_i) / (2 * math.pi) * 4096
    difference = (offset - exact + 2048) % 4096 - 2048
    low, high = angle_bound(math.hypot(diff_i, diff_q))
    assert low <= difference <= high, (diff_i, diff_q, offset, exact)


def angle_inputs():
    rng = random.Random(13)
    top = (1 << (PARAMS.diff_w - 1)) - 1
    inputs = []

    # random, every magnitude
    for _ in range(4000):
        bits = rng.randint(1, PARAMS.diff_w - 1)
        inputs.append((rng.randint(-(1 << bits), 1 << bits), rng.randint(-(1 << bits), 1 << bits)))

    # full scale of the sums and of the reachable (W - 1) x 32768
    reach = (PARAMS.win - 1) * 32768
    for scale in (top, top + 1, reach):
        for sign_i in (-1, 1):
            for sign_q in (-1, 1):
                inputs.append((sign_i * min(scale, top + (sign_i < 0)),
                               sign_q * min(scale, top + (sign_q < 0))))
                inputs.append((sign_i * min(scale, top), sign_q * rng.randint(0, top)))

    # axes and diagonals
    for value in (1, 2, 3, 1000, 65536, (PARAMS.win - 1) * 32768, top):
        for diff_i, diff_q in ((value, 0), (0, value), (-value, 0), (0, -value),
                               (value, value), (-value, value), (-value, -value), (value, -value)):
            inputs.append((diff_i, diff_q))
    return [(i, q) for i, q in inputs if (i, q) != (0, 0)]


def test_cordic_within_bound():
    worst = 0.0
    for diff_i, diff_q in angle_inputs():
        check_angle(diff_i, diff_q)
        if math.hypot(diff_i, diff_q) > 1 << 16:
            exact = math.atan2(diff_q, diff_i) / (2 * math.pi) * 4096
            offset = cordic(diff_i, diff_q, PARAMS)
            worst = max(worst, abs((offset - exact + 2048) % 4096 - 2048))
    # the bound at |D| = 2^16 is -1.43 to +0.43 codes
    assert worst < 1.43


def test_cordic_axes_exact():
    for value in (1000, 31 * 32768):
        assert cordic(value, 0, PARAMS) == 0
        assert cordic(0, value, PARAMS) in (1023, 1024)
        assert cordic(-value, 0, PARAMS) in (2047, 2048)
        assert cordic(0, -value, PARAMS) in (3071, 3072)


def test_cordic_check_fails_on_wrong_constant():
    wrong = list(PARAMS.cordic_atan)
    wrong[1] += 40
    with pytest.raises(AssertionError):
        for diff_i, diff_q in angle_inputs():
            check_angle(diff_i, diff_q, wrong)


# -----------------------------------------------------------------------------
# DR-O1: energy over back-to-back blocks
# -----------------------------------------------------------------------------

def check_back_to_back(tile, blocks):
    """Blocks of one tile in a row, each with its own profile; raises on a mismatch."""
    for samples, profile in blocks:
        values = [complex(i, q) for i, q in samples]
        results = tile.run_block(samples, profile)
        for index, result in enumerate(results):
            last = PARAMS.win + index
            window = values[last - PARAMS.win + 1:last + 1]
            assert result[1] == round(sum(abs(value) ** 2 for value in window))


def back_to_back_blocks():
    rng = random.Random(17)
    one = random_profile(rng, PARAMS, 0, 0)
    two = random_profile(rng, PARAMS, 1, 2)
    # one carrier twice, then two carriers in turn
    return [(random_block(rng, PARAMS), one), (random_block(rng, PARAMS), one),
            (random_block(rng, PARAMS), one), (random_block(rng, PARAMS), two),
            (random_block(rng, PARAMS, full_scale=True), one),
            (random_block(rng, PARAMS), two)]


def test_energy_back_to_back():
    check_back_to_back(Tile(PARAMS), back_to_back_blocks())


def test_energy_check_fails_without_block_rule():
    blocks = back_to_back_blocks()
    # the first block alone passes, because the taps start at zero
    check_back_to_back(Tile(PARAMS, energy_subtract_from=1), blocks[:1])
    with pytest.raises(AssertionError):
        check_back_to_back(Tile(PARAMS, energy_subtract_from=1), blocks)


def test_energy_in_model_blocks():
    # back-to-back blocks of two carriers in the full model
    traffic, accesses, _ = gen_cases.case_silence(PARAMS)
    model = run_case(PARAMS, traffic, accesses)
    starts = [cycle for cycle, _, kind in model.blocks if kind == "block"]
    assert any(later - earlier == PARAMS.span for earlier, later in zip(starts, starts[1:]))
    for tile in model.tiles:
        assert tile.subtract_from == PARAMS.win


# -----------------------------------------------------------------------------
# DR-O2: silence
# -----------------------------------------------------------------------------

def silence_reports(model):
    traffic = [(4, 0)] * (4 * 400) + [None] * 256
    accesses = [[0, WRITE, profile_address(0, 0x04), 0x2000],
                [0, WRITE, profile_address(0, 0x00), 1],
                [0, WRITE, PROFILE_SEL, 0],
                [0, WRITE, CARRIER_EN, 1 << 4],
                [0, WRITE, CONTROL, 1]]
    return run_case(PARAMS, traffic, accesses, model).reports


def test_silence_gives_no_report():
    assert silence_reports(Model(PARAMS)) == []


def test_silence_check_fails_without_energy_rule():
    assert silence_reports(Model(PARAMS, detect_needs_energy=False)) != []


# -----------------------------------------------------------------------------
# Ring bound: adaptive traffic of DR-L1
# -----------------------------------------------------------------------------

def check_no_overrun(win):
    params = Params(window=win)
    _, _, model = gen_cases.dr_l1_traffic(params)
    assert model.counters["overrun_positions"] == 0, (win, model.ring_need)
    assert model.ring_need <= params.ring - params.overrun_margin
    return model.ring_need


def test_ring_bound_holds_to_34():
    # the bound of the architecture: 31.75 + H15 (W + 32) / 4 + W symbols
    harmonic = sum(1 / k for k in range(1, 16))
    for win in (PARAMS.win, 24, 32, 34):
        need = check_no_overrun(win)
        assert need <= 31.75 + harmonic * (win + 32) / 4 + win


@pytest.mark.parametrize("win", [36, 40])
def test_ring_bound_fails_from_36(win):
    with pytest.raises(AssertionError):
        check_no_overrun(win)


# -----------------------------------------------------------------------------
# Overrun limit: commit - b0 = 120 starts, 121 overruns
# -----------------------------------------------------------------------------

def check_probe(margin):
    """Overrun case run with one margin; raises unless 121 overruns and 120 does not."""
    params = Params()
    params.overrun_margin = margin
    traffic, accesses, _ = gen_cases.case_overrun(params)
    model = run_case(params, traffic, accesses)
    reported = {}
    for _, word in model.reports:
        reported.setdefault(word >> 60, []).append(word & 0xFFFFFF)
    overruns = sorted({number for _, number, kind in model.blocks if kind == "overrun"})

    # carrier 2 overruns after the first hold; after the second, carrier 5
    # starts at commit - b0 = 120 and carrier 6 at 121
    assert overruns == [2, 6]
    assert model.counters["overrun_positions"] == 64
    assert reported[5] == [5, 70]
    assert reported[6] == [70]


def test_overrun_limit_probe():
    assert PARAMS.ring - PARAMS.overrun_margin == 120
    check_probe(PARAMS.overrun_margin)


@pytest.mark.parametrize("margin", [7, 9])
def test_probe_check_fails_on_other_limit(margin):
    with pytest.raises(AssertionError):
        check_probe(margin)


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

def test_cases_match_generator(tmp_path):
    for name, builder in gen_cases.CASE_LIST:
        gen_cases.generate(name, builder, PARAMS, tmp_path)
        for kind in ("samples", "apb", "reports", "counters"):
            file = f"{name}.{kind}.hex"
            assert filecmp.cmp(tmp_path / file, gen_cases.CASES / file, shallow=False), file


def test_case_comparison_fails_on_changed_word(tmp_path):
    name, builder = gen_cases.CASE_LIST[1]
    gen_cases.generate(name, builder, PARAMS, tmp_path)
    path = tmp_path / f"{name}.counters.hex"
    lines = path.read_text().splitlines()
    lines[1] = f"{int(lines[1], 16) ^ 1:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert not filecmp.cmp(path, gen_cases.CASES / path.name, shallow=False)


# -----------------------------------------------------------------------------
# Cases against the RTL's own timing
# -----------------------------------------------------------------------------

def case_outcome(traffic, accesses, commit_delay, landing, gap):
    """Reports of each carrier, counters and read data under one timing."""
    params = Params()

    class Timed(Model):
        COMMIT_DELAY = commit_delay
        BLOCK_GAP = gap

    shifted = [[access[0] + landing if access[0] else 0] + list(access[1:])
               for access in accesses]
    model = run_case(params, traffic, shifted, Timed(params))
    reports = {}
    for _, word in model.reports:
        reports.setdefault(word >> 60, []).append(word)
    return reports, model.counter_words(), [access[3] for access in shifted]


# commit 2 to 8 cycles after phase 3, writes landing 0 to 30 cycles late,
# 0 to 2 idle cycles between blocks
REFERENCE = (3, 0, 0)
TIMINGS = [(2, 0, 0), (8, 30, 2)]


@pytest.mark.parametrize("name,builder", gen_cases.CASE_LIST)
def test_case_independent_of_timing(name, builder):
    traffic, accesses, _ = builder(PARAMS)
    reference = case_outcome(traffic, accesses, *REFERENCE)
    for timing in TIMINGS:
        assert case_outcome(traffic, accesses, *timing) == reference, (name, timing)


def test_config_disables_cancel_runs_in_flight():
    # Without their disables, E reports the unique words at the end of block 1
    # and in block 2 (symbols 64 and 88) and F the one at position 30 of
    # block 2 (symbol 95); with them, each carrier's only report starts after
    # its enable (symbol 160)
    traffic, accesses, _ = gen_cases.case_config(PARAMS)

    def symbols(carrier, kept):
        model = run_case(PARAMS, traffic, [list(access) for access in kept])
        return [report_fields(word)["symbol"] for _, word in model.reports
                if word >> 60 == carrier]

    assert symbols(gen_cases.CONFIG_E, accesses) == [160]
    assert symbols(gen_cases.CONFIG_F, accesses) == [160]
    for carrier, before in ((gen_cases.CONFIG_E, [64, 88]), (gen_cases.CONFIG_F, [95])):
        disable = next(access for access in accesses if access[2] == CARRIER_EN and
                       not (access[3] >> carrier) & 1 and access[0] > 10000)
        kept = [access for access in accesses if access is not disable]
        assert symbols(carrier, kept) == before + [160]


def test_timing_check_fails_on_write_at_block_start():
    # B's threshold write moved to 10 cycles before the start of the block
    # that holds B's second burst: the block takes the old or the new
    # threshold depending on when the write lands, and B reports the burst
    # only with the new one
    traffic, accesses, _ = gen_cases.case_config(PARAMS)
    threshold = next(access for access in accesses if access[2] == profile_address(1, 0x04)
                     and access[0] > 0)
    threshold[0] -= gen_cases.WRITE_MARGIN + 10
    early = case_outcome(traffic, accesses, *REFERENCE)
    late = case_outcome(traffic, accesses, *TIMINGS[1])
    assert early != late
    assert len(early[0][1]) == len(late[0][1]) + 1


def test_timing_check_fails_on_probe_release_near_commit():
    # the probe's release moved 100 cycles earlier, 4 cycles ahead of carrier
    # 5's last word: which carrier starts first, and so carrier 6's count at
    # its start, depends on when the write lands
    traffic, accesses, _ = gen_cases.case_overrun(PARAMS)
    release = [access for access in accesses if access[2] == CONTROL][-1]
    release[0] -= 100
    assert case_outcome(traffic, accesses, *REFERENCE) != case_outcome(traffic, accesses,
                                                                       *TIMINGS[1])


# -----------------------------------------------------------------------------
# Case structure
# -----------------------------------------------------------------------------

def test_config_stale_backlog_outranks_every_carrier():
    # The K carriers' backlogs at their disable compare saturated, above any
    # that L can reach, and L's blocks come only after their enable
    traffic, accesses, _ = gen_cases.case_config(PARAMS)
    stale = gen_cases.CONFIG_K
    disable = next(access for access in accesses if access[2] == CARRIER_EN and
                   not (access[3] >> stale[0]) & 1)
    enable = next(access for access in accesses if access[0] > disable[0] and
                  access[2] == CARRIER_EN)
    assert all(not (disable[3] >> carrier) & 1 and (enable[3] >> carrier) & 1
               for carrier in stale)
    before = [list(access) for access in accesses if access[0] < disable[0]]
    model = run_case(PARAMS, traffic[:disable[0]], before)
    assert model.control & 2
    for carrier in stale:
        state = model.carriers[carrier]
        assert signed(state.commit - state.next_end, PARAMS.sym_w) >= 256
    model = run_case(PARAMS, traffic, [list(access) for access in accesses])
    starts = [cycle for cycle, number, _ in model.blocks if number == gen_cases.CONFIG_L]
    assert starts and starts[0] > enable[0]
    assert not [cycle for cycle, number, _ in model.blocks
                if number in stale and cycle > disable[0]]
    assert [word >> 60 for _, word in model.reports].count(gen_cases.CONFIG_L) == 1


def test_backpressure_run_open_across_first_block_boundary():
    # carrier 0's first two blocks are the first two of the case. Every
    # position detects, so the run after its first report opens in the first
    # block and closes with its second report, after the second block's
    # first position.
    traffic, accesses, _ = gen_cases.case_backpressure(PARAMS)
    model = run_case(PARAMS, traffic, accesses)
    assert [(number, kind) for _, number, kind in model.blocks[:2]] == [(0, "block"), (0, "block")]
    first_position = model.blocks[1][0] + PARAMS.win + Model.LANDING_DELAY + Model.PEAK_STAGES
    cycles = [cycle for cycle, word in model.reports if word >> 60 == 0]
    assert cycles[0] < first_position < cycles[1]


def test_wrap_preset_reports_open_run_at_first_block():
    # Carrier 8 is preset while enabled, with the run of its first unique
    # word open. The first block after the preset does not follow: its first
    # position reports that run (symbol 96) and opens the run of the second
    # word, which reports next, numbered from the preset. A first block that
    # followed would extend the run over both words into one report.
    traffic, accesses, _ = gen_cases.case_wrap(PARAMS)
    carrier = gen_cases.WRAP_PRESET
    second = (gen_cases.WRAP_PRESET_VALUE + 1) % (1 << PARAMS.sym_w)

    def reports(model):
        run_case(PARAMS, traffic, [list(access) for access in accesses], model)
        return [(cycle, report_fields(word)["symbol"]) for cycle, word in model.reports
                if word >> 60 == carrier]

    model = Model(PARAMS)
    closing = reports(model)
    starts = [cycle for cycle, number, _ in model.blocks if number == carrier]
    assert len(starts) == 6
    first_position = starts[3] + PARAMS.win + Model.LANDING_DELAY + Model.PEAK_STAGES
    assert closing[0] == (first_position, 96)
    assert [symbol for _, symbol in closing] == [96, second]
    assert [symbol for _, symbol in reports(Model(PARAMS, restart_closes_run=False))] == [second]


def test_preset_of_enabled_carrier_restarts_storing():
    # Carrier 0 enabled, preset at phase 2 of symbol 1: the two staged
    # samples are discarded uncounted, the next sample is phase 0 of the
    # preset count, and its word is the first of a new storing run
    model = Model(PARAMS)
    model.write(CARRIER_EN, 1)
    model.write(CONTROL, 1)
    for _ in range(6):
        model.step((0, 0x0101))
    model.write(0x014, 1000)
    model.write(0x018, 1)
    for _ in range(4):
        model.step((0, 0x0202))
    assert model.counters["samples_dropped"] == 0
    assert [(symbol, first) for _, _, symbol, _, first in model.pending] == [(1000, True)]
    while model.pending:
        model.step()
    assert model.carriers[0].commit == 1001
    assert model.carriers[0].next_end == 1000 + PARAMS.span
    assert model.carriers[0].first

