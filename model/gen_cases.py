#!/usr/bin/env python3
"""Marmoset-TDU test case generator"""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

import tdu_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "smooth", "hold")
SUFFIXES = ("stim", "regs", "expect")

PILOT_SEED = 1
WORKLOAD_SEED = 2
SMOOTH_SEED = 3
HOLD_SEED = 4

PULSE_HALF_WIDTH = 6
PULSE_BANDWIDTH = 0.85
GUARD = 16
DATA_LIMIT = 1000
PILOT_AMPLITUDE = 280
SEARCH_SHIFTS = 12
SEARCH_TRIES = 24


# Pilot sequences

def sidelobe(first, second, length, shifts, same):
    """Largest aperiodic correlation of two chip sequences over small shifts."""
    worst = 0
    for shift in range(-shifts, shifts + 1):
        if same and shift == 0:
            continue
        total = 0
        for n in range(max(0, -shift), min(length, length - shift)):
            total += first[n] * second[n + shift]
        worst = max(worst, abs(total))
    return worst


def choose_set(rng, length):
    """Four +-1 sequences of 256 chips, picked for low sidelobes over the first length chips."""
    chosen = []
    for _ in range(model.TRANSMITTERS):
        best = None
        for _ in range(SEARCH_TRIES):
            candidate = [rng.choice((1, -1)) for _ in range(256)]
            score = sidelobe(candidate, candidate, length, SEARCH_SHIFTS, True)
            for other in chosen:
                score = max(score, sidelobe(candidate, other, length, SEARCH_SHIFTS, False))
            if best is None or score < best[0]:
                best = (score, candidate)
        chosen.append(best[1])
    return chosen


def pilot_memory():
    """Pilot words: set 0 picked for 256 chips, set 1 for 64, sets 2 and 3 random."""
    rng = random.Random(PILOT_SEED)
    sets = [choose_set(rng, 256), choose_set(rng, 64)]
    sets += [[[rng.choice((1, -1)) for _ in range(256)] for _ in range(4)] for _ in range(2)]
    words = []
    for n in range(256):
        word = 0
        for s, chips in enumerate(sets):
            for t in range(model.TRANSMITTERS):
                if chips[t][n] < 0:
                    word |= 1 << (4 * s + t)
        words.append(word)
    return words


# Received signal

def pulse(time):
    """Band-limited pulse, a Hann-windowed sinc."""
    if abs(time) >= PULSE_HALF_WIDTH:
        return 0.0
    argument = math.pi * PULSE_BANDWIDTH * time
    core = PULSE_BANDWIDTH if argument == 0 else PULSE_BANDWIDTH * math.sin(argument) / argument
    return core * 0.5 * (1 + math.cos(math.pi * time / PULSE_HALF_WIDTH))


def quantize(value):
    return max(model.SAMPLE_MIN, min(model.SAMPLE_MAX, int(math.floor(value + 0.5))))


class Stimulus:
    def __init__(self, cycles, rng=None):
        def data():
            if rng is None:
                return [0] * cycles
            return [rng.randint(-DATA_LIMIT, DATA_LIMIT) for _ in range(cycles)]

        self.cycles = cycles
        self.strobe = [0] * cycles
        self.valid = [[1] * cycles for _ in range(model.STREAMS)]
        self.samples_i = [data() for _ in range(model.STREAMS)]
        self.samples_q = [data() for _ in range(model.STREAMS)]

    def add_pilot(self, start, chips, length, lags, delays, phases):
        """Replace the samples around a block by the sum of the delayed pilots."""
        first = start - GUARD
        end = start + length + lags + GUARD
        for r in range(model.STREAMS):
            for cycle in range(first, end):
                m = cycle - start
                total_i = 0.0
                total_q = 0.0
                for t in range(model.TRANSMITTERS):
                    delay = delays[r][t]
                    low = max(0, math.ceil(m - delay - PULSE_HALF_WIDTH))
                    high = min(length - 1, math.floor(m - delay + PULSE_HALF_WIDTH))
                    value = 0.0
                    for n in range(low, high + 1):
                        value += chips[t][n] * pulse(m - n - delay)
                    total_i += PILOT_AMPLITUDE * value * math.cos(phases[r][t])
                    total_q += PILOT_AMPLITUDE * value * math.sin(phases[r][t])
                i = quantize(total_i)
                q = quantize(total_q)
                if max(abs(i), abs(q)) > 2000:
                    raise ValueError(f"pilot sample {i}, {q} in cycle {cycle} is close to full scale")
                self.samples_i[r][cycle] = i
                self.samples_q[r][cycle] = q

    def pulse_strobe(self, cycle, width):
        for n in range(cycle, cycle + width):
            self.strobe[n] = 1

    def words(self):
        lines = []
        for cycle in range(self.cycles):
            word = self.strobe[cycle] << 100
            for k in range(model.STREAMS):
                word |= self.valid[k][cycle] << (96 + k)
                word |= (self.samples_q[k][cycle] & 0xFFF) << (48 + 12 * k)
                word |= (self.samples_i[k][cycle] & 0xFFF) << (12 * k)
            lines.append(f"{word:026X}")
        return lines

    def solves(self, unit, writes):
        return unit.run_stimulus(self.strobe, self.samples_i, self.samples_q, self.valid, writes)


