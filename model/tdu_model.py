"""Marmoset-TDU reference model"""

import re
from dataclasses import dataclass, field
from pathlib import Path

from coefficients import TABLE

STREAMS = 4
TRANSMITTERS = 4
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
CLIP_LIMIT = 2047
ACC_BITS = 20
SAMPLE_LATENCY = 12
OFFSET_MIN = 1
OFFSET_MAX = 1022
RESET_OFFSET = 512
RING_ORDER = (0, 2, 3, 1)
SETTING_MIN = 32
SETTING_MAX = 32735
SHIFT_MAX = 5
SOLVE_CYCLES = 700
STROBE_HOLDOFF = 4

# cycles from a solve's first cycle (fit_done) to its update (set_load)
UPDATE_DELAY = 17

# 1.1 adds CONTROL.hold, 1.2 takes it in the solve's first cycle
RELEASES = ("1.0", "1.1", "1.2")
RELEASE = "1.1"

# register map
PILOT_BASE = 0x000
CONTROL = 0x100
PILOT_LENGTH = 0x101
BASE_DELAY = 0x102
STATUS = 0x103
EDGE_FLAGS = 0x104
DELAY_BASE = 0x110
COMMON = 0x120
RX_DELAY_BASE = 0x121
TX_DELAY_BASE = 0x125
COMMON_SMOOTH = 0x130
RX_SMOOTH_BASE = 0x131
TX_SMOOTH_BASE = 0x135
INTERP_BASE = 0x140
CORR_BASE = 0x200

# event of Unit.solve's during list for reg_rst_n
PORT_RESET = "reg_rst_n"

CONTROL_RESET = 0x51
PILOT_LENGTH_RESET = 0xFF
BASE_DELAY_RESET = 0x4000
INTERP_RESET = 0x200


def read_lags(package=None):
    """Return LAGS as set in the RTL package."""
    if package is None:
        package = Path(__file__).resolve().parent.parent / "rtl" / "tdu_pkg.sv"
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no LAGS in {package}")
    lags = int(match.group(1))
    if not 4 <= lags <= 8:
        raise ValueError(f"LAGS = {lags} is outside 4 to 8")
    return lags


