#!/usr/bin/env python3
"""Reference model self-tests"""

import random
import unittest
from fractions import Fraction

import tdu_model as model
from coefficients import TABLE

LAGS = model.read_lags()


def empty_stimulus(cycles):
    samples_i = [[0] * cycles for _ in range(model.STREAMS)]
    samples_q = [[0] * cycles for _ in range(model.STREAMS)]
    valid = [[1] * cycles for _ in range(model.STREAMS)]
    return samples_i, samples_q, valid


def random_chips(rng, length):
    return [[rng.choice((1, -1)) for _ in range(length)] for _ in range(model.TRANSMITTERS)]


def chip_words(chips, pilot_set=0):
    words = [0] * 256
    for t, sequence in enumerate(chips):
        for n, chip in enumerate(sequence):
            if chip < 0:
                words[n] |= 1 << (4 * pilot_set + t)
    return words


class Correlator(unittest.TestCase):

    def test_pilot_peaks_at_its_lag(self):
        rng = random.Random(10)
        length = 128
        chips = random_chips(rng, length)
        start = 20
        for lag in range(LAGS):
            for t in range(model.TRANSMITTERS):
                samples_i, samples_q, valid = empty_stimulus(start + length + LAGS + 4)

                # inject one pilot into every stream
                for k in range(model.STREAMS):
                    for n in range(length):
                        samples_i[k][start + n + lag] = 500 * chips[t][n]
                        samples_q[k][start + n + lag] = -300 * chips[t][n]
                acc = model.correlate(samples_i, samples_q, valid, start, chips, LAGS)
                for k in range(model.STREAMS):
                    powers = [model.power(i, q) for i, q in acc[k][t]]
                    peak, _, edge = model.peak_fit(powers)
                    self.assertEqual(peak, lag)
                    self.assertEqual(edge, lag in (0, LAGS - 1))
                    self.assertEqual(acc[k][t][lag], (500 * length, -300 * length))

    def test_chips_from_pilot_memory(self):
        rng = random.Random(11)
        for pilot_set in range(4):
            chips = random_chips(rng, 256)
            words = chip_words(chips, pilot_set)
            self.assertEqual(model.pilot_chips(words, pilot_set, 256), chips)
            self.assertEqual(model.pilot_chips(words, pilot_set, 7), [c[:7] for c in chips])

    def test_clip_and_invalid_sample(self):
        samples_i, samples_q, valid = empty_stimulus(8)
        chips = [[-1, 1, 1], [1, 1, 1], [1, -1, 1], [1, 1, -1]]
        samples_i[0][2] = -2048
        samples_q[0][2] = 2047
        samples_i[0][3] = 1500
        valid[0][3] = 0
        samples_i[0][4] = 7
        acc = model.correlate(samples_i, samples_q, valid, 2, chips, 1)
        self.assertEqual(acc[0][0][0], (2047 + 7, -2047))
        self.assertEqual(acc[0][2][0], (-2047 + 7, 2047))

    def test_full_block_fits_twenty_bits(self):
        length = 256
        samples_i, samples_q, valid = empty_stimulus(length + LAGS)
        for k in range(model.STREAMS):
            samples_i[k] = [-2048] * (length + LAGS)
            samples_q[k] = [2047] * (length + LAGS)
        chips = [[-1] * length, [1] * length, [-1] * length, [1] * length]
        acc = model.correlate(samples_i, samples_q, valid, 0, chips, LAGS)
        self.assertEqual(acc[1][0][0], (2047 * 256, -2047 * 256))
        self.assertEqual(acc[1][1][LAGS - 1], (-2047 * 256, 2047 * 256))
        self.assertLess(2047 * 256, 1 << 19)

    def test_wrap(self):
        self.assertEqual(model.wrap(1 << 19, 20), -(1 << 19))
        self.assertEqual(model.wrap(-1, 20), -1)
        self.assertEqual(model.wrap((1 << 19) - 1, 20), (1 << 19) - 1)