def separable(common, receiver, transmitter):
    return [[common + receiver[r] + transmitter[t] for t in range(4)] for r in range(4)]


def random_phases(rng):
    return [[rng.uniform(-math.pi, math.pi) for _ in range(4)] for _ in range(4)]


# Case files

def regs_lines(writes):
    lines = [f"{cycle:06X}{address:03X}{data & 0xFFFFFFFF:08X}" for cycle, address, data in writes]
    return lines + ["F" * 17]


def expect_lines(solves):
    lines = []
    for result in solves:
        for address, data in result.registers:
            lines.append(f"{result.number & 0xFF:02X}{address:03X}{data:08X}")
    return lines + ["F" * 13]


def preload(words):
    return [(0, model.PILOT_BASE + n, word) for n, word in enumerate(words)]


def solve_case(name, stimulus, writes, lags, blocks):
    """Run the model over a case and reject it unless every block was solved cleanly."""
    solves = stimulus.solves(model.Unit(lags), writes)
    if len(solves) != blocks:
        raise ValueError(f"{name}: {len(solves)} solves for {blocks} blocks")
    check_solves(name, solves)
    return solves


def check_solves(name, solves):
    """Reject a case whose peaks reach the first or last lag."""
    for result in solves:
        if result.flags:
            raise ValueError(f"{name}: solve {result.number} has edge flags {result.flags:04X}")


def last_sample(start, length, lags):
    return start + length - 1 + lags - 1


# Workload

WORKLOAD_INTERVAL = 1024
WORKLOAD_BLOCKS = 6
WORKLOAD_FIRST = 100


def workload(pilot_words, lags):
    rng = random.Random(WORKLOAD_SEED)
    length = 256
    scale = (lags - 3) / 3
    cycles = WORKLOAD_FIRST + (WORKLOAD_BLOCKS + 1) * WORKLOAD_INTERVAL
    stimulus = Stimulus(cycles, rng)
    chips = model.pilot_chips(pilot_words, 0, length)
    phases = random_phases(rng)

    # draw the delay parts and their drift
    centre = (lags - 1) / 2
    receiver = [rng.uniform(-0.45, 0.45) * scale for _ in range(4)]
    transmitter = [rng.uniform(-0.35, 0.35) * scale for _ in range(4)]
    drift = [rng.uniform(-0.04, 0.04) * scale for _ in range(9)]

    truth = []
    for block in range(WORKLOAD_BLOCKS):
        start = WORKLOAD_FIRST + WORKLOAD_INTERVAL * block
        common = centre - 0.1 * scale + drift[0] * block
        rx = [receiver[r] + drift[1 + r] * block for r in range(4)]
        tx = [transmitter[t] + drift[5 + t] * block for t in range(4)]
        delays = separable(common, rx, tx)
        truth.append(delays)
        stimulus.add_pilot(start, chips, length, lags, delays, phases)
        stimulus.pulse_strobe(start, 1)

    writes = preload(pilot_words)
    solves = solve_case("workload", stimulus, writes, lags, WORKLOAD_BLOCKS)
    for result, delays in zip(solves, truth):
        error = max(abs(result.tau[r][t] - 32 * delays[r][t]) for r in range(4) for t in range(4))
        fitted = sum(1 for r in range(4) for t in range(4) if result.tau[r][t] % 32)
        print(f"  workload solve {result.number}: {fitted} of 16 fits off the lag grid, "
              f"largest error {error:.2f}/32 sample, settings {[s[1:] for s in result.settings]}")
    return stimulus, writes, solves


