# =============================================================================
# uwd_model.py  --  bit-exact transaction model of Hutia-UWD
# =============================================================================

import re
from collections import deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "uwd_pkg.sv"


def clog2(value):
    return (value - 1).bit_length()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Package constants
# -----------------------------------------------------------------------------

class Params:
    """Sizes from uwd_pkg, with the derived widths computed by its formulas."""

    def __init__(self, window=None, path=PACKAGE):
        text = Path(path).read_text()
        ints = {name: int(value) for name, value in
                re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}

        # window override for the ring-bound study only
        self.win = window if window is not None else ints["UWD_WIN"]
        self.block = ints["UWD_BLOCK"]
        self.carriers = ints["UWD_CARRIERS"]
        self.phases = ints["UWD_PHASES"]
        self.ring = ints["UWD_RING"]
        self.profiles = ints["UWD_PROFILES"]
        self.latency = ints["UWD_LAT"]
        self.sym_w = ints["SYM_W"]
        self.prod_w = ints["PROD_W"]
        self.metric_w = ints["METRIC_W"]
        self.thresh_w = ints["THRESH_W"]
        self.angle_w = ints["ANGLE_W"]
        self.cordic_iter = ints["CORDIC_ITER"]
        self.cordic_z_w = ints["CORDIC_Z_W"]

        # same formulas as uwd_pkg
        self.coh_w = clog2(256 * self.win + 1) + 1
        self.msq_w = clog2((256 * self.win) ** 2 + 1)
        self.metric_shift = self.msq_w - self.metric_w
        self.energy_w = clog2(32768 * self.win + 1)
        self.thr_shift = self.metric_shift + 10
        self.diff_w = clog2(32768 * (self.win - 1) + 1) + 1
        self.cordic_xy_w = self.diff_w + 2

        block = re.search(r"CORDIC_ATAN\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text)
        self.cordic_atan = [int(value) for value in re.findall(r"'d(\d+)", block.group(1))]
        assert len(self.cordic_atan) == self.cordic_iter

        # Overrun when commit - b0 > 128 - 8 at block start. Up to 5 words of
        # one carrier can wait in the in-order write queue and one more can
        # complete before the block's first read, so 6 symbols of the ring
        # can be past the committed count; the RTL keeps 8.
        self.overrun_margin = 8
        self.span = self.win + self.block


# -----------------------------------------------------------------------------
# Profiles and reference symbols
# -----------------------------------------------------------------------------

class Profile:
    def __init__(self, valid=0, bpsk=0, symbols=0, mask=0, threshold=0):
        self.valid = valid
        self.bpsk = bpsk
        self.symbols = symbols
        self.mask = mask
        self.threshold = threshold

    def copy(self):
        return Profile(self.valid, self.bpsk, self.symbols, self.mask, self.threshold)


def reference(profile, win):
    """u_k as (re, im), the enable m_k and the rotation v_k of each symbol."""
    refs = []
    for k in range(win):
        bits = (profile.symbols >> (2 * k)) & 3
        sign_re = 1 - 2 * (bits & 1)
        if profile.bpsk:
            # s(b_k[0]) j^(k mod 2); b_k[1] is not used
            refs.append((sign_re, 0) if k % 2 == 0 else (0, sign_re))
        else:
            refs.append((sign_re, 1 - 2 * (bits >> 1)))
    enables = [0 if (profile.mask >> k) & 1 else 1 for k in range(win)]

    # u_k conj(u_{k-1}) divided by its magnitude squared: |u|^2 is 2 (QPSK) or 1
    norm = 1 if profile.bpsk else 2
    rotations = [None]
    for k in range(1, win):
        (ar, ai), (br, bi) = refs[k], refs[k - 1]
        rotations.append(((ar * br + ai * bi) // norm, (ai * br - ar * bi) // norm))
    return refs, enables, rotations


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class Tile:
    """One phase's correlator: delay line, energy running sum, and the sums."""

    def __init__(self, params, energy_subtract_from=None):
        self.params = params
        self.taps = [(0, 0)] * params.win
        self.energy = 0
        self.coherent = []
        # The energy sum subtracts the leaving tap from this block sample on.
        # W is the specification's rule; 1 is the DR-O1 fault, for its test.
        self.subtract_from = params.win if energy_subtract_from is None else energy_subtract_from

    def run_block(self, samples, profile):
        """Results (metric, energy, D_I, D_Q) for block samples W to W+31."""
        params = self.params
        win = params.win
        refs, enables, rotations = reference(profile, win)
        products = [None] + [
            (samples[i][0] * samples[i - 1][0] + samples[i][1] * samples[i - 1][1],
             samples[i][1] * samples[i - 1][0] - samples[i][0] * samples[i - 1][1])
            for i in range(1, len(samples))]
        results = []
        self.coherent = []

        for i, (sample_i, sample_q) in enumerate(samples):

            # energy running sum, restarted by in_first
            leaving = self.taps[win - 1]
            self.taps = [(sample_i, sample_q)] + self.taps[:-1]
            power = sample_i * sample_i + sample_q * sample_q
            if i == 0:
                self.energy = power
            else:
                self.energy += power
                if i >= self.subtract_from:
                    self.energy -= leaving[0] * leaving[0] + leaving[1] * leaving[1]
            if i < win:
                continue
            assert 0 <= self.energy < 1 << params.energy_w

            # coherent sum, window samples i-W+1 .. i
            first = i - win + 1
            coherent_i = coherent_q = 0
            for k in range(win):
                if enables[k]:
                    x_i, x_q = samples[first + k]
                    u_i, u_q = refs[k]
                    coherent_i += x_i * u_i + x_q * u_q
                    coherent_q += x_q * u_i - x_i * u_q
            limit = 1 << (params.coh_w - 1)
            assert -limit <= coherent_i < limit and -limit <= coherent_q < limit
            magnitude = coherent_i * coherent_i + coherent_q * coherent_q
            assert magnitude < 1 << params.msq_w
            metric = magnitude >> params.metric_shift

            # differential sum, products of window samples k and k-1
            diff_i = diff_q = 0
            for k in range(1, win):
                if enables[k] and enables[k - 1]:
                    p_i, p_q = products[first + k]
                    v_i, v_q = rotations[k]
                    diff_i += p_i * v_i + p_q * v_q
                    diff_q += p_q * v_i - p_i * v_q
            limit = 1 << (params.diff_w - 1)
            assert -limit <= diff_i < limit and -limit <= diff_q < limit

            self.coherent.append((coherent_i, coherent_q))
            results.append((metric, self.energy, diff_i, diff_q))
        return results


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------

def cordic(diff_i, diff_q, params, atan=None):
    """Offset code of D_I + j D_Q, step by step as the specification gives it."""
    atan = params.cordic_atan if atan is None else atan
    turn = 1 << params.cordic_z_w
    limit = 1 << (params.cordic_xy_w - 1)

    # quadrant step
    x, y, z = diff_i, diff_q, 0
    if x < 0:
        x, y, z = -x, -y, turn // 2

    # iterations; Python's >> on a negative int is the arithmetic (floor) shift
    for i in range(params.cordic_iter):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + atan[i]) % turn
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - atan[i]) % turn
        assert -limit <= x < limit and -limit <= y < limit

    return z >> (params.cordic_z_w - params.angle_w)


# -----------------------------------------------------------------------------
# Report word
# -----------------------------------------------------------------------------

def report_word(carrier, phase, offset, energy, symbol):
    return (carrier << 60) | (phase << 58) | (offset << 46) | (energy << 24) | symbol


def report_fields(word):
    return {"carrier": word >> 60, "phase": (word >> 58) & 3,
            "offset": (word >> 46) & 0xFFF, "energy": (word >> 24) & 0x3FFFFF,
            "symbol": word & 0xFFFFFF}


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

ID = 0x000
CONTROL = 0x004
CARRIER_EN = 0x008
PROFILE_SEL = 0x00C
STATUS = 0x010
PRESET_VALUE = 0x014
PRESET_CMD = 0x018
COUNTERS = 0x020         # SAMPLES_DROPPED .. POSITIONS, one word each
QUEUE_PEAK = 0x03C
PROFILE_BASE = 0x100
PROFILE_STRIDE = 0x20

COUNTER_NAMES = ["samples_dropped", "overrun_positions", "queue_overflows", "reports_sent",
                 "reports_dropped", "blocks_skipped", "positions"]

STATUS_SAMPLE_DROP = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_QUEUE_OVERFLOW = 1 << 2
STATUS_REPORT_DROP = 1 << 3
STATUS_BLOCK_SKIP = 1 << 4


def profile_address(profile, offset):
    return PROFILE_BASE + PROFILE_STRIDE * profile + offset


# -----------------------------------------------------------------------------
# Carrier state
# -----------------------------------------------------------------------------

class Carrier:
    def __init__(self):
        # ingest
        self.phase = 0
        self.symbol = 0
        self.enabled = False
        self.storing = False
        self.staged = []
        # the word being staged is the first of a storing run
        self.first_word = False

        # scheduler
        self.started = False
        self.commit = 0
        self.next_end = 0
        self.gap = False
        self.first = False

        # enable episode, for the expected-position count
        self.stored = 0

        # run
        self.run_open = False
        self.run_count = 0
        self.peak = None


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Model:
    """The whole block at transaction level, stepped once a clk cycle.

    Timing is approximate. A word is committed COMMIT_DELAY cycles after its
    phase 3 sample, a block holds the tiles for W + 32 cycles, and a block's
    words are read and its results computed in the cycle it starts. Position
    k of the block (read W + k cycles after the start) reaches the landing
    registers LANDING_DELAY cycles after its read and updates its carrier's
    run PEAK_STAGES cycles later, so that a disable can cancel the positions
    still in flight. The overrun limit keeps every word of a block in the
    ring until the RTL reads it, and the ring's symbol tags check that here.

    The write queue is not modelled: no word waits for a bank and none
    overflows, so QUEUE_OVERFLOWS stays 0, and QUEUE_PEAK has no model value.
    A read of QUEUE_PEAK raises, so that no case expects one.

    A configuration write acts in the cycle that its access names. The RTL
    takes it up to about 30 cycles later, so the cases keep every write away
    from the events it affects:

    - enable changes (CONTROL.enable, CARRIER_EN): no sample of an affected
      carrier within 256 cycles before or after the access, and its last
      block long finished, unless the case shows that the outcome is the
      same wherever in the block the disable lands;
    - profile, threshold and CONTROL.hold writes: at least 48 cycles after a
      block start of an affected carrier, and at least 48 + 30 cycles before
      the next one;
    - PRESET_CMD: before the carrier is enabled, or, on an enabled carrier,
      no sample of it within 256 cycles before or after the access.
    """

    # ingest register, queue entry, SRAM write
    COMMIT_DELAY = 3

    # idle cycles between back-to-back blocks
    BLOCK_GAP = 0

    # read to landing register: SRAM command, bank register, select, read
    # word, tile input, UWD_LAT, landing; then the peak logic's stages to
    # the run update
    LANDING_DELAY = 10
    PEAK_STAGES = 4

    # a block stopped by a disable frees the tiles once its context has drained
    DRAIN = 10

    def __init__(self, params, energy_subtract_from=None, detect_needs_energy=True,
                 restart_closes_run=True):
        self.params = params
        self.carriers = [Carrier() for _ in range(params.carriers)]
        self.tiles = [Tile(params, energy_subtract_from) for _ in range(params.phases)]
        # False drops the DR-O2 rule, for its test
        self.detect_needs_energy = detect_needs_energy
        # False lets the first block after a restart follow the block before
        # it, so that a run open at a preset of an enabled carrier continues,
        # for the test of that case
        self.restart_closes_run = restart_closes_run
        self.ring = [[None] * params.ring for _ in range(params.carriers)]
        self.pending = deque()
        self.in_flight = deque()
        self.cycle = 0
        self.busy_until = 0
        self.reading = None

        # registers
        self.control = 0
        self.carrier_en = 0
        self.profile_sel = 0
        self.status = 0
        self.preset_value = 0
        self.profiles = [Profile() for _ in range(params.profiles)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

        # observations
        self.reports = []
        self.blocks = []
        self.expected_positions = 0
        self.ring_need = 0

    # ------------------------------------------------------------- registers

    def write(self, address, data):
        params = self.params
        address &= 0xFFC
        if address == CONTROL:
            self.control = data & 3
            self._update_enables()
        elif address == CARRIER_EN:
            self.carrier_en = data & 0xFFFF
            self._update_enables()
        elif address == PROFILE_SEL:
            self.profile_sel = data
        elif address == STATUS:
            self.status &= ~data
        elif address == PRESET_VALUE:
            self.preset_value = data & 0xFFFFFF
        elif address == PRESET_CMD:
            # On an enabled carrier the storing run ends: the next sample,
            # phase 0, starts a new one, whose first word restarts the
            # scheduler. Runs, blocks and the ring are left as they are.
            for number, carrier in enumerate(self.carriers):
                if (data >> number) & 1:
                    carrier.symbol = self.preset_value
                    carrier.phase = 0
                    carrier.staged = []
                    carrier.storing = False
        elif PROFILE_BASE <= address < PROFILE_BASE + PROFILE_STRIDE * params.profiles:
            profile = self.profiles[(address - PROFILE_BASE) // PROFILE_STRIDE]
            offset = (address - PROFILE_BASE) % PROFILE_STRIDE
            symbol_mask = (1 << (2 * params.win)) - 1
            window_mask = (1 << params.win) - 1
            if offset == 0x00:
                profile.valid = data & 1
                profile.bpsk = (data >> 1) & 1
            elif offset == 0x04:
                profile.threshold = data & 0xFFFF
            elif 0x08 <= offset <= 0x10:
                shift = 32 * ((offset - 0x08) // 4)
                value = (profile.symbols & ~(0xFFFFFFFF << shift)) | (data << shift)
                profile.symbols = value & symbol_mask
            elif 0x14 <= offset <= 0x18:
                shift = 32 * ((offset - 0x14) // 4)
                value = (profile.mask & ~(0xFFFFFFFF << shift)) | (data << shift)
                profile.mask = value & window_mask

    def read(self, address):
        params = self.params
        address &= 0xFFC
        if address == ID:
            return 0x5557_0100 | params.win
        if address == CONTROL:
            return self.control
        if address == CARRIER_EN:
            return self.carrier_en
        if address == PROFILE_SEL:
            return self.profile_sel
        if address == STATUS:
            return self.status
        if address == PRESET_VALUE:
            return self.preset_value
        if address == QUEUE_PEAK:
            raise ValueError("QUEUE_PEAK depends on the write queue, which is not modelled")
        if COUNTERS <= address < COUNTERS + 4 * len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[(address - COUNTERS) // 4]] & 0xFFFFFFFF
        if PROFILE_BASE <= address < PROFILE_BASE + PROFILE_STRIDE * params.profiles:
            profile = self.profiles[(address - PROFILE_BASE) // PROFILE_STRIDE]
            offset = (address - PROFILE_BASE) % PROFILE_STRIDE
            if offset == 0x00:
                return profile.valid | (profile.bpsk << 1)
            if offset == 0x04:
                return profile.threshold
            if 0x08 <= offset <= 0x10:
                return (profile.symbols >> (32 * ((offset - 0x08) // 4))) & 0xFFFFFFFF
            if 0x14 <= offset <= 0x18:
                return (profile.mask >> (32 * ((offset - 0x14) // 4))) & 0xFFFFFFFF
        return 0

    def _update_enables(self):
        for number, carrier in enumerate(self.carriers):
            enabled = bool(self.control & 1) and bool((self.carrier_en >> number) & 1)
            if enabled and not carrier.enabled:
                carrier.storing = False
                carrier.staged = []
                carrier.first = True
                carrier.stored = 0
            if carrier.enabled and not enabled:
                self._close_episode(carrier)
                carrier.storing = False
                carrier.staged = []
                carrier.started = False
                self._cancel(number)
                if carrier.run_open:
                    carrier.run_open = False
                    self.counters["reports_dropped"] += 1
                    self.status |= STATUS_REPORT_DROP
            carrier.enabled = enabled

    def _cancel(self, number):
        """The carrier's positions in flight update no run; those not yet landed are not counted."""
        self.in_flight = deque(entry for entry in self.in_flight if entry["carrier"] != number)
        if self.reading == number and self.cycle < self.busy_until:
            self.busy_until = min(self.busy_until, self.cycle + self.DRAIN)
            self.reading = None

    def _close_episode(self, carrier):
        whole = (carrier.stored - self.params.win) // self.params.block
        self.expected_positions += self.params.block * max(whole, 0)
        carrier.stored = 0

    # ---------------------------------------------------------------- ingest

    def _ingest(self, number, data):
        carrier = self.carriers[number]
        if carrier.enabled and not carrier.storing and carrier.phase == 0:
            carrier.storing = True
            carrier.staged = []
            carrier.first_word = True
        if carrier.enabled and carrier.storing:
            carrier.staged.append(data)
            if carrier.phase == 3:
                word = sum(part << (16 * phase) for phase, part in enumerate(carrier.staged))
                self.pending.append((self.cycle + self.COMMIT_DELAY, number, carrier.symbol, word,
                                     carrier.first_word))
                carrier.staged = []
                carrier.first_word = False
        else:
            self.counters["samples_dropped"] += 1
            self.status |= STATUS_SAMPLE_DROP

        carrier.phase = (carrier.phase + 1) % 4
        if carrier.phase == 0:
            carrier.symbol = (carrier.symbol + 1) % (1 << self.params.sym_w)

    def _commit(self, number, symbol, word, first):
        params = self.params
        carrier = self.carriers[number]
        self.ring[number][symbol % params.ring] = (symbol, word)
        carrier.commit = (symbol + 1) % (1 << params.sym_w)
        # The first word of a storing run restarts the carrier: after an
        # enable, or after a preset of an enabled carrier, when the words
        # stored before it end an episode of their own
        if carrier.enabled and first:
            if carrier.started:
                self._close_episode(carrier)
            carrier.started = True
            carrier.next_end = (symbol + params.span) % (1 << params.sym_w)
            carrier.gap = False
            carrier.first = self.restart_closes_run
        carrier.stored += 1

    # ------------------------------------------------------------- scheduler

    def _difference(self, a, b):
        return signed(a - b, self.params.sym_w)

    def ready_backlog(self, number):
        carrier = self.carriers[number]
        if not carrier.started:
            return None
        ahead = self._difference(carrier.commit, carrier.next_end)
        return ahead + self.params.block if ahead >= 0 else None

    def _schedule(self):
        if self.cycle < self.busy_until or self.control & 2:
            return
        chosen, largest = None, None
        for number in range(self.params.carriers):
            backlog = self.ready_backlog(number)
            if backlog is not None and (largest is None or backlog > largest):
                chosen, largest = number, backlog
        if chosen is not None:
            self._start_block(chosen)

    def _start_block(self, number):
        params = self.params
        carrier = self.carriers[number]
        modulus = 1 << params.sym_w
        profile = self.profiles[(self.profile_sel >> (2 * number)) & 3].copy()

        # skip on a profile that is not valid
        if not profile.valid:
            carrier.next_end = (carrier.next_end + params.block) % modulus
            carrier.gap = True
            self.counters["blocks_skipped"] += 1
            self.status |= STATUS_BLOCK_SKIP
            self.busy_until = self.cycle + 1
            self.blocks.append((self.cycle, number, "skip"))
            return

        # overrun: the oldest windows would be overwritten before they are read
        need = self._difference(carrier.commit, carrier.next_end - params.span)
        self.ring_need = max(self.ring_need, need)
        limit = params.ring - params.overrun_margin
        overrun = False
        while self._difference(carrier.commit, carrier.next_end - params.span) > limit:
            carrier.next_end = (carrier.next_end + params.block) % modulus
            self.counters["overrun_positions"] += params.block
            overrun = True
        if overrun:
            carrier.gap = True
            self.status |= STATUS_OVERRUN

        first_symbol = (carrier.next_end - params.span) % modulus
        not_following = carrier.gap or carrier.first
        carrier.gap = False
        carrier.first = False
        carrier.next_end = (carrier.next_end + params.block) % modulus
        self.busy_until = self.cycle + params.span + self.BLOCK_GAP
        self.reading = number
        self.blocks.append((self.cycle, number, "overrun" if overrun else "block"))

        # read the ring; a slot holding another symbol means it was overwritten
        words = []
        for index in range(params.span):
            symbol = (first_symbol + index) % modulus
            slot = self.ring[number][symbol % params.ring]
            assert slot is not None and slot[0] == symbol, "ring slot overwritten"
            words.append(slot[1])

        # tiles
        per_tile = []
        for phase, tile in enumerate(self.tiles):
            samples = []
            for word in words:
                part = (word >> (16 * phase)) & 0xFFFF
                samples.append((signed(part, 8), signed(part >> 8, 8)))
            per_tile.append(tile.run_block(samples, profile))

        # peak logic, positions in order as they leave the tiles
        for index in range(params.block):
            landing = self.cycle + params.win + index + self.LANDING_DELAY
            self.in_flight.append({
                "landing": landing,
                "update": landing + self.PEAK_STAGES,
                "landed": False,
                "carrier": number,
                "position": (first_symbol + params.win + index) % modulus,
                "results": [per_tile[phase][index] for phase in range(params.phases)],
                "threshold": profile.threshold,
                "closes_run": not_following and index == 0})

    def _advance_positions(self):
        for entry in self.in_flight:
            if entry["landing"] <= self.cycle and not entry["landed"]:
                entry["landed"] = True
                self.counters["positions"] += 1
        while self.in_flight and self.in_flight[0]["update"] <= self.cycle:
            entry = self.in_flight.popleft()
            self._position(entry["carrier"], entry["position"], entry["results"],
                           entry["threshold"], entry["closes_run"])

    # ------------------------------------------------------------ peak, runs

    def _position(self, number, position, results, threshold, closes_run):
        params = self.params
        carrier = self.carriers[number]

        # best phase: largest metric, ties to the lowest phase
        best = 0
        for phase in range(1, params.phases):
            if results[phase][0] > results[best][0]:
                best = phase
        metric, energy, diff_i, diff_q = results[best]
        detects = metric * (1 << params.thr_shift) >= threshold * energy
        if self.detect_needs_energy:
            detects = detects and energy > 0

        if closes_run and carrier.run_open:
            self._report(number)

        if detects:
            candidate = (metric, best, energy, diff_i, diff_q, position)
            if carrier.run_open:
                carrier.run_count += 1
                if metric > carrier.peak[0]:
                    carrier.peak = candidate
            else:
                carrier.run_open = True
                carrier.run_count = 1
                carrier.peak = candidate
            if carrier.run_count == params.win:
                self._report(number)
        elif carrier.run_open:
            self._report(number)

    def _report(self, number):
        params = self.params
        carrier = self.carriers[number]
        metric, phase, energy, diff_i, diff_q, position = carrier.peak
        symbol = (position - params.win + 1) % (1 << params.sym_w)
        offset = cordic(diff_i, diff_q, params)
        self.reports.append((self.cycle, report_word(number, phase, offset, energy, symbol)))
        self.counters["reports_sent"] += 1
        carrier.run_open = False
        carrier.run_count = 0
        carrier.peak = None

    # ------------------------------------------------------------------ step

    def step(self, sample=None):
        """One clk cycle: due commits, the sample, the scheduler, then the positions due."""
        while self.pending and self.pending[0][0] <= self.cycle:
            _, number, symbol, word, first = self.pending.popleft()
            self._commit(number, symbol, word, first)
        if sample is not None:
            self._ingest(*sample)
        self._schedule()
        self._advance_positions()
        self.cycle += 1

    def idle(self):
        if self.pending or self.in_flight or self.cycle < self.busy_until:
            return False
        if self.control & 2:
            return True
        return all(self.ready_backlog(number) is None for number in range(self.params.carriers))

    def finish(self):
        """Drain, then close every open episode for the expected-position count."""
        while not self.idle():
            self.step()
        for carrier in self.carriers:
            if carrier.enabled:
                self._close_episode(carrier)

    def counter_words(self):
        return [self.counters[name] & 0xFFFFFFFF for name in COUNTER_NAMES] + \
            [self.expected_positions & 0xFFFFFFFF]


# -----------------------------------------------------------------------------
# Case driver
# -----------------------------------------------------------------------------

WRITE = 1
READ = 2


def run_case(params, traffic, accesses, model=None):
    """Run traffic (one entry a cycle: None or (carrier, data)) with APB accesses.

    accesses holds [cycle, kind, address, data]; the data of a read is set to
    the model's value at its cycle. Returns the model after draining.
    """
    model = model or Model(params)
    ordered = sorted(range(len(accesses)), key=lambda index: accesses[index][0])
    position = 0
    for cycle in range(len(traffic)):
        while position < len(ordered) and accesses[ordered[position]][0] <= cycle:
            access = accesses[ordered[position]]
            if access[1] == WRITE:
                model.write(access[2], access[3])
            else:
                access[3] = model.read(access[2])
            position += 1
        model.step(traffic[cycle])
    while position < len(ordered):
        access = accesses[ordered[position]]
        if access[1] == WRITE:
            model.write(access[2], access[3])
        else:
            access[3] = model.read(access[2])
        position += 1
    model.finish()
    return model