class RingAndMemory(unittest.TestCase):

    def test_ring_order(self):
        acc = [[[(r, 100 * t + lag) for lag in range(LAGS)] for t in range(4)] for r in range(4)]
        words = model.ring_words(acc, LAGS)
        self.assertEqual(len(words), 16 * LAGS)
        order = [(r, t, lag) for r in (0, 2, 3, 1) for t in range(4) for lag in range(LAGS)]
        self.assertEqual([w[:3] for w in words], order)
        for r, t, lag, word in words:
            self.assertEqual(word & 0xFFFFF, r)
            self.assertEqual(word >> 20, 100 * t + lag)

    def test_entry_tag_and_words(self):
        word = (0x12345 << 20) | 0xFFFFF
        address, entry = model.corr_entry(1, 3, 2, 5, word)
        self.assertEqual(address, 0xF5)
        self.assertEqual(entry >> 40, 0xF5)
        even, odd = model.corr_registers(entry)
        self.assertEqual(even, 0x345FFFFF)
        self.assertEqual(odd, 0xF512)
        self.assertEqual(model.corr_address(0, 0, 0, 0), 0)
        self.assertEqual(model.corr_address(0, 1, 3, 7), 0x3F)

    def test_banks_alternate(self):
        unit, samples_i, samples_q, valid, strobe = small_run(3)
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, [])
        self.assertEqual([s.block.bank for s in solves], [0, 1, 0])
        status = dict(solves[1].registers)[model.STATUS]
        self.assertEqual(status, 1 << 1 | 1 << 2 | 2 << 8)
        for r in range(4):
            for t in range(4):
                for lag in range(LAGS):
                    entry = unit.corr[model.corr_address(1, r, t, lag)]
                    i, q = solves[1].acc[r][t][lag]
                    self.assertEqual(entry & 0xFFFFF, i & 0xFFFFF)
                    self.assertEqual((entry >> 20) & 0xFFFFF, q & 0xFFFFF)
                    self.assertEqual(entry >> 40, model.corr_address(1, r, t, lag))
        self.assertNotIn(model.corr_address(0, 0, 0, LAGS), unit.corr)


def small_run(blocks, length=16, interval=800, delays=None, release=model.RELEASE):
    """Unit with a pilot at a given lag in each block, 2 unless given."""
    rng = random.Random(12)
    chips = random_chips(rng, length)
    cycles = 10 + interval * blocks + 100
    samples_i, samples_q, valid = empty_stimulus(cycles)
    strobe = [0] * cycles
    for block in range(blocks):
        start = 10 + interval * block
        strobe[start] = 1
        delay = 2 if delays is None else delays[block]
        for k in range(4):
            for n in range(length):
                samples_i[k][start + n + delay] = sum(100 * chips[t][n] for t in range(4))
    unit = model.Unit(LAGS, release)
    unit.pilot = chip_words(chips)
    unit.length_field = length - 1
    return unit, samples_i, samples_q, valid, strobe


class PeakAndFit(unittest.TestCase):

    def test_power_width(self):
        self.assertEqual(model.power(-(1 << 19), -(1 << 19)), 1 << 39)

    def test_symmetric_peak(self):
        self.assertEqual(model.fit_delta(10, 50, 10), 0)

    def test_half_sample(self):
        self.assertEqual(model.fit_delta(0, 4, 4), 16)
        self.assertEqual(model.fit_delta(4, 4, 0), -16)

    def test_rounding_half_away_from_zero(self):
        self.assertEqual(model.fit_delta(0, 33, 2), 1)
        self.assertEqual(model.fit_delta(2, 33, 0), -1)

    def test_flat_power(self):
        self.assertEqual(model.fit_delta(5, 5, 5), 0)

    def test_fit_against_exact_rounding(self):
        rng = random.Random(13)
        for _ in range(2000):
            y1 = rng.randint(1, 1 << 39)
            y0 = rng.randint(0, y1 - 1)
            y2 = rng.randint(0, y1)
            delta = model.fit_delta(y0, y1, y2)
            exact = Fraction(32 * (y2 - y0), 2 * (2 * y1 - y0 - y2))
            rounded = int(abs(exact) + Fraction(1, 2))
            self.assertEqual(delta, rounded if exact >= 0 else -rounded)
            self.assertLessEqual(abs(delta), 16)

    def test_edges_and_first_maximum(self):
        self.assertEqual(model.peak_fit([9, 3, 1] + [0] * (LAGS - 3)), (0, 0, True))
        self.assertEqual(model.peak_fit(([0] * (LAGS - 2)) + [1, 9]), (LAGS - 1, 0, True))
        powers = [1, 8, 8, 2] + [0] * (LAGS - 4)
        self.assertEqual(model.peak_fit(powers), (1, model.fit_delta(1, 8, 8), False))

    def test_delay_matrix_and_flags(self):
        acc = [[[(0, 0)] * LAGS for _ in range(4)] for _ in range(4)]
        acc[2][1] = [(0, 0)] * LAGS
        acc[2][1][0] = (100, 0)
        acc[0][3] = [(0, 0)] * LAGS
        acc[0][3][2] = (100, 100)
        acc[0][3][3] = (50, 50)
        tau, flags = model.path_delays(acc)
        self.assertEqual(flags & (1 << 9), 1 << 9)
        self.assertEqual(flags & (1 << 3), 0)
        self.assertEqual(tau[0][3], 64 + model.fit_delta(0, 20000, 5000))