# Smoothing

SMOOTH_INTERVAL = 1000
SMOOTH_FIRST = 100
SMOOTH_LENGTH = 64
SMOOTH_SET = 1
SMOOTH_STROBE_WIDTH = 8
SMOOTH_STEP = 0.005
SMOOTH_STEP_PATHS = ((0, 0), (3, 1))
SMOOTH_CYCLES_LIMIT = 40000
SETTLE_LIMIT = 64
SMOOTH_LARGE_STEP = 0.8
INVALID_OFFSETS = (10, 40)
CLIP_OFFSET = 20


def control(shift, update=1, restart=0):
    return 1 | SMOOTH_SET << 1 | shift << 3 | update << 6 | restart << 7


def smooth_levels(lags):
    """True delay matrices of the levels A, B and C."""
    scale = (lags - 3) / 3
    centre = (lags - 1) / 2
    receiver = [0.30 * scale, -0.05 * scale, -0.40 * scale, 0.15 * scale]
    transmitter = [-0.20 * scale, 0.25 * scale, 0.10 * scale, -0.15 * scale]
    level_a = separable(centre - 0.2 * scale, receiver, transmitter)
    level_b = [row[:] for row in level_a]
    for r, t in SMOOTH_STEP_PATHS:
        level_b[r][t] += SMOOTH_STEP
    level_c = [[value + SMOOTH_LARGE_STEP * scale for value in row] for row in level_a]
    return {"A": level_a, "B": level_b, "C": level_c}


class Schedule:
    """Blocks of a case: level, strobe and the writes before each block."""

    def __init__(self, lags):
        self.lags = lags
        self.blocks = []

    def add(self, level, writes=(), extra_strobe=False):
        self.blocks.append((level, list(writes), extra_strobe))

    def start(self, block):
        return SMOOTH_FIRST + SMOOTH_INTERVAL * block

    def write_cycle(self, block):
        """First cycle after the solve of the block before."""
        if block == 0:
            return 0
        return last_sample(self.start(block - 1), SMOOTH_LENGTH, self.lags) + model.SOLVE_CYCLES + 8


def measure(levels, chips, phases, lags, pilot_words):
    """Measured nine values of each level, from one block alone."""
    measured = {}
    for name, delays in levels.items():
        stimulus = Stimulus(SMOOTH_FIRST + SMOOTH_INTERVAL, random.Random(0))
        stimulus.add_pilot(SMOOTH_FIRST, chips, SMOOTH_LENGTH, lags, delays, phases)
        damage(stimulus, SMOOTH_FIRST, random.Random(0))
        stimulus.pulse_strobe(SMOOTH_FIRST, 1)
        writes = preload(pilot_words) + [(0, model.CONTROL, control(0)),
                                         (0, model.PILOT_LENGTH, SMOOTH_LENGTH - 1)]
        result = stimulus.solves(model.Unit(lags), writes)[0]
        measured[name] = [result.common] + result.receiver + result.transmitter
    return measured


def damage(stimulus, start, rng):
    """Mark samples invalid on stream 3 and put one full-scale sample on stream 1."""
    for offset in INVALID_OFFSETS:
        stimulus.valid[3][start + offset] = 0
        stimulus.samples_i[3][start + offset] = rng.randint(-2048, 2047)
        stimulus.samples_q[3][start + offset] = rng.randint(-2048, 2047)
    stimulus.samples_i[1][start + CLIP_OFFSET] = -2048


def settle_count(state, target, shift):
    """Solves until the smoothed values equal the measurement."""
    for count in range(SETTLE_LIMIT + 1):
        if state == target:
            return count
        state = [model.smooth(s, x, shift) for s, x in zip(state, target)]
    raise ValueError(f"smooth: shift {shift} does not settle in {SETTLE_LIMIT} solves")


