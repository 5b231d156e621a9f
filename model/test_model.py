"""Properties that the reference model must show."""

import copy
import math
import unittest
from unittest import mock

import numpy as np
from cases import (
    FRACTION, RUNS, SHORTEST_APB_RESET, SHORTEST_JOINT_APB_RESET, SHORTEST_SYM_RESET, entry_places, residual_watch,
    update_trap_plans, update_trap_traffic,
)
from loop_stability import FREQUENCY, STEP, settling

import mpic_model
from cases import (
    TF_BELOW, TF_EDGE, CaseRun, guard_trap_traffic, lattice_symbols, offset_table, start_run, symbols,
    uniform_points,
)
from mpic_model import (
    ADDR_CTRL, ADDR_EST, ADDR_ID, ADDR_LOOP, ADDR_STATUS, ADDR_VALID_COUNT, CONFIG_RESET, LATENCY,
    QUARTER_SINE, Mpic, apb_line_count, leaky_update, simulate, table_entry,
)

CTRL_LOOP_OFF = 0b011


def settle_config(run, writes):
    """Runs the given (address, data) writes one transfer at a time after the start-up resets."""
    line = run.settle()
    for addr, data in writes:
        run.write(addr, data, line)
        line = run.wait_config()
    return 10 * line + 10


def offset_run(cycles, lanes, leak_sel, choices, offsets, valid_fraction=1.0, seed=3):
    run = CaseRun("test", cycles, seed, lanes)
    start_run(run)
    begin = settle_config(run, [(ADDR_CTRL, CTRL_LOOP_OFF), (ADDR_EST, leak_sel)])
    count = cycles - begin
    points = uniform_points(run.rng, count, run.width, choices)
    sym_i, sym_q = symbols(run.rng, points, np.zeros(count), offset_table(offsets), 0.6)
    valid = (run.rng.random(count) < valid_fraction).astype(np.uint8)
    run.traffic(begin, cycles, sym_i, sym_q, valid)
    return run


def entry_errors(run, offsets):
    """Distance of every copy's entry from four times its offset, in quarter-LSB."""
    part = run.model.part
    errors = []
    for (pol, point), (off_i, off_q) in offsets.items():
        t = 16 * pol + point
        errors.append(np.abs(part.table_i[:, t] - 4 * off_i).max())
        errors.append(np.abs(part.table_q[:, t] - 4 * off_q).max())
    return max(errors)


class EstimatorTest(unittest.TestCase):
    OFFSETS = {(0, 5): (3, -0.5), (0, 10): (-3, 1.25), (1, 0): (0.75, -2), (1, 15): (-1.5, 0.25)}
    CHOICES = [[5, 10], [0, 15]]

    def test_entries_converge_to_small_offsets_at_leak_14(self):
        run = offset_run(3800, 8, 0, self.CHOICES, self.OFFSETS)
        run.run_to(run.cycles)
        self.assertLessEqual(entry_errors(run, self.OFFSETS), 1)

    def test_entries_converge_to_small_offsets_at_leak_17(self):
        offsets = {(0, 5): (3, -0.5), (1, 10): (-2.25, 1.5)}
        run = offset_run(9000, 8, 3, [[5], [10]], offsets)
        run.run_to(run.cycles)
        self.assertLessEqual(entry_errors(run, offsets), 1)

    def test_entries_converge_at_six_lanes(self):
        run = offset_run(3800, 6, 0, self.CHOICES, self.OFFSETS)
        run.run_to(run.cycles)
        self.assertLessEqual(entry_errors(run, self.OFFSETS), 1)

    def test_entries_converge_with_half_the_cycles_valid(self):
        run = offset_run(5000, 8, 0, self.CHOICES, self.OFFSETS, valid_fraction=0.5)
        run.run_to(run.cycles)
        self.assertLessEqual(entry_errors(run, self.OFFSETS), 1)

    def test_no_overshoot_with_every_symbol_on_one_point(self):
        offsets = {(0, 15): (2.5, -1), (1, 0): (-3, 0.75)}
        run = offset_run(3000, 8, 0, [[15], [0]], offsets)
        counts, history = [], []

        def watch(run, cycle):
            est = run.model.est
            if est.merge[0] and est.merge[1] in (15, 16):
                counts.append(est.merge[2][2])
            part = run.model.part
            history.append((int(part.table_i[0, 15]), int(part.table_q[0, 15]),
                            int(part.table_i[0, 16]), int(part.table_q[0, 16])))

        run.watchers.append(watch)
        run.run_to(run.cycles)
        self.assertEqual(max(counts), 8 * 8 * 240)
        history = np.array(history)
        final = history[-1]
        for column, target in enumerate((10, -4, -12, 3)):
            self.assertLessEqual(abs(final[column] - target), 1)
            if target > 0:
                self.assertLessEqual(history[:, column].max(), final[column])
            else:
                self.assertGreaterEqual(history[:, column].min(), final[column])