class SolveAndSmooth(unittest.TestCase):

    def test_parts_sum_to_zero(self):
        rng = random.Random(14)
        for _ in range(500):
            tau = [[rng.randint(-16, 32 * 8 + 16) for _ in range(4)] for _ in range(4)]
            common, receiver, transmitter = model.split(tau)
            self.assertEqual(sum(receiver), 0)
            self.assertEqual(sum(transmitter), 0)
            self.assertEqual(common, 2 * sum(map(sum, tau)))

    def test_separable_delays_return_exactly(self):
        rng = random.Random(15)
        for _ in range(200):
            common = rng.randint(0, 200)
            receiver = [4 * rng.randint(-8, 8) for _ in range(3)]
            receiver.append(-sum(receiver))
            transmitter = [4 * rng.randint(-8, 8) for _ in range(3)]
            transmitter.append(-sum(transmitter))
            tau = [[common + receiver[r] + transmitter[t] for t in range(4)] for r in range(4)]
            c, a, b = model.split(tau)
            self.assertEqual(c, 32 * common)
            self.assertEqual(a, [32 * x for x in receiver])
            self.assertEqual(b, [32 * x for x in transmitter])

    def test_smoothing_reaches_target_from_both_sides(self):
        for shift in range(6):
            for target in (-4000, -7, 0, 100, 2318, 5000):
                for start in (target - 3000, target - 31, target - 1, target + 1, target + 33, target + 2500):
                    state = start
                    path = [state]
                    for _ in range(400):
                        state = model.smooth(state, target, shift)
                        path.append(state)
                        if state == target:
                            break
                    self.assertEqual(state, target, f"shift {shift} from {start} to {target}")
                    ordered = sorted(path, reverse=start > target)
                    self.assertEqual(path, ordered, f"shift {shift} passes {target}")

    def test_smoothing_full_scale_with_the_slowest_shift(self):
        common = 0
        receiver = 0
        settings = []
        for _ in range(200):
            common = model.smooth(common, 3072, 5)
            receiver = model.smooth(receiver, 1024, 5)
            self.assertLessEqual(common, 3072)
            self.assertLessEqual(receiver, 1024)
            settings.append(model.setting(256, common, receiver))
        self.assertEqual((common, receiver), (3072, 1024))
        self.assertEqual(settings[-1], (128, 4, 0))
        self.assertEqual(min(value for value, _, _ in settings), 128)

    def test_smoothing_small_remainder(self):
        self.assertEqual(model.smooth(93, 100, 3), 94)
        self.assertEqual(model.smooth(107, 100, 3), 106)
        self.assertEqual(model.smooth(99, 100, 5), 100)
        self.assertEqual(model.smooth(101, 100, 5), 100)
        self.assertEqual(model.smooth(0, 100, 0), 100)

    def test_setting(self):
        self.assertEqual(model.setting(0x4000, 0, 0), (16384, 512, 0))
        self.assertEqual(model.setting(0x4000, 2318, 290), (16303, 509, 15))
        self.assertEqual(model.setting(512, 17, 0), (511, 15, 31))
        self.assertEqual(model.setting(512, 16, 0), (512, 16, 0))
        self.assertEqual(model.setting(0x0020, 3000, 0), (32, 1, 0))
        self.assertEqual(model.setting(0, 100, 0), (32, 1, 0))
        self.assertEqual(model.setting(0x7FFF, -5000, 0), (32735, 1022, 31))

    def test_control_fields(self):
        unit = model.Unit(LAGS)
        self.assertEqual(unit.read(model.CONTROL), model.CONTROL_RESET)
        unit.write(model.CONTROL, 1 | 7 << 3 | 1 << 6)
        self.assertEqual(unit.shift, 5)
        self.assertEqual(unit.read(model.CONTROL), 1 | 5 << 3 | 1 << 6)
        unit.write(model.CONTROL, 1 | 6 << 3 | 1 << 7)
        self.assertEqual(unit.read(model.CONTROL), 1 | 5 << 3 | 1 << 7)
        unit.write(0x105, 0xFFFFFFFF)
        self.assertEqual(unit.read(0x105), 0)

    def test_restart_and_update(self):
        unit, samples_i, samples_q, valid, strobe = small_run(3, delays=[2, 3, 2])
        writes = [(750, model.CONTROL, 1 | 3 << 3 | 1 << 6 | 1 << 7),
                  (1550, model.CONTROL, 1 | 3 << 3),
                  (1550, model.INTERP_BASE + 1, 9 << 10 | 400)]
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, writes)
        measured = [[s.common] + s.receiver + s.transmitter for s in solves]
        self.assertNotEqual(measured[0], measured[1])
        self.assertEqual(solves[1].smoothed, measured[1])
        self.assertNotEqual(solves[2].smoothed, measured[2])
        self.assertEqual(dict(solves[1].registers)[model.CONTROL] >> 7, 0)
        registers = dict(solves[2].registers)
        self.assertFalse(solves[2].updated)
        self.assertEqual(registers[model.INTERP_BASE + 1], 9 << 10 | 400)
        self.assertEqual(registers[model.INTERP_BASE], dict(solves[1].registers)[model.INTERP_BASE])

    def test_strobes_that_are_missed(self):
        unit, samples_i, samples_q, valid, strobe = small_run(2)
        strobe[2] = 1
        strobe[14] = 1
        strobe[16] = 1
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, [])
        self.assertEqual(len(solves), 2)
        self.assertEqual(dict(solves[0].registers)[model.STATUS] >> 16, 3)

    def test_stopped_unit_counts_strobes(self):
        unit, samples_i, samples_q, valid, strobe = small_run(2)
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, [(0, model.CONTROL, 0x50)])
        self.assertEqual(solves, [])
        self.assertEqual(unit.read(model.STATUS), 2 << 16)

    def test_write_during_solve_is_refused(self):
        unit, samples_i, samples_q, valid, strobe = small_run(2)
        with self.assertRaises(ValueError):
            unit.run_stimulus(strobe, samples_i, samples_q, valid, [(300, model.BASE_DELAY, 0)])