def smooth_case(pilot_words, lags):
    rng = random.Random(SMOOTH_SEED)
    chips = model.pilot_chips(pilot_words, SMOOTH_SET, SMOOTH_LENGTH)
    phases = random_phases(rng)
    levels = smooth_levels(lags)
    measured = measure(levels, chips, phases, lags, pilot_words)
    for name in "ABC":
        print(f"  smooth level {name}: measured {measured[name]}")

    # plan one group per shift, alternating between A and B
    schedule = Schedule(lags)
    schedule.add("A", [(model.CONTROL, control(0)), (model.PILOT_LENGTH, SMOOTH_LENGTH - 1)])
    groups = []
    state = measured["A"]
    for shift in range(model.SHIFT_MAX + 1):
        level = "B" if shift % 2 == 0 else "A"
        count = settle_count(state, measured[level], shift)
        field = 7 if shift == model.SHIFT_MAX else shift
        groups.append((shift, len(schedule.blocks), count, state))
        for n in range(count):
            schedule.add(level, [(model.CONTROL, control(field))] if n == 0 and shift else [])
        state = measured[level]
    print(f"  smooth groups (shift, blocks): {[(g[0], g[2]) for g in groups]}")

    # add the special blocks
    # The base delay block keeps the last level, so that only the setting moves.
    schedule.add(level, [(model.BASE_DELAY, 0x3E10)], extra_strobe=True)
    schedule.add("B", [(model.CONTROL, control(5, update=0)),
                       (model.INTERP_BASE + 2, 7 << 10 | 300)])
    schedule.add("C", [(model.CONTROL, control(5, restart=1))])
    schedule.add("A", [(model.BASE_DELAY, 0x0020)])
    schedule.add("A", [(model.BASE_DELAY, 0x4000)])

    # build the stimulus
    cycles = schedule.start(len(schedule.blocks)) + SMOOTH_INTERVAL
    if cycles > SMOOTH_CYCLES_LIMIT:
        raise ValueError(f"smooth: {cycles} cycles, retune SMOOTH_STEP for LAGS = {lags}")
    stimulus = Stimulus(cycles, rng)
    writes = preload(pilot_words)
    for block, (level, block_writes, extra_strobe) in enumerate(schedule.blocks):
        start = schedule.start(block)
        stimulus.add_pilot(start, chips, SMOOTH_LENGTH, lags, levels[level], phases)
        damage(stimulus, start, rng)
        stimulus.pulse_strobe(start, SMOOTH_STROBE_WIDTH)
        if extra_strobe:
            stimulus.pulse_strobe(start + 30, 2)

        cycle = schedule.write_cycle(block)
        writes += [(cycle, address, data) for address, data in block_writes]

    solves = solve_case("smooth", stimulus, writes, lags, len(schedule.blocks))
    check_settling(solves, groups)
    check_specials(solves, len(schedule.blocks))
    return stimulus, writes, solves


def check_settling(solves, groups):
    """Every group must end exactly on its measurement, approached from both sides."""
    for shift, first, count, before in groups:
        group = solves[first:first + count]
        target = [group[-1].common] + group[-1].receiver + group[-1].transmitter
        if group[-1].smoothed != target:
            raise ValueError(f"smooth: shift {shift} ends at {group[-1].smoothed}, not {target}")
        rising = [n for n in range(9) if before[n] < target[n]]
        falling = [n for n in range(9) if before[n] > target[n]]
        if not rising or not falling:
            raise ValueError(f"smooth: shift {shift} does not approach from both sides")
        for n in rising + falling:
            path = [before[n]] + [result.smoothed[n] for result in group]
            ordered = path == sorted(path) if n in rising else path == sorted(path, reverse=True)
            if not ordered:
                raise ValueError(f"smooth: shift {shift} value {n} passes its target: {path}")
        slow = [n for n in range(9) if group[0].smoothed[n] != target[n]]
        if shift > 0 and not slow:
            raise ValueError(f"smooth: shift {shift} settles in one solve")
        print(f"  smooth shift {shift}: {count} solves, {len(rising)} values from below, "
              f"{len(falling)} from above, settled exactly")


