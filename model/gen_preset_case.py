#!/usr/bin/env python3
# =============================================================================
# gen_preset_case.py  --  bench case: every carrier preset with a run open
# =============================================================================
# Writes the four files of the case preset/wrap (Testbench cases gives the
# format) into tests/cases/preset/, with the expected reports and counters of
# the reference model beside this file. The bench plays it as the case wrap
# of that folder: +test=wrap +cases=tests/cases/preset/.
#
# The case is the wrap case's preset segment (one carrier, 8) played on all
# 16 carriers at once. Each carrier is enabled from the start, on profile
# c mod 4, and sends one sample in 16 cycles, the carriers in turn:
#
#   old numbering   symbols 0 to 125 and phases 0 and 1 of symbol 126. A
#                   unique word fills symbols 96 to 119, the window of the
#                   last position of block 2, so the run of that word is
#                   open when block 2 ends. Block 3 would need symbol 151.
#   preset          PRESET_CMD 0xFFFF with PRESET_VALUE 0x5A5A5, with no
#                   sample of any carrier within 256 cycles of the access
#                   and every carrier's block 2 finished. The two staged
#                   samples are discarded uncounted.
#   new numbering   symbols 0x5A5A5 to 0x5A5A5 + 63, a second unique word
#                   in the window of the first position of the first block
#                   after the preset (symbols 0x5A5A5 + 1 to 0x5A5A5 + 24).
#
# The first block after the preset does not follow (Hutia-UWD interface,
# section 8.3, rows B9 and B10): its first position reports the open run
# and opens the run of the second word, so each carrier reports twice. A
# first block that followed would extend the open run over both words into
# one report. The generator asserts both with the model, carrier by carrier.
# The case reads no ID, so its files are the same at revisions 0x01 and
# 0x02, and it writes no floor.
#
# Usage: gen_preset_case.py [--folder DIR] [--shift K]
# DIR defaults to tests/cases. --shift K moves the second unique word K
# symbols later, off the first position, for a case that fails the checks:
# with K = 1 a first block that follows changes no report of carrier 1,
# and with K = 2 the second reports move to symbol 0x5A5A5 + 3.

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import (CASES, ENABLE_QUIET, TAIL, Tape, generate, interleave,  # noqa: E402
                       profile_writes, standard_profiles, uw_symbols)
from uwd_model import (CARRIER_EN, CONTROL, PRESET_CMD, PRESET_VALUE, PROFILE_SEL,  # noqa: E402
                       READ, WRITE, Model, Params, report_fields, run_case)

NAME = "preset/wrap"

# Odd, with bits set in every nibble but the top one, so that a preset
# bit lost or stuck moves the second report's symbol
PRESET_TO = 0x5A5A5

# Symbols after the preset: the first block after it (W + 32) and 8 more,
# too few for a second block
NEW_EXTRA = 8

# Idle cycles from a carrier's last position update of block 2 to the
# preset's access. The RTL starts each block a few cycles after the model,
# and the access reaches the clk domain about 30 cycles after its cycle.
POSITIONS_MARGIN = 256

SEED = 1414


def old_tape(params, profile, rng):
    """Symbols 0 to old_symbols - 1 and two staged samples; the word ends at block 2's last position."""
    old_symbols = params.span + 2 * params.block + 6
    aligned = params.win + 3 * params.block - 1
    tape = Tape(old_symbols + 1)
    tape.noise(0, old_symbols + 1, 4.0, rng)
    tape.burst(aligned - params.win + 1, uw_symbols(params, profile, 0, rng), amplitude=60,
               timing=rng.uniform(0.0, 0.3), omega=rng.uniform(-0.01, 0.01),
               phase=rng.uniform(0, 6.28), snr_db=20, rng=rng)
    return tape.words()[:4 * old_symbols + 2]


def new_tape(params, profile, rng, shift):
    """From the preset on; the word fills the window of the first block's first position."""
    new_symbols = params.span + NEW_EXTRA
    tape = Tape(new_symbols)
    tape.noise(0, new_symbols, 4.0, rng)
    tape.burst(1 + shift, uw_symbols(params, profile, 24, rng), amplitude=60,
               timing=rng.uniform(0.0, 0.3), omega=rng.uniform(-0.01, 0.01),
               phase=rng.uniform(0, 6.28), snr_db=18, rng=rng)
    return tape.words()


class FollowingRestartModel(Model):
    """The model in which one carrier's first block after a restart follows the block before it."""

    def __init__(self, params, carrier):
        super().__init__(params)
        self.following_carrier = carrier

    def _commit(self, number, symbol, word, first):
        super()._commit(number, symbol, word, first)
        if number == self.following_carrier:
            self.carriers[number].first = False