def hold_control(hold, update=1):
    return 1 | 2 << 3 | update << 6 | hold << 8


def interp_words(result):
    registers = dict(result.registers)
    return [registers[model.INTERP_BASE + r] for r in range(model.STREAMS)]


def setting_words(result):
    return [phase << 10 | offset for _, offset, phase in result.settings]


def solve_blocks(unit, samples_i, samples_q, valid, count, events=None, length=16, interval=800):
    """Solve the blocks of small_run one by one, with the events that land during each solve.

    events maps a solve's index to (offset, address, data) tuples. A negative
    offset is performed before the solve starts.
    """
    events = events or {}
    results = []
    for number in range(count):
        start = 10 + interval * number
        block = model.Block(number + 1, start, start + length - 1 + LAGS - 1, 0, length, number & 1)
        before = [event for event in events.get(number, ()) if event[0] < 0]
        unit.perform(sorted(before, key=lambda event: event[0]))
        during = [event for event in events.get(number, ()) if event[0] >= 0]
        unit.blocks += 1
        result = unit.solve(block, samples_i, samples_q, valid, during)
        result.registers = unit.expected_registers(block.bank)
        results.append(result)
    return results


def measurement(result):
    return [result.common] + result.receiver + result.transmitter


def in_update(*writes):
    return [(model.UPDATE_DELAY, address, data) for address, data in writes]