def check_specials(solves, blocks):
    clamp = solves[blocks - 2]
    if [s[1:] for s in clamp.settings] != [(1, 0)] * 4:
        raise ValueError(f"smooth: clamp block gives {clamp.settings}")
    restart = solves[blocks - 3]
    if restart.smoothed != [restart.common] + restart.receiver + restart.transmitter:
        raise ValueError("smooth: restart does not load the measurement")
    held = dict(solves[blocks - 4].registers)
    if held[model.INTERP_BASE + 2] != 7 << 10 | 300:
        raise ValueError("smooth: update off does not keep the written INTERP value")


# Held streams

HOLD_SHIFT = 1
HOLD_COMMON = (-0.35, 0.35, -0.3, 0.3, -0.35, 0.35, -0.3, 0.3, -0.35)
HOLD_WORD = 9 << 10 | 480


def hold_control(hold, restart=0):
    return control(HOLD_SHIFT, restart=restart) | hold << 8


def hold_case(pilot_words, lags):
    rng = random.Random(HOLD_SEED)
    chips = model.pilot_chips(pilot_words, SMOOTH_SET, SMOOTH_LENGTH)
    phases = random_phases(rng)
    scale = (lags - 3) / 3
    centre = (lags - 1) / 2
    receiver = [rng.uniform(-0.3, 0.3) * scale for _ in range(4)]
    transmitter = [rng.uniform(-0.2, 0.2) * scale for _ in range(4)]
    drift = [rng.uniform(-0.03, 0.03) * scale for _ in range(4)]

    # hold stream 2, write it while held, then move the hold around and release it
    schedule = Schedule(lags)
    schedule.add(0, [(model.CONTROL, hold_control(0)), (model.PILOT_LENGTH, SMOOTH_LENGTH - 1)])
    schedule.add(1, [(model.CONTROL, hold_control(0b0100))])
    schedule.add(2)
    schedule.add(3, [(model.INTERP_BASE + 2, HOLD_WORD)])
    schedule.add(4, [(model.CONTROL, hold_control(0b1001))])
    schedule.add(5, [(model.CONTROL, hold_control(0b1001, restart=1))])
    schedule.add(6, [(model.CONTROL, hold_control(0b1111))])
    schedule.add(7, [(model.CONTROL, hold_control(0))])
    schedule.add(8)

    # build the stimulus
    cycles = schedule.start(len(schedule.blocks)) + SMOOTH_INTERVAL
    stimulus = Stimulus(cycles, rng)
    writes = preload(pilot_words)
    for block, (level, block_writes, _) in enumerate(schedule.blocks):
        common = centre + HOLD_COMMON[level] * scale
        rx = [receiver[r] + drift[r] * block for r in range(4)]
        start = schedule.start(block)
        stimulus.add_pilot(start, chips, SMOOTH_LENGTH, lags, separable(common, rx, transmitter), phases)
        stimulus.pulse_strobe(start, 1)
        cycle = schedule.write_cycle(block)
        writes += [(cycle, address, data) for address, data in block_writes]

    solves = solve_case("hold", stimulus, writes, lags, len(schedule.blocks))
    check_holds(solves, writes)
    return stimulus, writes, solves


def check_holds(solves, writes):
    """A held stream must keep its setting while its solved one moves, and every other stream must move."""
    words = [model.INTERP_RESET] * 4
    since = 0
    for result in solves:
        registers = dict(result.registers)
        for cycle, address, data in writes:
            if model.INTERP_BASE <= address < model.INTERP_BASE + 4 and since < cycle < result.block.start:
                words[address - model.INTERP_BASE] = data
        since = result.block.start
        for r in range(4):
            solved = result.settings[r][2] << 10 | result.settings[r][1]
            interp = registers[model.INTERP_BASE + r]
            if (result.held >> r) & 1:
                if interp != words[r] or solved == words[r]:
                    raise ValueError(f"hold: solve {result.number} does not show the hold of stream {r}")
            elif interp != solved or (result.number > 1 and solved == words[r]):
                raise ValueError(f"hold: solve {result.number} does not move stream {r}")
            words[r] = interp
        print(f"  hold solve {result.number}: hold {result.held:04b}, INTERP "
              f"{' '.join(f'{word:04X}' for word in words)}")