def reports_by_carrier(params, traffic, accesses, model=None):
    model = run_case(params, traffic, [list(access) for access in accesses], model)
    reports = {}
    for _, word in model.reports:
        reports.setdefault(word >> 60, []).append(word)
    return reports


def build(params, shift=0):
    rng = random.Random(SEED)
    profiles = standard_profiles(params, rng)
    carriers = range(params.carriers)
    selection = {carrier: carrier % params.profiles for carrier in carriers}
    old = {carrier: old_tape(params, profiles[selection[carrier]], rng) for carrier in carriers}
    new = {carrier: new_tape(params, profiles[selection[carrier]], rng, shift)
           for carrier in carriers}
    old_samples = len(old[0])

    # No ID read, so that the files hold at both revisions
    accesses = []
    for number, profile in profiles.items():
        accesses += profile_writes(params, number, profile)
    select = sum(number << (2 * carrier) for carrier, number in selection.items())
    enables = (1 << params.carriers) - 1
    accesses += [[0, WRITE, PROFILE_SEL, select], [0, WRITE, CARRIER_EN, enables],
                 [0, WRITE, CONTROL, 1]]

    # The preset waits for the last position of every carrier's block 2
    old_schedule = list(carriers) * old_samples
    old_traffic = interleave(old, old_schedule)
    model = run_case(params, old_traffic + [None] * TAIL, [list(access) for access in accesses])
    assert [kind for _, _, kind in model.blocks] == ["block"] * (3 * params.carriers)
    last_update = (model.blocks[-1][0] + params.span + Model.LANDING_DELAY + Model.PEAK_STAGES)
    preset_at = max(len(old_schedule) + ENABLE_QUIET, last_update + POSITIONS_MARGIN)
    schedule = old_schedule + [None] * (preset_at + ENABLE_QUIET - len(old_schedule))
    schedule += list(carriers) * (4 * (params.span + NEW_EXTRA))
    tapes = {carrier: old[carrier] + new[carrier] for carrier in carriers}
    traffic = interleave(tapes, schedule) + [None] * TAIL
    accesses += [[preset_at, WRITE, PRESET_VALUE, PRESET_TO],
                 [preset_at, WRITE, PRESET_CMD, enables],
                 [preset_at, READ, PRESET_VALUE, 0]]

    # Every carrier's run of the first word is open at the preset
    before = [list(access) for access in accesses if access[0] < preset_at]
    model = run_case(params, traffic[:preset_at], before)
    assert not model.in_flight and not model.pending
    assert all(model.carriers[carrier].run_open for carrier in carriers)
    check_reports(params, traffic, accesses)
    return traffic, accesses, {}


def check_reports(params, traffic, accesses):
    """Two reports a carrier, and one carrier's first block that follows changes only its own."""
    modulus = 1 << params.sym_w
    first_word = 3 * params.block
    second_word = (PRESET_TO + 1) % modulus
    reports = reports_by_carrier(params, traffic, accesses)
    for carrier in range(params.carriers):
        symbols = [report_fields(word)["symbol"] for word in reports.get(carrier, [])]
        assert len(symbols) == 2, (carrier, symbols)
        assert abs(symbols[0] - first_word) <= 1, (carrier, symbols)
        assert abs(symbols[1] - second_word) <= 1, (carrier, symbols)
    for carrier in range(params.carriers):
        following = reports_by_carrier(params, traffic, accesses,
                                       FollowingRestartModel(params, carrier))
        assert following[carrier] != reports[carrier], \
            f"carrier {carrier}: a first block that follows changes no report"
        assert all(following[other] == reports[other] for other in reports if other != carrier)


def main():
    parser = argparse.ArgumentParser(description="Bench case preset/wrap from the reference model")
    parser.add_argument("--folder", type=Path, default=CASES)
    parser.add_argument("--shift", type=int, default=0,
                        help="symbols by which the second word misses the first position")
    options = parser.parse_args()
    params = Params()
    model, cycles, last_report, _ = generate(NAME, lambda p: build(p, options.shift), params,
                                             options.folder)
    names = ["dropped", "overrun", "queue", "sent", "report_drop", "skipped", "positions",
             "expected"]
    counters = " ".join(f"{key}={value}" for key, value in zip(names, model.counter_words()))
    print(f"{NAME} cycles={cycles} reports={len(model.reports)} "
          f"last_report={last_report} {counters}")


if __name__ == "__main__":
    main()