class Hold(unittest.TestCase):

    def test_control_field(self):
        unit = model.Unit(LAGS)
        self.assertEqual(unit.hold, 0)
        unit.write(model.CONTROL, hold_control(0b1010))
        self.assertEqual(unit.read(model.CONTROL), hold_control(0b1010))
        unit.write(model.CONTROL, 0xF051)
        self.assertEqual(unit.read(model.CONTROL), 0x51)
        unit.write(model.CONTROL, 0xFFFF_FFFF)
        self.assertEqual(unit.read(model.CONTROL), 0xFEF)

    def test_held_stream_keeps_its_setting(self):
        delays = [1, 2, 1, 2]
        unit, samples_i, samples_q, valid, strobe = small_run(4, delays=delays)
        free = unit.run_stimulus(strobe, samples_i, samples_q, valid, [])
        unit, samples_i, samples_q, valid, strobe = small_run(4, delays=delays)
        held = unit.run_stimulus(strobe, samples_i, samples_q, valid, [(750, model.CONTROL, hold_control(0b0010))])
        first = interp_words(held[0])
        for number in range(1, 4):
            self.assertEqual(held[number].smoothed, free[number].smoothed)
            self.assertEqual(held[number].settings, free[number].settings)
            self.assertEqual(held[number].held, 0b0010)
            words = interp_words(held[number])
            self.assertEqual(words[1], first[1])
            self.assertNotEqual(setting_words(held[number])[1], first[1])
            for r in (0, 2, 3):
                self.assertEqual(words[r], setting_words(held[number])[r])
            registers = dict(held[number].registers)
            self.assertEqual(registers[model.STATUS], dict(free[number].registers)[model.STATUS])
            self.assertEqual(registers[model.CONTROL], hold_control(0b0010))

    def test_release_waits_for_the_next_update(self):
        unit, samples_i, samples_q, valid, strobe = small_run(3, delays=[1, 2, 1])
        writes = [(750, model.CONTROL, hold_control(0b0010)), (1550, model.CONTROL, hold_control(0))]
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, writes)
        self.assertEqual(interp_words(solves[1])[1], interp_words(solves[0])[1])
        self.assertNotEqual(setting_words(solves[2])[1], interp_words(solves[1])[1])
        self.assertEqual(interp_words(solves[2]), setting_words(solves[2]))
        self.assertEqual(solves[2].held, 0)

        # nothing is sent when the bit falls
        unit = model.Unit(LAGS)
        unit.write(model.CONTROL, hold_control(0b0010))
        unit.write(model.INTERP_BASE + 1, 7 << 10 | 300)
        unit.write(model.CONTROL, hold_control(0))
        self.assertEqual(unit.read(model.INTERP_BASE + 1), 7 << 10 | 300)

    def test_interp_write_while_held(self):
        unit, samples_i, samples_q, valid, strobe = small_run(3, delays=[1, 2, 1])
        writes = [(750, model.CONTROL, hold_control(0b0100)), (1550, model.INTERP_BASE + 2, 9 << 10 | 400)]
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, writes)
        self.assertEqual(interp_words(solves[1])[2], interp_words(solves[0])[2])
        self.assertEqual(interp_words(solves[2])[2], 9 << 10 | 400)
        self.assertEqual(interp_words(solves[2])[3], setting_words(solves[2])[3])

    def test_control_write_in_the_update_cycle(self):
        # hold set in the cycle of solve 1's update, so it applies from solve 2
        unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1])
        solves = solve_blocks(unit, samples_i, samples_q, valid, 3,
                              {1: in_update((model.CONTROL, hold_control(0b0001)))})
        self.assertEqual(solves[1].held, 0)
        self.assertEqual(unit.interp[0], solves[1].settings[0][2] << 10 | solves[1].settings[0][1])
        self.assertEqual(solves[2].held, 0b0001)
        self.assertEqual(unit.read(model.CONTROL), hold_control(0b0001))

        # hold cleared in the cycle of solve 1's update, so solve 1 still holds
        unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1])
        unit.write(model.CONTROL, hold_control(0b0001))
        solves = solve_blocks(unit, samples_i, samples_q, valid, 3,
                              {1: in_update((model.CONTROL, hold_control(0)))})
        self.assertEqual([s.held for s in solves], [0b0001, 0b0001, 0])
        self.assertEqual(unit.read(model.INTERP_BASE), setting_words(solves[2])[0])

    def test_interp_write_in_the_update_cycle(self):
        word = 5 << 10 | 200

        # the update wins on a stream that it loads
        unit, samples_i, samples_q, valid, _ = small_run(1)
        solves = solve_blocks(unit, samples_i, samples_q, valid, 1, {0: in_update((model.INTERP_BASE + 3, word))})
        self.assertEqual(unit.interp[3], setting_words(solves[0])[3])

        # the write stands on a held stream, and with update off
        for control in (hold_control(0b1000), hold_control(0, update=0)):
            unit, samples_i, samples_q, valid, _ = small_run(1)
            unit.write(model.CONTROL, control)
            solve_blocks(unit, samples_i, samples_q, valid, 1, {0: in_update((model.INTERP_BASE + 3, word))})
            self.assertEqual(unit.interp[3], word)

    def test_restart_in_the_update_cycle(self):
        # the restart waits for the next solve, as in every other cycle after the first
        unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1])
        solves = solve_blocks(unit, samples_i, samples_q, valid, 3,
                              {1: in_update((model.CONTROL, hold_control(1) | 1 << 7))})
        self.assertNotEqual(solves[1].smoothed, measurement(solves[1]))
        self.assertEqual([s.held for s in solves], [0, 0, 1])
        self.assertEqual(solves[2].smoothed, measurement(solves[2]))

    def test_resets(self):
        unit, samples_i, samples_q, valid, strobe = small_run(1)
        unit.write(model.CONTROL, hold_control(0b1010))
        unit.run_stimulus(strobe, samples_i, samples_q, valid, [])
        pilot = list(unit.pilot)
        corr = dict(unit.corr)

        # reg_rst_n keeps every register
        unit.reset_port()
        self.assertEqual(unit.read(model.CONTROL), hold_control(0b1010))

        # rst_n clears the registers and hold, and keeps both memories
        unit.reset_core()
        self.assertEqual(unit.read(model.CONTROL), model.CONTROL_RESET)
        self.assertEqual(unit.read(model.INTERP_BASE + 1), model.INTERP_RESET)
        self.assertEqual(unit.read(model.STATUS), 0)
        self.assertEqual(unit.pilot, pilot)
        self.assertEqual(unit.corr, corr)