# Output

def write_case(folder, name, stimulus, writes, solves):
    files = {
        "stim": stimulus.words(),
        "regs": regs_lines(writes),
        "expect": expect_lines(solves),
    }
    for suffix, lines in files.items():
        path = folder / f"{name}_{suffix}.hex"
        path.write_text("\n".join(lines) + "\n")
        print(f"  wrote {path.name}: {len(lines)} lines, {path.stat().st_size} bytes")


def generate(folder):
    lags = model.read_lags()
    print(f"LAGS = {lags}")
    pilot_words = pilot_memory()
    folder.mkdir(parents=True, exist_ok=True)

    print("case workload")
    write_case(folder, "workload", *workload(pilot_words, lags))
    print("case smooth")
    write_case(folder, "smooth", *smooth_case(pilot_words, lags))
    print("case hold")
    write_case(folder, "hold", *hold_case(pilot_words, lags))


def signed12(value):
    return value - 4096 if value & 0x800 else value


def replay(folder, name, lags, release=model.RELEASE):
    """Expected lines of a case as decoded from its stimulus and register files."""
    words = [int(line, 16) for line in (folder / f"{name}_stim.hex").read_text().split()]
    stimulus = Stimulus(len(words))
    for cycle, word in enumerate(words):
        stimulus.strobe[cycle] = (word >> 100) & 1
        for k in range(model.STREAMS):
            stimulus.valid[k][cycle] = (word >> (96 + k)) & 1
            stimulus.samples_q[k][cycle] = signed12(word >> (48 + 12 * k) & 0xFFF)
            stimulus.samples_i[k][cycle] = signed12(word >> (12 * k) & 0xFFF)
    writes = []
    for line in (folder / f"{name}_regs.hex").read_text().split():
        if line == "F" * 17:
            break
        value = int(line, 16)
        writes.append((value >> 44, (value >> 32) & 0x3FF, value & 0xFFFFFFFF))
    return expect_lines(stimulus.solves(model.Unit(lags, release), writes))


def check(folder):
    failed = []

    # replay the committed files through the model
    lags = model.read_lags()
    for name in CASE_NAMES:
        try:
            lines = replay(folder, name, lags)
        except (OSError, ValueError) as error:
            failed.append(f"{name} does not replay: {error}")
            continue
        expected = (folder / f"{name}_expect.hex").read_text().split()
        if lines != expected:
            failed.append(f"{name}_expect.hex does not follow from {name}_stim.hex and {name}_regs.hex")
        else:
            print(f"  replayed {name}: {len(lines)} expected lines agree")

    # Release 1.2 takes hold in the solve's first cycle. The case's writes
    # all land while the unit is idle, so its expectations must not change.
    try:
        lines = replay(folder, "hold", lags, "1.2")
        if lines != (folder / "hold_expect.hex").read_text().split():
            failed.append("hold_expect.hex does not follow in release 1.2")
        else:
            print(f"  replayed hold in release 1.2: {len(lines)} expected lines agree")
    except (OSError, ValueError) as error:
        failed.append(f"hold does not replay in release 1.2: {error}")

    # regenerate and compare byte by byte
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        for name in CASE_NAMES:
            for suffix in SUFFIXES:
                file_name = f"{name}_{suffix}.hex"
                committed = folder / file_name
                if not committed.exists():
                    failed.append(f"{file_name} missing")
                elif not filecmp.cmp(committed, fresh / file_name, shallow=False):
                    failed.append(f"{file_name} differs")
        extra = sorted(p.name for p in folder.glob("*.hex")
                       if p.name not in {f"{n}_{s}.hex" for n in CASE_NAMES for s in SUFFIXES})
        failed += [f"{name} is not generated" for name in extra]
    for line in failed:
        print(f"FAIL {folder}: {line}")
    if failed:
        return 1
    print(f"PASS {folder}: every case file matches the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases, or check them.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder")
    args = parser.parse_args()
    if args.check:
        return check(args.cases)
    generate(args.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