def wrap(value, bits):
    """Two's complement wrap of an integer to a signed field."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def word32(value):
    return value & 0xFFFFFFFF


def clip(value):
    return max(-CLIP_LIMIT, min(CLIP_LIMIT, value))


def sat12(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


# Pilot memory and correlator

def pilot_chips(pilot_words, pilot_set, length):
    """Chips c[t][n] as +1 or -1 from the pilot memory."""
    chips = []
    for t in range(TRANSMITTERS):
        bit = 4 * pilot_set + t
        chips.append([-1 if (pilot_words[n] >> bit) & 1 else 1 for n in range(length)])
    return chips


def correlate(samples_i, samples_q, valid, start, chips, lags):
    """Accumulators A[k][t][l] as (I, Q) for a block that starts in cycle start."""
    length = len(chips[0])
    result = []
    for k in range(STREAMS):
        per_stream = []
        for t in range(TRANSMITTERS):
            per_tx = []
            for lag in range(lags):
                acc_i = 0
                acc_q = 0
                for n in range(length):
                    cycle = start + n + lag
                    if not valid[k][cycle]:
                        continue
                    c = chips[t][n]
                    acc_i += c * clip(samples_i[k][cycle])
                    acc_q += c * clip(samples_q[k][cycle])
                per_tx.append((wrap(acc_i, ACC_BITS), wrap(acc_q, ACC_BITS)))
            per_stream.append(per_tx)
        result.append(per_stream)
    return result


# Ring and correlation memory

def ring_words(acc, lags):
    """Drain sequence at the collector: (r, t, lag, word) in ring order."""
    words = []
    for r in RING_ORDER:
        for t in range(TRANSMITTERS):
            for lag in range(lags):
                i, q = acc[r][t][lag]
                words.append((r, t, lag, ((q & 0xFFFFF) << 20) | (i & 0xFFFFF)))
    return words


def corr_address(bank, r, t, lag):
    return (bank << 7) | (r << 5) | (t << 3) | lag


def corr_entry(bank, r, t, lag, word):
    """Address and 48-bit entry {tag, Q, I} of one ring word."""
    address = corr_address(bank, r, t, lag)
    return address, (address << 40) | word


def corr_registers(entry):
    """Even and odd register words of a correlation memory entry."""
    return entry & 0xFFFFFFFF, (entry >> 32) & 0xFFFF


# Peak and fit

def power(i, q):
    return i * i + q * q


def fit_delta(y0, y1, y2):
    den = 2 * (2 * y1 - y0 - y2)
    num = y2 - y0
    if den == 0:
        return 0
    magnitude = (32 * abs(num) + den // 2) // den
    return magnitude if num >= 0 else -magnitude


def peak_fit(powers):
    """Peak lag, fit delta and edge flag of one path."""
    lags = len(powers)
    best = max(powers)
    peak = powers.index(best)
    if peak == 0 or peak == lags - 1:
        return peak, 0, True
    return peak, fit_delta(powers[peak - 1], powers[peak], powers[peak + 1]), False


def path_delays(acc):
    """Delay matrix tau[r][t] in 1/32 sample and the edge flags."""
    tau = [[0] * TRANSMITTERS for _ in range(STREAMS)]
    flags = 0
    for r in range(STREAMS):
        for t in range(TRANSMITTERS):
            powers = [power(i, q) for i, q in acc[r][t]]
            peak, delta, edge = peak_fit(powers)
            tau[r][t] = 32 * peak + delta
            if edge:
                flags |= 1 << (4 * r + t)
    return tau, flags


# Least squares and smoothing

def split(tau):
    """Common, per-receiver and per-transmitter parts in 1/1,024 sample."""
    total = sum(sum(row) for row in tau)
    common = 2 * total
    receiver = [8 * sum(tau[r]) - 2 * total for r in range(STREAMS)]
    transmitter = [8 * sum(tau[r][t] for r in range(STREAMS)) - 2 * total for t in range(TRANSMITTERS)]
    return common, receiver, transmitter


def smooth_step(difference, shift):
    if difference < 0:
        return difference >> shift
    return (difference + (1 << shift) - 1) >> shift


def smooth(state, measurement, shift):
    return state + smooth_step(measurement - state, shift)


def setting(base_delay, common, receiver):
    """Interpolator setting v in 1/32 sample, with its offset and phase."""
    value = (32 * base_delay - common - receiver + 16) >> 5
    value = max(SETTING_MIN, min(SETTING_MAX, value))
    return value, value >> 5, value & 31


# Sample path

# ip_load at the partition pins in cycle c reaches output c + 11 at the top
LOAD_TO_OUTPUT = 11


@dataclass
class Load:
    """Setting as seen at the eq pins.

    The new phase and the first offset step both apply from output cycle, so
    a move of several samples is interpolated at the new phase from its first
    step on.
    """
    cycle: int
    offset: int
    phase: int

    @classmethod
    def from_pins(cls, load_cycle, offset, phase):
        """Setting loaded by ip_load at the partition pins in load_cycle."""
        return cls(load_cycle + LOAD_TO_OUTPUT, offset, phase)


def interpolate(x_i, x_q, j, phase):
    """Output of the interpolator at index j, with samples before cycle 0 read as 0."""
    coeffs = TABLE[phase]
    taps = (j + 1, j, j - 1, j - 2)
    total_i = 512
    total_q = 512
    for coeff, index in zip(coeffs, taps):
        if 0 <= index < len(x_i):
            total_i += coeff * x_i[index]
            total_q += coeff * x_q[index]
    return sat12(total_i >> 10), sat12(total_q >> 10)


def tap_valid(valid, j, phase, first_written):
    taps = (j,) if phase == 0 else (j + 1, j, j - 1, j - 2)
    for index in taps:
        if index < first_written or index < 0 or index >= len(valid) or not valid[index]:
            return False
    return True


def sample_path(x_i, x_q, valid, loads=(), cycles=None, first_written=0):
    """Outputs (j, phase, eq_valid, eq_i, eq_q) of one stream for every cycle.

    Samples at the pins before cycle first_written were not written since the
    reset, so a tap that reads one of them is invalid.
    """
    if cycles is None:
        cycles = len(x_i)
    events = sorted((load.cycle, n, max(OFFSET_MIN, min(OFFSET_MAX, load.offset)), load.phase)
                    for n, load in enumerate(loads))
    offset = RESET_OFFSET
    target = RESET_OFFSET
    phase = 0
    out = []
    for n in range(cycles):

        # apply loads due at this output
        while events and events[0][0] <= n:
            _, _, target, phase = events.pop(0)

        # step the offset in use
        if offset < target:
            offset += 1
        elif offset > target:
            offset -= 1

        j = n - offset - SAMPLE_LATENCY
        y_i, y_q = interpolate(x_i, x_q, j, phase)
        out.append((j, phase, tap_valid(valid, j, phase, first_written), y_i, y_q))
    return out


# Unit

@dataclass
class Block:
    number: int
    start: int
    last: int
    pilot_set: int
    length: int
    bank: int


@dataclass
class Solve:
    number: int
    block: Block
    acc: list
    tau: list
    flags: int
    common: int
    receiver: list
    transmitter: list
    smoothed: list
    settings: list
    updated: bool
    registers: list = field(default_factory=list)
    held: int = 0


class Unit:
    """Registers, correlation memory and solves of the top level."""

    def __init__(self, lags, release=RELEASE):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.lags = lags
        self.release = release
        self.pilot = [0] * 256
        self.write(CONTROL, CONTROL_RESET)
        self.restart = 0
        self.length_field = PILOT_LENGTH_RESET
        self.base_delay = BASE_DELAY_RESET
        self.interp = [INTERP_RESET] * STREAMS
        self.regs = {}
        self.corr = {}
        self.state = None
        self.update_hold = 0
        self.solves = 0
        self.missed = 0
        self.blocks = 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if PILOT_BASE <= address < PILOT_BASE + 256:
            self.pilot[address - PILOT_BASE] = data & 0xFFFF
        elif address == CONTROL:
            self.run = data & 1
            self.pilot_set = (data >> 1) & 3
            self.shift = min((data >> 3) & 7, SHIFT_MAX)
            self.update = (data >> 6) & 1
            if (data >> 7) & 1:
                self.restart = 1
            self.hold = 0 if self.release == "1.0" else (data >> 8) & 0xF
        elif address == PILOT_LENGTH:
            self.length_field = data & 0xFF
        elif address == BASE_DELAY:
            self.base_delay = data & 0x7FFF
        elif INTERP_BASE <= address < INTERP_BASE + STREAMS:
            self.interp[address - INTERP_BASE] = data & 0x7FFF

    def read(self, address):
        if PILOT_BASE <= address < PILOT_BASE + 256:
            return self.pilot[address - PILOT_BASE]
        if address == CONTROL:
            return (self.run | self.pilot_set << 1 | self.shift << 3
                    | self.update << 6 | self.restart << 7 | self.hold << 8)
        if address == PILOT_LENGTH:
            return self.length_field
        if address == BASE_DELAY:
            return self.base_delay
        if address == STATUS:
            bank = (self.blocks - 1) & 1 if self.blocks else 0
            return ((1 if self.solves else 0) << 1 | bank << 2
                    | (self.solves & 0xFF) << 8 | min(self.missed, 255) << 16)
        if INTERP_BASE <= address < INTERP_BASE + STREAMS:
            return self.interp[address - INTERP_BASE]
        if address >= CORR_BASE:
            entry = self.corr.get((address - CORR_BASE) >> 1)
            if entry is None:
                return None
            even, odd = corr_registers(entry)
            return odd if address & 1 else even
        return self.regs.get(address, 0)

    def reset_core(self):
        """rst_n: every clk register returns to its reset value, the SRAMs keep their words."""
        pilot = self.pilot
        corr = self.corr
        self.__init__(self.lags, self.release)
        self.pilot = pilot
        self.corr = corr

    def reset_port(self):
        """reg_rst_n: only the reg_clk half of the port, so no register changes.

        The hold that a solve took in 1.2 is a clk register too, and stays.
        """

    def solve(self, block, samples_i, samples_q, valid, during=()):
        """Solve one block, with the writes and port resets that land during it.

        Each event of during is (offset, address, data), or (offset,
        PORT_RESET, None) for reg_rst_n, in cycles from the solve's first
        cycle. The update lies at offset UPDATE_DELAY.
        """
        during = sorted(during, key=lambda event: event[0])
        if during and during[0][0] < 0:
            raise ValueError(f"write at offset {during[0][0]} lies before the solve")

        # take restart, shift, update and base delay, and hold from 1.2 on
        restart = self.state is None or self.restart
        taken_restart = self.restart
        shift = self.shift
        update = self.update
        base_delay = self.base_delay
        if self.release == "1.2":
            self.update_hold = self.hold

        chips = pilot_chips(self.pilot, block.pilot_set, block.length)
        acc = correlate(samples_i, samples_q, valid, block.start, chips, self.lags)

        # write the drain into the bank of this block
        for r, t, lag, word in ring_words(acc, self.lags):
            address, entry = corr_entry(block.bank, r, t, lag, word)
            self.corr[address] = entry

        # fit and split
        tau, flags = path_delays(acc)
        common, receiver, transmitter = split(tau)
        measured = [common] + receiver + transmitter

        # smooth, or load after reset and restart
        if restart:
            self.state = list(measured)
        else:
            self.state = [smooth(s, x, shift) for s, x in zip(self.state, measured)]

        # The taken restart clears the request one cycle late, so a restart
        # written in the first cycle of a solve that takes one is lost.
        self.perform([event for event in during if event[0] == 0])
        if taken_restart:
            self.restart = 0
        self.perform([event for event in during if 0 < event[0] < UPDATE_DELAY])

        # form and send the settings to the streams not held
        settings = [setting(base_delay, self.state[0], self.state[1 + r]) for r in range(STREAMS)]
        held = self.update_hold if self.release == "1.2" else self.hold
        if update:
            for r, (_, offset, phase) in enumerate(settings):
                if not (held >> r) & 1:
                    self.interp[r] = (phase << 10) | offset

        # The update wins over an INTERP write of its own cycle to a stream
        # that it loads. In 1.1 it also reads hold before a CONTROL write of
        # that cycle.
        for event in during:
            stream = event[1] - INTERP_BASE if event[1] != PORT_RESET else -1
            lost = 0 <= stream < STREAMS and update and not (held >> stream) & 1
            if event[0] == UPDATE_DELAY and not lost:
                self.perform([event])
        self.perform([event for event in during if event[0] > UPDATE_DELAY])

        # publish the results
        self.solves += 1
        for r in range(STREAMS):
            for t in range(TRANSMITTERS):
                self.regs[DELAY_BASE + 4 * r + t] = word32(tau[r][t])
        self.regs[EDGE_FLAGS] = flags
        self.regs[COMMON] = word32(common)
        self.regs[COMMON_SMOOTH] = word32(self.state[0])
        for n in range(4):
            self.regs[RX_DELAY_BASE + n] = word32(receiver[n])
            self.regs[TX_DELAY_BASE + n] = word32(transmitter[n])
            self.regs[RX_SMOOTH_BASE + n] = word32(self.state[1 + n])
            self.regs[TX_SMOOTH_BASE + n] = word32(self.state[5 + n])

        return Solve(self.solves, block, acc, tau, flags, common, receiver, transmitter,
                     list(self.state), settings, bool(update), held=held if update else 0)

    def perform(self, events):
        """Apply writes and port resets in the order given."""
        for _, address, data in events:
            if address == PORT_RESET:
                self.reset_port()
            else:
                self.write(address, data)

    def expected_registers(self, bank):
        """Address and value of every register checked after a solve."""
        addresses = [CONTROL, STATUS, EDGE_FLAGS]
        addresses += range(DELAY_BASE, DELAY_BASE + 16)
        addresses += range(COMMON, TX_DELAY_BASE + 4)
        addresses += range(COMMON_SMOOTH, TX_SMOOTH_BASE + 4)
        addresses += range(INTERP_BASE, INTERP_BASE + 4)
        for r in range(STREAMS):
            for t in range(TRANSMITTERS):
                for lag in range(self.lags):
                    entry = corr_address(bank, r, t, lag)
                    addresses += [CORR_BASE + 2 * entry, CORR_BASE + 2 * entry + 1]
        return [(address, self.read(address)) for address in addresses]

    def run_stimulus(self, strobe, samples_i, samples_q, valid, writes):
        """Blocks and solves of a stimulus from cycle 0 after reset.

        Writes are (cycle, address, data). A write or a strobe edge that could
        land inside a solve, where the outcome depends on the solve's length,
        raises ValueError.
        """
        cycles = len(strobe)
        writes = sorted(writes, key=lambda w: w[0])
        solves = []
        next_write = 0
        pending = None

        def finish():
            result = self.solve(pending, samples_i, samples_q, valid)
            result.registers = self.expected_registers(pending.bank)
            solves.append(result)

        def check_write(write_cycle):
            if pending is not None and pending.start <= write_cycle <= pending.last + SOLVE_CYCLES:
                raise ValueError(f"write in cycle {write_cycle} may meet a block or solve")

        for cycle in range(cycles):
            if not (strobe[cycle] and (cycle == 0 or not strobe[cycle - 1])):
                continue

            # count strobes inside a block
            if cycle < STROBE_HOLDOFF or (pending is not None and cycle <= pending.last):
                self.missed += 1
                continue
            if pending is not None and cycle <= pending.last + SOLVE_CYCLES:
                raise ValueError(f"strobe in cycle {cycle} may meet the solve of the block before")

            # end the block before
            if pending is not None:
                finish()

            # apply writes due before this strobe
            while next_write < len(writes) and writes[next_write][0] < cycle:
                check_write(writes[next_write][0])
                self.write(writes[next_write][1], writes[next_write][2])
                next_write += 1
            pending = None

            if not self.run:
                self.missed += 1
                continue

            # start the block
            length = self.length_field + 1
            last = cycle + length - 1 + self.lags - 1
            if last >= cycles:
                raise ValueError(f"block at cycle {cycle} runs past the stimulus")
            pending = Block(self.blocks + 1, cycle, last, self.pilot_set, length, self.blocks & 1)
            self.blocks += 1

        if pending is not None:
            finish()
        for write_cycle, _, _ in writes[next_write:]:
            check_write(write_cycle)
        return solves