RELEASE_WITH_RESTART = hold_control(0) | 1 << 7
OFFSETS = range(-1, model.UPDATE_DELAY + 2)


def acting_solve(flags):
    return "solve 1" if flags[0] else "solve 2"


class HoldSync(unittest.TestCase):

    def release_with_restart(self, release, offset):
        """Hold stream 1 over solve 0, then release it with a restart at offset from solve 1."""
        unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1], release=release)
        unit.write(model.CONTROL, hold_control(0b0010))
        solves = solve_blocks(unit, samples_i, samples_q, valid, 3,
                              {1: [(offset, model.CONTROL, RELEASE_WITH_RESTART)]})
        restarted = [s.smoothed == measurement(s) for s in solves[1:]]
        released = [not (s.held >> 1) & 1 for s in solves[1:]]
        return unit, solves, restarted, released

    def test_release_with_restart_acts_on_one_solve(self):
        print()
        for offset in OFFSETS:
            _, solves, restarted, released = self.release_with_restart("1.2", offset)
            first = offset < 0
            print(f"  1.2 write at f{offset:+d}: restart on {acting_solve(restarted)}, "
                  f"release on {acting_solve(released)}")
            self.assertEqual(restarted, [first, not first], f"restart written at f{offset:+d}")
            self.assertEqual(released, [first, True], f"hold released at f{offset:+d}")
            kept = interp_words(solves[0])[1]
            self.assertEqual(interp_words(solves[1])[1], setting_words(solves[1])[1] if first else kept)
            self.assertEqual(interp_words(solves[2]), setting_words(solves[2]))

    def test_release_with_restart_splits_in_1_1(self):
        print()
        for offset in OFFSETS:
            _, _, restarted, released = self.release_with_restart("1.1", offset)
            print(f"  1.1 write at f{offset:+d}: restart on {acting_solve(restarted)}, "
                  f"release on {acting_solve(released)}")
            self.assertEqual(restarted, [offset < 0, offset >= 0])
            self.assertEqual(released, [offset < model.UPDATE_DELAY, True])

    def test_control_reads_back_at_once(self):
        for offset in range(0, model.UPDATE_DELAY + 2):
            unit, _, _, _ = self.release_with_restart("1.2", offset)
            self.assertEqual(unit.read(model.CONTROL) >> 8, 0)
        unit, samples_i, samples_q, valid, _ = small_run(1, release="1.2")
        solve_blocks(unit, samples_i, samples_q, valid, 1, {0: [(5, model.CONTROL, hold_control(0b1010))]})
        self.assertEqual(unit.read(model.CONTROL), hold_control(0b1010))
        self.assertEqual(unit.update_hold, 0)

    def test_hold_set_acts_on_one_solve(self):
        for offset in OFFSETS:
            unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1], release="1.2")
            solves = solve_blocks(unit, samples_i, samples_q, valid, 3,
                                  {1: [(offset, model.CONTROL, hold_control(0b0100))]})
            self.assertEqual([s.held for s in solves], [0, 0b0100 if offset < 0 else 0, 0b0100])
            self.assertEqual(interp_words(solves[2])[2], interp_words(solves[1])[2])

    def test_first_cycle_write_follows_restart_shift_and_update(self):
        unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1], release="1.2")
        unit.write(model.CONTROL, hold_control(0b0100))
        written = hold_control(0, update=0) & ~(7 << 3) | 1 << 7
        solves = solve_blocks(unit, samples_i, samples_q, valid, 3, {1: [(0, model.CONTROL, written)]})
        self.assertTrue(solves[1].updated)
        self.assertEqual(solves[1].held, 0b0100)
        self.assertNotEqual(solves[1].smoothed, measurement(solves[1]))
        self.assertFalse(solves[2].updated)
        self.assertEqual(solves[2].smoothed, measurement(solves[2]))
        self.assertEqual(interp_words(solves[2]), interp_words(solves[1]))

    def test_restart_in_the_first_cycle_of_a_restart(self):
        # the taken restart clears the request in the next cycle
        for offset, again in ((0, False), (1, True)):
            unit, samples_i, samples_q, valid, _ = small_run(3, delays=[1, 2, 1], release="1.2")
            solves = solve_blocks(unit, samples_i, samples_q, valid, 3,
                                  {1: [(-1, model.CONTROL, RELEASE_WITH_RESTART),
                                       (offset, model.CONTROL, RELEASE_WITH_RESTART)]})
            self.assertEqual(solves[1].smoothed, measurement(solves[1]))
            self.assertEqual(solves[2].smoothed == measurement(solves[2]), again)

    def test_interp_write_against_the_taken_hold(self):
        word = 5 << 10 | 200
        for offset in range(0, model.UPDATE_DELAY + 2):

            # stream 2 held when the solve starts, released during it
            unit, samples_i, samples_q, valid, _ = small_run(1, release="1.2")
            unit.write(model.CONTROL, hold_control(0b0100))
            solve_blocks(unit, samples_i, samples_q, valid, 1,
                         {0: [(0, model.CONTROL, hold_control(0)), (offset, model.INTERP_BASE + 2, word)]})
            self.assertEqual(unit.interp[2], word, f"INTERP[2] written at f{offset:+d}")

            # stream 2 free when the solve starts, held during it
            unit, samples_i, samples_q, valid, _ = small_run(1, release="1.2")
            solves = solve_blocks(unit, samples_i, samples_q, valid, 1,
                                  {0: [(0, model.CONTROL, hold_control(0b0100)),
                                       (offset, model.INTERP_BASE + 2, word)]})
            stands = offset > model.UPDATE_DELAY
            self.assertEqual(unit.interp[2], word if stands else setting_words(solves[0])[2])

    def test_resets(self):
        # reg_rst_n during the solve keeps the bits and the value taken
        unit, samples_i, samples_q, valid, _ = small_run(2, delays=[1, 2], release="1.2")
        unit.write(model.CONTROL, hold_control(0b1001))
        solves = solve_blocks(unit, samples_i, samples_q, valid, 2,
                              {1: [(3, model.CONTROL, hold_control(0)), (8, model.PORT_RESET, None)]})
        self.assertEqual([s.held for s in solves], [0b1001, 0b1001])
        self.assertEqual(unit.update_hold, 0b1001)
        self.assertEqual(unit.read(model.CONTROL), hold_control(0))
        unit.reset_port()
        self.assertEqual(unit.update_hold, 0b1001)

        # rst_n clears both, and the next solve updates every stream
        unit.write(model.CONTROL, hold_control(0b0110))
        unit.reset_core()
        self.assertEqual(unit.update_hold, 0)
        self.assertEqual(unit.read(model.CONTROL), model.CONTROL_RESET)
        self.assertEqual(unit.release, "1.2")
        result = solve_blocks(unit, samples_i, samples_q, valid, 1)[0]
        self.assertEqual(result.held, 0)
        self.assertEqual(interp_words(result), setting_words(result))