class AccumulatorTest(unittest.TestCase):
    def test_entries_hold_while_accumulation_is_off(self):
        offsets = {(0, 5): (3, -0.5), (1, 10): (-2.25, 1.5)}
        run = offset_run(2800, 6, 0, [[5], [10]], offsets)
        step = 1400
        count = run.cycles - step
        flipped = offset_table({key: (-off_i, -off_q) for key, (off_i, off_q) in offsets.items()})
        points = uniform_points(run.rng, count, run.width, [[5], [10]])
        sym_i, sym_q = symbols(run.rng, points, np.zeros(count), flipped, 0.6)
        run.traffic(step, run.cycles, sym_i, sym_q, 1)
        run.write(ADDR_CTRL, 0b001, 130)
        run.run_to(step + 2 * 256)
        part = run.model.part
        held = (part.table_i.copy(), part.table_q.copy())
        run.run_to(run.cycles)
        np.testing.assert_array_equal(part.table_i, held[0])
        np.testing.assert_array_equal(part.table_q, held[1])
        self.assertLessEqual(entry_errors(run, offsets), 1)

    def test_rarely_used_point_restarts_every_block(self):
        run = CaseRun("test", 2400, 5)
        n_run = start_run(run)
        count = run.cycles
        common = [[p for p in range(16) if p != 6], list(range(16))]
        points = uniform_points(run.rng, count, run.width, common)
        uses = {n_run + 256 * 1 + 100: 3, n_run + 256 * 4 + 30: 1}
        for cycle, lanes in uses.items():
            points[cycle, 0, :lanes] = 6
        sym_i, sym_q = symbols(run.rng, points, np.zeros(count), offset_table({(0, 6): (2, 0)}), 0.3)
        beta = (np.arange(count) - n_run) % 256
        valid = np.where((beta >= 48) & (beta < 56), 0, 1).astype(np.uint8)
        run.traffic(0, count, sym_i, sym_q, valid)
        merged = {}

        def watch(run, cycle):
            est = run.model.est
            if est.merge[0] and est.merge[1] == 6:
                merged[cycle] = est.merge[2]

        run.watchers.append(watch)
        run.run_to(count)
        blocks = sorted(merged)
        counts = [merged[c][2] for c in blocks]
        expected = [0, 0, 3, 0, 1, 0, 0, 0]
        self.assertEqual(counts[:len(expected)], expected)
        self.assertGreater(merged[blocks[2]][0], 0)
        self.assertEqual(merged[blocks[3]][:2], (0, 0))

    def test_accumulators_and_tables_are_zero_after_a_symbol_reset(self):
        run = CaseRun("test", 2000, 6)
        start_run(run)
        count = run.cycles
        offsets = offset_table({(0, 3): (3, 2), (1, 12): (-2, -3)})
        sym_i, sym_q = symbols(run.rng, uniform_points(run.rng, count, run.width, [[3], [12]]),
                               np.zeros(count), offsets, 0.5)
        run.traffic(0, count, sym_i, sym_q, 1)
        run.run_to(1200)
        part, est = run.model.part, run.model.est
        self.assertTrue(part.table_i.any() and part.acc_i.any() and est.tf.any())
        rng = np.random.default_rng(11)
        part.acc_i = rng.integers(-30000, 30000, part.acc_i.shape)
        part.acc_n = rng.integers(0, 2000, part.acc_n.shape)
        part.table_i = rng.integers(-128, 128, part.table_i.shape)
        est.tf = rng.integers(-(1 << 24), 1 << 24, est.tf.shape)
        run.sym_reset(1200, SHORTEST_SYM_RESET)
        run.run_to(1200 + SHORTEST_SYM_RESET + 6)
        self.assertFalse(part.acc_i.any() or part.acc_q.any() or part.acc_n.any())
        self.assertFalse(part.table_i.any() or part.table_q.any() or est.tf.any())
        self.assertFalse(part.send.any() or part.acc_data.any())

    def test_power_up_sums_never_reach_the_table(self):
        for seed in range(4):
            model = Mpic(8, seed)
            cycles = 55 + 2 * 256
            rst_n = np.ones(cycles, np.uint8)
            rst_n[:SHORTEST_SYM_RESET] = 0
            apb = [(int(j >= SHORTEST_JOINT_APB_RESET), 0, 0, 0, 0, 0) for j in range(apb_line_count(cycles))]
            zeros = np.zeros((cycles, 2, model.width), np.int64)
            written = []

            def watch(model, cycle):
                if cycle > SHORTEST_SYM_RESET + 4 and (model.part.table_i.any() or model.part.table_q.any()):
                    written.append(cycle)

            simulate(model, rst_n, np.zeros(cycles, np.uint8), zeros, zeros, apb, watch)
            self.assertEqual(written, [])
            self.assertTrue(model.part.table_known.all())

    def guard_trap_run(self):
        """A run with the guard traps; returns it with the cycles at which every entry is on TF_EDGE and on
        TF_BELOW."""
        run = CaseRun("test", 1700, 9, 6)
        n_run = start_run(run)
        begin = settle_config(run, [(ADDR_CTRL, CTRL_LOOP_OFF)])
        charge = -(-(begin - 16 - n_run) // 256) + 1
        first = n_run + 256 * (charge - 1) + 16
        points, errors = guard_trap_traffic(run.rng, run.cycles - first, first, n_run, charge, run.lanes)
        sym_i, sym_q = lattice_symbols(points, errors)
        run.traffic(first, run.cycles, sym_i, sym_q, 1)
        return run, n_run + 256 * (charge + 2) + 12, n_run + 256 * (charge + 4)

    def test_entries_hold_on_the_rounding_edge_and_below_it_while_the_guards_carry_large_errors(self):
        run, on_edge, below = self.guard_trap_run()
        run.run_to(on_edge)
        np.testing.assert_array_equal(run.model.est.tf, TF_EDGE)
        self.assertTrue((run.model.part.table_i == -1).all() and (run.model.part.table_q == -1).all())
        run.run_to(below)
        np.testing.assert_array_equal(run.model.est.tf, TF_BELOW)
        self.assertTrue((run.model.part.table_i == -2).all() and (run.model.part.table_q == -2).all())

    def test_half_a_guard_counted_moves_its_entry_off_the_rounding_edge(self):
        # entry 23 counts the second half of its guard, phases 192 to 199
        mask = mpic_model.ADD_MASK.copy()
        mask[192:200, 23] = True
        with mock.patch.object(mpic_model, "ADD_MASK", mask):
            run, on_edge, _ = self.guard_trap_run()
            run.run_to(on_edge)
        table = run.model.part.table_i
        self.assertTrue((table[:, 23] == -2).all())
        self.assertTrue((np.delete(table, 23, axis=1) == -1).all())

    def shifted_sum(self, entry, component, shift, tf):
        """Adds shift to one merged sum of an entry in the first update that starts from tf."""
        edge = mpic_model.TableEstimator.edge
        done = []

        def shifted(estimator, reset, data_known, phase, acc_data, cfg):
            enable, t, sums, known = estimator.merge
            if enable and t == entry and not done and estimator.tf[t, component] == tf:
                sums = list(sums)
                sums[component] += shift
                estimator.merge = (enable, t, tuple(sums), known)
                done.append(t)
            edge(estimator, reset, data_known, phase, acc_data, cfg)

        return mock.patch.object(mpic_model.TableEstimator, "edge", shifted)

    def test_a_sum_one_lower_moves_its_entry_off_the_rounding_edge(self):
        with self.shifted_sum(9, 1, -1, TF_EDGE):
            run, on_edge, _ = self.guard_trap_run()
            run.run_to(on_edge)
        part = run.model.part
        self.assertTrue((part.table_q[:, 9] == -2).all())
        self.assertTrue((np.delete(part.table_q, 9, axis=1) == -1).all() and (part.table_i == -1).all())

    def test_a_sum_one_higher_moves_its_entry_back_over_the_rounding_edge(self):
        with self.shifted_sum(20, 0, 1, TF_BELOW):
            run, _, below = self.guard_trap_run()
            run.run_to(below)
        part = run.model.part
        self.assertTrue((part.table_i[:, 20] == -1).all())
        self.assertTrue((np.delete(part.table_i, 20, axis=1) == -2).all() and (part.table_q == -2).all())


class UpdateTrapTest(unittest.TestCase):
    def test_traps_land_on_the_edge_where_one_unit_of_the_update_moves_the_entry(self):
        plans, chains = update_trap_plans(np.random.default_rng(4))
        for windows, chain in zip(plans, chains):
            traps = 0
            tf = TF_BELOW
            for (_, n, s), landed in zip(windows, chain):
                numerator = tf * FRACTION + (FRACTION >> 1) + (s << 19) - n * tf
                tf = landed
                if n == 0 or landed not in (TF_EDGE, TF_EDGE - 1):
                    continue
                if landed == TF_EDGE and numerator == TF_EDGE * FRACTION:
                    self.assertEqual(table_entry((numerator - 1) >> 14), -2)
                    traps += 1
                elif landed == TF_EDGE - 1 and numerator == TF_EDGE * FRACTION - 1:
                    self.assertEqual(table_entry((numerator + 1) >> 14), -1)
                    traps += 1
            self.assertEqual(traps, 2)

    def test_accumulator_windows_add_each_partition_in_the_planned_cycles(self):
        rng = np.random.default_rng(4)
        plans, _ = update_trap_plans(rng)
        lanes, block = 6, 1
        stop = 256 * (block + 7) + 8 * 31 + 16
        points, errors, valid = update_trap_traffic(rng, plans, 0, stop, 0, block, lanes)
        counted = {}
        for cycle in np.flatnonzero(valid):
            for pol in range(2):
                guard, window = entry_places(cycle, 0, pol)
                for lane in range(8 * lanes):
                    point = points[cycle, pol, lane]
                    if not guard[point]:
                        key = (16 * pol + point, window[point] - block, lane // lanes)
                        counted.setdefault(key, {}).setdefault(cycle, []).append(errors[cycle, pol, lane])
        for t, windows in enumerate(plans):
            for k, (layout, n, s) in enumerate(windows):
                adds = [counted.get((t, k, part), {}) for part in range(8)]
                self.assertEqual(sum(len(e) for add in adds for e in add.values()), n)
                self.assertEqual(sum(sum(e) for add in adds for e in add.values()), s)
                if layout == "zero":
                    self.assertTrue(all(sorted(map(sum, add.values())) == [0, 0] for add in adds))
                if layout == "step":
                    self.assertTrue(all(list(map(sum, add.values())) == [-1] for add in adds))


class FullWindowTest(unittest.TestCase):
    def test_every_entry_counts_1024_symbols_in_one_window_of_every_partition(self):
        counts = np.zeros((8, 32), np.int64)
        edge = mpic_model.TableEstimator.edge

        def merged(estimator, reset, data_known, phase, acc_data, cfg):
            if not reset and phase % 8 == 4 and all(estimator.shift_known):
                t = ((phase - 12) >> 3) & 31
                n = ((estimator.shift[2] >> 8) | (estimator.shift[3] << 4)) & 0x7FF
                counts[:, t] = np.maximum(counts[:, t], n)
            edge(estimator, reset, data_known, phase, acc_data, cfg)

        with mock.patch.object(mpic_model.TableEstimator, "edge", merged):
            run, _ = RUNS["concentrate"](1 + list(RUNS).index("concentrate"))
            run.run_to(run.cycles)
        self.assertGreaterEqual(counts.min(), 1 << 10)


class TimingTest(unittest.TestCase):
    def single_symbol_run(self, kp):
        run = CaseRun("test", 700, 7)
        start_run(run)
        begin = settle_config(run, [(ADDR_LOOP, kp | (12 << 8))])
        cycle = begin + 20
        run.valid[cycle] = 1
        run.sym_i[cycle] = 20
        run.sym_q[cycle] = 14
        return run, cycle

    def test_loop_moves_the_coefficients_13_cycles_after_the_symbol_enters_the_rotator(self):
        run, cycle = self.single_symbol_run(0)
        entered, moved = [], []

        def watch(run, i):
            part = run.model.part
            if part.valid1:
                entered.append(i)
            if (part.cos, part.sin) != (64, 0) and not moved:
                moved.append(i)

        run.watchers.append(watch)
        run.run_to(run.cycles)
        self.assertEqual(entered, [cycle + 1])
        self.assertEqual(moved, [cycle + 14])
        self.assertEqual(moved[0] - entered[0], 13)

    def test_latency_is_264(self):
        run, cycle = self.single_symbol_run(4)
        run.run_to(run.cycles)
        valid_edges = np.flatnonzero(run.out_valid & run.out_checked)
        self.assertEqual(list(valid_edges), [cycle + LATENCY])
        lanes = run.out_lanes[cycle + LATENCY]
        self.assertTrue(run.out_care[cycle + LATENCY].all())
        z_i = ((lanes >> 10) & 63) - 64 * ((lanes >> 15) & 1)
        z_q = ((lanes >> 4) & 63) - 64 * ((lanes >> 9) & 1)
        self.assertTrue((z_i == 20).all() and (z_q == 14).all())
        self.assertTrue(((lanes & 15) == 0b1110).all())

    def test_cycles_offered_before_n_run_are_never_marked_valid(self):
        for length in (SHORTEST_SYM_RESET, SHORTEST_SYM_RESET + 7, SHORTEST_SYM_RESET + 14):
            run = CaseRun("test", 700, 8)
            run.rst_n[:length] = 0
            run.apb[:SHORTEST_JOINT_APB_RESET, 0] = 0
            run.valid[:] = 1
            cycle = np.arange(run.cycles)
            run.sym_i[:] = (16 * (cycle % 4) - 24)[:, None, None]
            run.sym_q[:] = (16 * (cycle // 4 % 4) - 24)[:, None, None]
            run.run_to(run.cycles)
            n_run = length + 4
            first = int(np.flatnonzero(run.out_valid & run.out_checked)[0])
            self.assertEqual(first, n_run + LATENCY)
            self.assertTrue(run.out_valid[first:].all())
            expected = (((run.sym_i[n_run] & 63) << 10) | ((run.sym_q[n_run] & 63) << 4)
                        | ((n_run % 4) << 2) | (n_run // 4 % 4))
            np.testing.assert_array_equal(run.out_lanes[first], expected)

    def test_table_write_lands_19_cycles_after_the_slot_starts(self):
        run = CaseRun("test", 900, 9)
        n_run = start_run(run)
        count = run.cycles
        points = np.full((count, 2, run.width), 9)
        sym_i, sym_q = symbols(run.rng, points, np.zeros(count), offset_table({(0, 9): (4, 0)}), 0.0)
        run.traffic(0, count, sym_i, sym_q, 1)
        changes = []

        def watch(run, i):
            if i > n_run and run.model.part.table_i[0, 9] and not changes:
                changes.append(i)

        run.watchers.append(watch)
        run.run_to(count)
        self.assertEqual(changes, [n_run + 8 * 9 + 19])


class StagedLoop(mpic_model.PhaseLoop):
    """The phase loop with wire stages on loop_pd between the partitions and the capture."""

    def __init__(self, rng, stages):
        super().__init__(rng)
        self.stages = [rng.integers(-3072, 3073, mpic_model.PARTS) for _ in range(stages)]

    def edge(self, reset, loop_pd, cfg):
        stages = [loop_pd] + self.stages
        if reset:
            stages = [np.zeros(mpic_model.PARTS, np.int64)] * len(stages)
        self.stages = stages[:-1]
        super().edge(reset, stages[-1], cfg)


LOOP_DELAYS = (13, 18)
RESET_GAINS = (CONFIG_RESET.kp, CONFIG_RESET.ki)
PULL_IN_GAINS = (3, 10)


def staged_run(cycles, seed, delay):
    """A run of the whole model at 8 lanes whose loop delay is lengthened by wire stages."""
    run = CaseRun("test", cycles, seed, 8)
    run.model.loop = StagedLoop(np.random.default_rng(seed), delay - 13)
    start_run(run)
    return run


def channel_run(delay, gains, step, frequency, cycles, seed=3):
    """Noisy traffic on all 128 lanes with a phase step or a frequency offset 100 cycles after the gains are set;
    returns the run and the residual phase from that cycle on."""
    run = staged_run(cycles, seed, delay)
    writes = [] if gains == RESET_GAINS else [(ADDR_LOOP, gains[0] | (gains[1] << 8))]
    begin = settle_config(run, writes)
    start = begin + 100
    phase = np.zeros(cycles)
    phase[start:] = step + frequency * np.arange(1, cycles - start + 1)
    count = cycles - begin
    sym_i, sym_q = symbols(run.rng, uniform_points(run.rng, count, run.width), phase[begin:], offset_table({}), 0.6)
    run.traffic(begin, cycles, sym_i, sym_q, 1)
    watch = residual_watch(phase)
    run.watchers.append(watch)
    run.run_to(cycles)
    return run, watch.residual(start, cycles)


class LoopDelayTest(unittest.TestCase):
    def test_wire_stages_lengthen_the_loop_delay_to_18_cycles(self):
        for delay in LOOP_DELAYS:
            with self.subTest(delay=delay):
                run = staged_run(600, 7, delay)
                cycle = settle_config(run, [(ADDR_LOOP, 12 << 8)]) + 20
                run.valid[cycle] = 1
                run.sym_i[cycle] = 20
                run.sym_q[cycle] = 14
                entered, moved = [], []

                def watch(run, i):
                    part = run.model.part
                    if part.valid1:
                        entered.append(i)
                    if (part.cos, part.sin) != (64, 0) and not moved:
                        moved.append(i)

                run.watchers.append(watch)
                run.run_to(run.cycles)
                self.assertEqual(entered, [cycle + 1])
                self.assertEqual(moved, [cycle + 1 + delay])

    def test_loop_settles_after_a_phase_step_at_13_and_18_cycles(self):
        for delay in LOOP_DELAYS:
            for gains in (RESET_GAINS, PULL_IN_GAINS):
                with self.subTest(delay=delay, gains=gains):
                    _, residual = channel_run(delay, gains, STEP, 0.0, 900)
                    cycles = settling(residual)
                    self.assertIsNotNone(cycles, f"no settling, residual up to {np.abs(residual).max():.3f} rad")
                    self.assertLessEqual(cycles, 250)

    def test_loop_tracks_a_carrier_frequency_offset_at_13_and_18_cycles(self):
        settled = -FREQUENCY * (1 << 24) / (2 * np.pi)
        for delay in LOOP_DELAYS:
            with self.subTest(delay=delay):
                run, residual = channel_run(delay, PULL_IN_GAINS, 0.0, FREQUENCY, 1300)
                cycles = settling(residual)
                self.assertIsNotNone(cycles, f"no settling, residual up to {np.abs(residual).max():.3f} rad")
                self.assertLessEqual(cycles, 400)
                self.assertLess(abs(run.model.loop.nu - settled), 0.02 * abs(settled))


class ResetTest(unittest.TestCase):
    def reset_run(self, writes, domain):
        run = CaseRun("test", 1500, 10)
        start_run(run)
        settle_config(run, writes)
        run.run_to(700)
        if domain == "sym":
            run.sym_reset(700, SHORTEST_SYM_RESET)
            run.wait_sym_reset_over()
        else:
            run.apb_reset(run.apb_now() + 1, SHORTEST_APB_RESET)
            run.run_to_apb(run.apb_now() + 6)
        run.wait_config()
        return run.model

    def test_symbol_reset_alone_after_an_odd_number_of_writes_keeps_the_apb_values(self):
        model = self.reset_run([(ADDR_CTRL, CTRL_LOOP_OFF)], "sym")
        self.assertEqual(model.apb.regs.loop_en, 0)
        self.assertEqual(model.cfg, model.apb.regs)

    def test_symbol_reset_alone_after_an_even_number_of_writes_keeps_the_apb_values(self):
        model = self.reset_run([(ADDR_CTRL, CTRL_LOOP_OFF), (ADDR_LOOP, 6 | (9 << 8))], "sym")
        self.assertEqual((model.apb.regs.loop_en, model.apb.regs.kp), (0, 6))
        self.assertEqual(model.cfg, model.apb.regs)

    def test_apb_reset_alone_sends_the_reset_values(self):
        for writes in ([(ADDR_CTRL, CTRL_LOOP_OFF)], [(ADDR_CTRL, CTRL_LOOP_OFF), (ADDR_LOOP, 6)]):
            model = self.reset_run(writes, "apb")
            self.assertEqual(model.apb.regs, CONFIG_RESET)
            self.assertEqual(model.cfg, CONFIG_RESET)

    def test_checked_outputs_do_not_depend_on_the_power_up_state(self):
        results = []
        for seed in (21, 22, 23):
            run = CaseRun("test", 1200, seed)
            run.rng = np.random.default_rng(5)
            start_run(run, SHORTEST_SYM_RESET, SHORTEST_JOINT_APB_RESET)
            count = run.cycles
            sym_i, sym_q = symbols(run.rng, uniform_points(run.rng, count, run.width), np.full(count, 0.1),
                                   offset_table({(0, 2): (2, 1)}), 0.6)
            run.traffic(0, count, sym_i, sym_q, 1)
            for line in range(8, 110, 6):
                run.read(ADDR_STATUS, line)
                run.read(ADDR_VALID_COUNT)
            run.run_to(count)
            care = run.out_care
            results.append((run.out_checked.copy(), run.out_valid * run.out_checked, care,
                            np.where(care, run.out_lanes, 0), run.apb_out.copy()))
        for other in results[1:]:
            for first, second in zip(results[0], other):
                np.testing.assert_array_equal(first, second)
        self.assertGreater(results[0][4][:, 0].sum(), 10)


class Loaded(tuple):
    """A snapshot word that is told apart from an equal one loaded at another edge."""


class HandshakeLog:
    """Toggles, data register loads and landings of the simulated state of both handshakes.

    Every edge of either side counts one tick. A load puts a new object into the data register, so a
    landing names the load that it takes. Only a transfer start or a snapshot take makes a load that a
    landing may take, so a load in reset is left without a tick.
    """

    STEPS = ("config_apb_step", "config_sym_step", "snapshot_sym_step", "snapshot_apb_step")

    def __init__(self, model):
        self.model = model
        self.tick = 0
        self.loads = {}
        self.toggles = {"config": [], "snapshot": []}
        self.samples = {"config": [], "snapshot": []}
        self.landings = []
        self.steps = {name: getattr(mpic_model, name) for name in self.STEPS}
        self.patches = [mock.patch.object(mpic_model, name, getattr(self, name)) for name in self.STEPS]

    def __enter__(self):
        for patch in self.patches:
            patch.start()
        return self

    def __exit__(self, *error):
        for patch in self.patches:
            patch.stop()

    @staticmethod
    def fresh(kind, data):
        return mpic_model.Config(*data) if kind == "config" else Loaded(data)

    def send(self, kind, before, after, fresh, reset):
        self.tick += 1
        if after.data is not before.data:
            if after.data is not fresh:
                after = after._replace(data=self.fresh(kind, after.data))
            self.loads[id(after.data)] = (None if reset else self.tick, after.data)
        if after.req != before.req:
            self.toggles[kind].append(self.tick)
        return after

    def receive(self, kind, before, landing):
        """A landing belongs to the last toggle before the edge at which its synchronizer sampled req."""
        self.tick += 1
        self.samples[kind].append(self.tick)
        if not landing:
            return
        toggle = None
        if len(self.samples[kind]) > 2:
            made = [tick for tick in self.toggles[kind] if tick < self.samples[kind][-3]]
            toggle = made[-1] if made else None
        load = self.loads.get(id(before.data), (None,))[0]
        self.landings.append((kind, self.tick, toggle, load))

    def config_apb_step(self, s, reset, busy, regs, write):
        step = self.steps["config_apb_step"]
        if s is not self.model.cfg_hs.actual:
            return step(s, reset, busy, regs, write)
        fresh = self.fresh("config", regs)
        after, accepted = step(s, reset, busy, fresh, write)
        return self.send("config", s, after, fresh, reset), accepted

    def config_sym_step(self, s, reset):
        if s is self.model.cfg_hs.actual:
            self.receive("config", s, not reset and s.req2 != s.seen)
        return self.steps["config_sym_step"](s, reset)

    def snapshot_sym_step(self, s, *args):
        step = self.steps["snapshot_sym_step"]
        if s is not self.model.snap_hs.actual:
            return step(s, *args)
        fresh = self.fresh("snapshot", args[-1])
        return self.send("snapshot", s, step(s, *args[:-1], fresh), fresh, args[0])

    def snapshot_apb_step(self, s, reset, busy):
        if s is self.model.snap_hs.actual:
            self.receive("snapshot", s, not reset and s.sync2 != s.seen)
        return self.steps["snapshot_apb_step"](s, reset, busy)

    def checked(self, since):
        """Landings after a tick whose toggle was made after the log began."""
        return [landing for landing in self.landings if landing[1] > since and landing[2] is not None]


def apb_pending(state):
    return bool(state.pend or state.ack2 != state.req)


class HandshakeTest(unittest.TestCase):
    def test_symbol_reset_in_a_snapshot_transfer_lands_it_once_and_takes_the_next_snapshot_at_n_run(self):
        run = CaseRun("test", 1300, 13)
        n_run = start_run(run)
        settle_config(run, [(ADDR_CTRL, CTRL_LOOP_OFF)])
        block = n_run + 2 * mpic_model.BLOCK
        run.run_to(block)
        for delay in range(40):
            with self.subTest(delay=delay):
                trial = copy.deepcopy(run)
                start = block + delay
                restart = start + SHORTEST_SYM_RESET + 4
                trial.sym_reset(start, SHORTEST_SYM_RESET)
                states = {}

                def watch(run, cycle):
                    states[cycle] = (run.model.snap_hs.actual, run.model.cfg_hs.actual)

                watch(trial, trial.now - 1)
                trial.watchers.append(watch)
                trial.run_to(restart + 150)

                # one landing at most while the reset lasts
                seen = [states[cycle][0].seen for cycle in range(start - 1, restart + 1)]
                self.assertLessEqual(sum(a != b for a, b in zip(seen, seen[1:])), 1)

                # the snapshot of n_run, with block_count 0
                taken, before = states[restart][0], states[restart - 1][0]
                self.assertNotEqual(taken.req, before.req)
                self.assertEqual(taken.data[2], 0)

                # landed by the first edge at which STATUS shows the reload done
                done = min(cycle for cycle in states if cycle > restart and not apb_pending(states[cycle][1]))
                snapshot = states[done][0]
                self.assertEqual((snapshot.valid, snapshot.regs), (1, taken.data))

    def test_apb_reset_after_a_transfer_start_lands_the_word_in_flight_and_then_the_reset_values(self):
        word = CONFIG_RESET._replace(loop_en=0, kp=6, ki=9)
        for offset in (1, 2, 3):
            with self.subTest(offset=offset):
                run = CaseRun("test", 900, 14)
                start_run(run)
                settle_config(run, [(ADDR_CTRL, CTRL_LOOP_OFF)])
                run.write(ADDR_LOOP, 6 | (9 << 8))
                line = run.next_transfer_start()
                run.apb_reset(line + offset, SHORTEST_APB_RESET)
                states = []
                run.watchers.append(lambda run, cycle: states.append(run.model.cfg_hs.actual))
                run.run_to(run.cycles)
                landed = [after.cfg for before, after in zip(states, states[1:]) if after.seen != before.seen]
                changes = sum(after.cfg != before.cfg for before, after in zip(states, states[1:]))
                self.assertEqual(landed, [word, CONFIG_RESET])
                self.assertLessEqual(changes, 2)
                self.assertEqual(run.model.apb.regs, CONFIG_RESET)

    def test_every_landing_takes_the_data_loaded_with_its_toggle(self):
        for seed in range(3):
            with self.subTest(seed=seed):
                run = CaseRun("test", 3000, 30 + seed)
                rng = np.random.default_rng(seed)
                count = run.cycles
                sym_i, sym_q = symbols(rng, uniform_points(rng, count, run.width), np.zeros(count),
                                       offset_table({}), 0.6)
                run.traffic(0, count, sym_i, sym_q, 1)
                with HandshakeLog(run.model) as log:
                    n_run = start_run(run)
                    settle_config(run, [(ADDR_CTRL, CTRL_LOOP_OFF)])
                    since = log.tick

                    # APB reset with a configuration transfer in flight
                    run.write(ADDR_LOOP, 6 | (9 << 8))
                    run.apb_reset(run.next_transfer_start() + 1, SHORTEST_APB_RESET)
                    run.wait_config()

                    # symbol reset with a snapshot transfer in flight
                    block = n_run + mpic_model.BLOCK * (run.now // mpic_model.BLOCK + 1)
                    end = run.sym_reset(block + int(rng.integers(32)), SHORTEST_SYM_RESET)
                    run.run_to_apb(end)
                    run.wait_config()

                    # symbol reset with a configuration transfer in flight
                    run.write(ADDR_CTRL, 0b111)
                    line = run.next_transfer_start()
                    run.sym_reset(10 * line + int(rng.integers(-2, 24)), SHORTEST_SYM_RESET)
                    run.wait_sym_reset_over()
                    run.wait_config()

                    # both resets together, with a snapshot due
                    line = run.apb_now() + 4
                    run.apb_reset(line, SHORTEST_JOINT_APB_RESET)
                    run.sym_reset(10 * line, SHORTEST_SYM_RESET)
                    run.wait_sym_reset_over()
                    run.wait_config()
                    for line in range(run.apb_now() + 2, run.apb_lines - 12, 20):
                        run.read_snapshot(line)
                    run.run_to(count)
                checked = log.checked(since)
                self.assertGreater(len(checked), 8)
                self.assertEqual([landing for landing in checked if landing[3] != landing[2]], [])

    def test_both_resets_from_power_up_collapse_the_possible_states(self):
        # (rst_sym_n first line and length, apb_presetn first line and length), low together for 45 to 50 ns
        resets = ((0, SHORTEST_SYM_RESET, 0, SHORTEST_JOINT_APB_RESET), (20, SHORTEST_SYM_RESET, 0, 7),
                  (0, 60, 2, 5), (5, 50, 0, 6))
        for seed in range(4):
            for sym_start, sym_length, apb_start, apb_length in resets:
                with self.subTest(seed=seed, resets=(sym_start, apb_start)):
                    run = CaseRun("test", 300, 40 + seed)
                    run.rst_n[sym_start:sym_start + sym_length] = 0
                    run.apb[apb_start:apb_start + apb_length, 0] = 0
                    run.run_to(run.cycles)
                    self.assertEqual(len(run.model.cfg_hs.possible), 1)
                    self.assertEqual(len(run.model.snap_hs.possible), 1)
                    self.assertEqual(run.model.cfg, CONFIG_RESET)


class ApbTest(unittest.TestCase):
    def test_register_responses(self):
        run = CaseRun("test", 900, 12)
        start_run(run)
        line = run.settle()
        accesses = [
            (0, 0x001, 0, (0, 0x4D504900 + run.lanes)), (1, ADDR_CTRL, 0xFFFFFFFA, (0, 0)), (0, ADDR_CTRL, 0, (0, 0b010)),
            (1, ADDR_LOOP, 0x0000F3F5, (0, 0)), (0, ADDR_LOOP, 0, (0, 0x0305)), (1, 0x000, 5, (1, 0)),
            (1, ADDR_STATUS, 5, (1, 0)), (1, ADDR_VALID_COUNT, 5, (1, 0)), (0, 0x014, 0, (1, 0)),
            (1, 0x040, 1, (1, 0)), (0, 0xFFC, 0, (1, 0)), (0, ADDR_ID, 0, (0, 0x4D504900 + run.lanes)),
        ]
        access_lines = [run.access(write, addr, data, line + 2 * k) for k, (write, addr, data, _) in enumerate(accesses)]
        run.run_to(run.cycles)
        for access_line, (_, _, _, (err, data)) in zip(access_lines, accesses):
            self.assertEqual(tuple(run.apb_out[access_line]), (1, err, data))


class ArithmeticTest(unittest.TestCase):
    def test_update_rounds_half_up_and_saturates(self):
        self.assertEqual(leaky_update(1, 0, 8192, 14), 1)
        self.assertEqual(leaky_update(-1, 0, 8192, 14), 0)
        self.assertEqual(leaky_update(0, 3, 1, 17), 12)
        self.assertEqual(leaky_update(0, -3, 1, 17), -12)
        self.assertEqual(leaky_update((1 << 24) - 1, 122880, 1, 14), (1 << 24) - 1)
        self.assertEqual(leaky_update(-(1 << 24), -122880, 1, 14), -(1 << 24))

    def test_entry_rounds_half_up_and_saturates(self):
        cases = {1 << 16: 1, (1 << 16) - 1: 0, -(1 << 16): 0, -(1 << 16) - 1: -1,
                 (1 << 24) - 1: 127, -(1 << 24): -128}
        for tf, entry in cases.items():
            self.assertEqual(table_entry(tf), entry)


class TableTest(unittest.TestCase):
    def test_quarter_sine_table_rounds_half_away_from_zero(self):
        for m, value in enumerate(QUARTER_SINE):
            exact = 64 * math.sin(2 * math.pi * m / 256)
            self.assertEqual(value, int(math.floor(exact + 0.5)))


if __name__ == "__main__":
    unittest.main()