class Releases(unittest.TestCase):

    def test_release_1_0_ignores_hold(self):
        unit = model.Unit(LAGS, "1.0")
        unit.write(model.CONTROL, hold_control(0b1010))
        self.assertEqual(unit.read(model.CONTROL), hold_control(0))
        unit, samples_i, samples_q, valid, strobe = small_run(2, release="1.0")
        writes = [(750, model.CONTROL, hold_control(0b1111))]
        solves = unit.run_stimulus(strobe, samples_i, samples_q, valid, writes)
        self.assertEqual(interp_words(solves[1]), setting_words(solves[1]))

    def test_unknown_release(self):
        with self.assertRaises(ValueError):
            model.Unit(LAGS, "1.3")

    def test_default_release(self):
        self.assertEqual(model.Unit(LAGS).release, "1.1")


class SamplePath(unittest.TestCase):

    def test_coefficients(self):
        self.assertEqual(TABLE[0], [0, 1024, 0, 0])
        for phase, row in enumerate(TABLE):
            u = Fraction(-phase, 32)
            exact = 1024 * u * (u + 1) * (u + 2) / 6
            self.assertLessEqual(abs(row[0] - exact), Fraction(1, 2))
            self.assertTrue(1023 <= sum(row) <= 1025)

    def test_phase_zero_is_identity(self):
        rng = random.Random(16)
        x_i = [rng.randint(-2048, 2047) for _ in range(200)]
        x_q = [rng.randint(-2048, 2047) for _ in range(200)]
        for j in range(2, 198):
            self.assertEqual(model.interpolate(x_i, x_q, j, 0), (x_i[j], x_q[j]))

    def test_rounding_and_saturation(self):
        # taps are x[j+1], x[j], x[j-1], x[j-2] with j = 2
        self.assertEqual(model.interpolate([1, 0, 1, 0], [-1, 0, -1, 0], 2, 16), (1, 0))
        self.assertEqual(model.interpolate([-3, 0, -3, 0], [0] * 4, 2, 16), (-1, 0))
        self.assertEqual(model.interpolate([-2048, 2047, 2047, -2048], [2047, -2048, -2048, 2047], 2, 16),
                         (2047, -2048))

    def test_fixed_latency(self):
        cycles = 1200
        x_i = [0] * cycles
        x_i[100] = 1000
        x_i[700] = 1000
        out = model.sample_path(x_i, [0] * cycles, [1] * cycles)
        self.assertEqual([n for n, o in enumerate(out) if o[3]], [100 + 512 + 12])
        out = model.sample_path(x_i, [0] * cycles, [1] * cycles, [model.Load(0, 37, 0)])
        self.assertEqual([n for n, o in enumerate(out) if o[3] and n >= 475], [700 + 37 + 12])

    def test_step_down_skips_and_step_up_repeats(self):
        cycles = 900
        ramp = list(range(cycles))
        out = model.sample_path(ramp, ramp, [1] * cycles,
                                [model.Load(600, 509, 0), model.Load(700, 511, 0)])
        values = [o[3] for o in out]
        self.assertEqual(values[598:606], [74, 75, 77, 79, 81, 82, 83, 84])
        self.assertEqual(values[698:706], [177, 178, 178, 178, 179, 180, 181, 182])
        self.assertEqual(values[720], 720 - 511 - 12)

    def test_load_while_stepping(self):
        cycles = 900
        ramp = list(range(cycles))
        out = model.sample_path(ramp, ramp, [1] * cycles,
                                [model.Load(600, 500, 0), model.Load(603, 520, 0)])
        offsets = [n - o[0] - 12 for n, o in enumerate(out)]
        self.assertEqual(offsets[599:610], [512, 511, 510, 509, 510, 511, 512, 513, 514, 515, 516])

    def test_offset_range(self):
        cycles = 2200
        ramp = list(range(cycles))
        out = model.sample_path(ramp, ramp, [1] * cycles, [model.Load(0, 0, 0), model.Load(1100, 1023, 0)])
        self.assertEqual(1099 - out[1099][0] - 12, 1)
        self.assertEqual(2199 - out[2199][0] - 12, 1022)

    def test_phase_applies_from_its_cycle(self):
        cycles = 700
        ramp = [8 * n for n in range(cycles)]
        out = model.sample_path(ramp, ramp, [1] * cycles, [model.Load(600, 512, 16)])
        self.assertEqual(out[599][1], 0)
        self.assertEqual(out[600][1], 16)
        self.assertEqual(out[600][3], model.interpolate(ramp, ramp, 600 - 524, 16)[0])
        self.assertEqual(out[600][3], 8 * (600 - 524) - 4)

    def test_phase_and_offset_show_in_the_same_output(self):
        cycles = 800
        ramp = list(range(cycles))
        out = model.sample_path(ramp, ramp, [1] * cycles, [model.Load(0, 5, 31), model.Load.from_pins(589, 6, 0)])

        # delay of every output in 1/32 sample
        delays = [32 * (n - 12 - o[0]) + o[1] for n, o in enumerate(out)]
        self.assertEqual(delays[599:601], [32 * 5 + 31, 32 * 6])
        self.assertNotIn(32 * 5, delays[1:])
        self.assertEqual(out[599][:2], (599 - 5 - 12, 31))
        self.assertEqual(out[600][:2], (600 - 6 - 12, 0))
        self.assertEqual(out[600][3], ramp[600 - 18])

    def test_phase_changes_at_the_first_step(self):
        cycles = 800
        ramp = list(range(cycles))
        out = model.sample_path(ramp, ramp, [1] * cycles, [model.Load(0, 5, 31), model.Load(600, 8, 8)])
        self.assertEqual([o[1] for o in out[599:603]], [31, 8, 8, 8])
        self.assertEqual([n - o[0] - 12 for n, o in enumerate(out)][599:604], [5, 6, 7, 8, 8])

    def test_valid_after_reset_and_gaps(self):
        cycles = 900
        valid = [1] * cycles
        valid[200] = 0
        out = model.sample_path([0] * cycles, [0] * cycles, valid, first_written=100)
        flags = [o[2] for o in out]
        self.assertFalse(any(flags[:624]))
        self.assertTrue(flags[624])
        self.assertEqual([n for n in range(624, cycles) if not flags[n]], [724])
        out = model.sample_path([0] * cycles, [0] * cycles, valid, [model.Load(0, 512, 5)], first_written=100)
        flags = [o[2] for o in out]
        self.assertEqual(flags.index(True), 626)
        self.assertEqual([n for n in range(626, cycles) if not flags[n]], [723, 724, 725, 726])

    def test_repeated_output_carries_its_valid(self):
        cycles = 900
        valid = [1] * cycles
        valid[175] = 0
        ramp = list(range(cycles))
        out = model.sample_path(ramp, ramp, valid, [model.Load(700, 513, 0)])
        self.assertEqual([o[3] for o in out[698:702]], [174, 175, 175, 176])
        self.assertEqual([o[2] for o in out[698:702]], [True, False, False, True])


if __name__ == "__main__":
    unittest.main(verbosity=2)
