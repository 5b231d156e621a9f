"""Writes the testbench's case files in tests/cases/ from the reference model."""

import argparse
import copy
import itertools
import pathlib
import sys

import numpy as np
from mpic_model import PARTS, leaky_update, slice_errors

from mpic_model import (
    ADDR_BLOCK_COUNT, ADDR_CTRL, ADDR_EST, ADDR_FLIP_COUNT, ADDR_FREQ, ADDR_ID, ADDR_LOOP,
    ADDR_PHASE, ADDR_STATUS, ADDR_VALID_COUNT, SNAPSHOT_ADDRS, Mpic, apb_line_count,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = np.array([-24, -8, 8, 24])
ADDR_NAMES = {
    ADDR_ID: "ID", ADDR_CTRL: "CTRL", ADDR_LOOP: "LOOP", ADDR_EST: "EST", ADDR_STATUS: "STATUS",
    ADDR_VALID_COUNT: "VALID_COUNT", ADDR_FLIP_COUNT: "FLIP_COUNT", ADDR_BLOCK_COUNT: "BLOCK_COUNT",
    ADDR_PHASE: "PHASE", ADDR_FREQ: "FREQ",
}


# Channel

def offset_table(entries):
    """Per-point interference offsets in LSB, from {(pol, point): (I, Q)}."""
    table = np.zeros((2, 16, 2))
    for (pol, point), value in entries.items():
        table[pol, point] = value
    return table


def uniform_points(rng, count, width, choices=None):
    if choices is None:
        return rng.integers(0, 16, (count, 2, width))
    points = np.empty((count, 2, width), np.int64)
    for pol in range(2):
        points[:, pol] = rng.choice(np.asarray(choices[pol]), (count, width))
    return points


def point_offsets(rng, low, high):
    """Offsets on all 32 points, low to high LSB in quarter steps.

    A point's offset has the opposite sign of the offset of every point whose index differs from its
    own in one bit, so an entry that takes a neighbour's symbols moves far. Which sign a point gets is
    drawn for each polarization, so that across runs every point sees both.
    """
    parity = np.array([bin(point).count("1") for point in range(16)]) + rng.integers(0, 2, (2, 1))
    sign = 1 - 2 * (parity % 2)
    magnitude = rng.integers(round(4 * low), round(4 * high) + 1, (2, 16, 2)) / 4
    return magnitude * sign[..., None] * np.array([1, -1])


def symbols(rng, points, phase, offsets, noise):
    """Ideal 16QAM points with their offsets, turned by the channel phase, noisy and clipped to 6 bits.

    The offsets are one table (polarization, point, I/Q) or one table per cycle.
    """
    pol = np.arange(2)[None, :, None]
    if offsets.ndim == 4:
        cycle = np.arange(len(points))[:, None, None]
        ideal_i = LEVELS[points >> 2] + offsets[cycle, pol, points, 0]
        ideal_q = LEVELS[points & 3] + offsets[cycle, pol, points, 1]
    else:
        ideal_i = LEVELS[points >> 2] + offsets[pol, points, 0]
        ideal_q = LEVELS[points & 3] + offsets[pol, points, 1]
    angle = np.asarray(phase, float).reshape(-1, 1, 1)
    turned_i = ideal_i * np.cos(angle) - ideal_q * np.sin(angle)
    turned_q = ideal_i * np.sin(angle) + ideal_q * np.cos(angle)
    if noise:
        turned_i = turned_i + rng.normal(0.0, noise, turned_i.shape)
        turned_q = turned_q + rng.normal(0.0, noise, turned_q.shape)
    sym_i = np.clip(np.rint(turned_i), -32, 31).astype(np.int64)
    sym_q = np.clip(np.rint(turned_q), -32, 31).astype(np.int64)
    return sym_i, sym_q


def bursts(rng, count, on_mean, off_mean):
    """A valid pattern of random bursts and gaps."""
    pattern = np.zeros(count, np.uint8)
    position, on = 0, True
    while position < count:
        length = int(rng.geometric(1.0 / (on_mean if on else off_mean)))
        pattern[position:position + length] = on
        position += length
        on = not on
    return pattern


# Hex files

def hex_lines(values, digits):
    """One line per row of values (rows, fields), field 0 in the lowest digits."""
    values = np.asarray(values, np.int64)
    if values.ndim == 1:
        values = values[:, None]
    shifts = 4 * np.arange(digits - 1, -1, -1)
    nibbles = (values[:, ::-1, None] >> shifts) & 15
    text = np.frombuffer(b"0123456789abcdef", np.uint8)[nibbles.reshape(len(values), -1)]
    newline = np.full((len(values), 1), ord("\n"), np.uint8)
    return np.hstack([text, newline]).tobytes()


def bits_to_nibbles(bits):
    """(rows, width) booleans, bit 0 first, to (rows, width / 4) nibbles, bit 0 in nibble 0."""
    rows, width = bits.shape
    weights = np.array([1, 2, 4, 8])
    return (bits.reshape(rows, width // 4, 4) * weights).sum(axis=2)


# Case run

# lanes of each polarization in one partition, the default of mpic_part and mpic_top
LANES = 6


class CaseRun:
    """Drives the model line by line like the testbench, and records stimulus and expected outputs."""

    def __init__(self, name, cycles, seed, lanes=LANES):
        self.name = name
        self.cycles = cycles
        self.lanes = lanes
        self.width = 8 * lanes
        self.model = Mpic(lanes, seed)
        self.rng = np.random.default_rng(seed + 7919)
        self.apb_lines = apb_line_count(cycles)

        self.rst_n = np.ones(cycles, np.uint8)
        self.valid = np.zeros(cycles, np.uint8)
        self.sym_i = np.zeros((cycles, 2, self.width), np.int64)
        self.sym_q = np.zeros((cycles, 2, self.width), np.int64)
        self.apb = np.zeros((self.apb_lines, 6), np.int64)
        self.apb[:, 0] = 1

        self.out_valid = np.zeros(cycles, np.uint8)
        self.out_checked = np.zeros(cycles, bool)
        self.out_lanes = np.zeros((cycles, 2, self.width), np.int64)
        self.out_care = np.zeros((cycles, 2, self.width), bool)
        self.apb_out = np.zeros((self.apb_lines, 3), np.int64)

        self.now = 0
        self.apb_next = 0
        self.events = []
        self.watchers = []
        self.extra_files = {}

    def note(self, cycle, text):
        self.events.append((cycle, text))

    # time

    def run_to(self, cycle):
        model = self.model
        cycle = min(cycle, self.cycles)
        while self.now < cycle:
            i = self.now
            if i % 10 == 0 and i // 10 < self.apb_lines:
                line = tuple(int(v) for v in self.apb[i // 10])
                self.apb_out[i // 10] = model.apb_response(line)
                model.apb_edge(line)
            # The next APB line drives apb_presetn half a cycle before its edge.
            if i % 10 == 5 and i // 10 + 1 < self.apb_lines:
                model.apb_pin(tuple(int(v) for v in self.apb[i // 10 + 1]))
            model.sym_edge(int(self.rst_n[i]), int(self.valid[i]), self.sym_i[i], self.sym_q[i])
            valid, checked, lanes, care = model.outputs()
            self.out_valid[i], self.out_checked[i] = valid, checked
            self.out_lanes[i], self.out_care[i] = lanes, care
            for watch in self.watchers:
                watch(self, i)
            self.now += 1

    def apb_now(self):
        """First APB line that the model has not yet used."""
        return -(-self.now // 10)

    def run_to_apb(self, line):
        self.run_to(10 * line)

    # symbol side

    def sym_reset(self, start, length, text=""):
        """rst_sym_n low from a line; returns the first APB line whose access sees the reset over."""
        assert start >= self.now
        self.rst_n[start:start + length] = 0
        self.note(start, f"rst_sym_n low for {length} cycles{text}")
        release = start + length
        self.note(release + 4, "first accepted cycle after the symbol reset (n_run)")
        return -(-(release + 4) // 10) + 2

    def traffic(self, start, stop, sym_i, sym_q, valid):
        assert start >= self.now
        self.sym_i[start:stop] = sym_i
        self.sym_q[start:stop] = sym_q
        self.valid[start:stop] = valid

    def idle_random(self, start, stop):
        """Random data in the invalid cycles of a range."""
        idle = self.valid[start:stop] == 0
        shape = (stop - start, 2, self.width)
        self.sym_i[start:stop][idle] = self.rng.integers(-32, 32, shape)[idle]
        self.sym_q[start:stop][idle] = self.rng.integers(-32, 32, shape)[idle]

    # APB side

    def apb_reset(self, line, length, text=""):
        """apb_presetn low from an APB line; returns the first APB line at which the APB side runs."""
        assert line >= self.apb_now()
        self.apb[line:line + length, 0] = 0
        self.note(10 * line, f"apb_presetn low for {length} APB cycles from APB line {line}{text}")
        return line + length + 2

    def access(self, write, addr, data=0, line=None):
        """One APB3 transfer, setup phase at the given line or the next free one; returns the access line."""
        start = max(self.apb_next, self.apb_now(), line if line is not None else 0)
        if line is not None:
            assert start == line, f"APB line {line} is taken"
        for offset, enable in ((0, 0), (1, 1)):
            self.apb[start + offset, 1:] = (1, enable, write, addr, data)
        self.apb_next = start + 2
        what = f"write {ADDR_NAMES.get(addr, hex(addr))} = {data:#x}" if write else f"read {ADDR_NAMES.get(addr, hex(addr))}"
        self.note(10 * start, f"APB {what}, access phase at APB line {start + 1}")
        return start + 1

    def write(self, addr, data, line=None):
        return self.access(1, addr, data, line)

    def read(self, addr, line=None):
        return self.access(0, addr, 0, line)

    def read_snapshot(self, line=None):
        for addr in SNAPSHOT_ADDRS:
            line = self.read(addr, line)
            line = None if line is None else line + 1
        return line

    def config_idle(self):
        """No transfer pending, in flight or about to be asked for by the end of a symbol reset."""
        state = self.model.cfg_hs.actual
        settled = len(self.model.cfg_hs.possible) == 1
        return settled and not state.pend and state.ack2 == state.req and not state.busy2

    def wait_config(self):
        """Run until the configuration has reached the symbol side; returns the APB line."""
        line = max(self.apb_now(), self.apb_next)
        self.run_to_apb(line)
        while not self.config_idle():
            line += 1
            self.run_to_apb(line)
        return line

    def settle(self):
        """Run until the configuration handshake no longer depends on the power-up state and the APB side
        sees the symbol reset over, so that a write is taken."""
        line = self.apb_now()
        while len(self.model.cfg_hs.possible) > 1 or self.model.cfg_hs.actual.busy2:
            line += 1
            self.run_to_apb(line)
        self.note(10 * line, "configuration handshake free of the power-up state")
        return line

    def wait_sym_reset_over(self):
        """Run until the APB side has seen the symbol busy flag rise and fall; returns the first line that sees it low."""
        line = self.apb_now()
        for level in (1, 0):
            self.run_to_apb(line)
            while self.model.cfg_hs.actual.busy2 != level:
                line += 1
                self.run_to_apb(line)
        return line

    def next_transfer_start(self):
        """APB line at which the next configuration transfer starts, found on a copy of the model."""
        model = copy.deepcopy(self.model)
        for i in range(self.now, self.cycles):
            if i % 10 == 0 and i // 10 < self.apb_lines:
                line = tuple(int(v) for v in self.apb[i // 10])
                before = model.cfg_hs.actual.req
                model.apb_response(line)
                model.apb_edge(line)
                if model.cfg_hs.actual.req != before:
                    return i // 10
            # The next APB line drives apb_presetn half a cycle before its edge.
            if i % 10 == 5 and i // 10 + 1 < self.apb_lines:
                model.apb_pin(tuple(int(v) for v in self.apb[i // 10 + 1]))
            model.sym_edge(int(self.rst_n[i]), int(self.valid[i]), self.sym_i[i], self.sym_q[i])
        return None

    # files

    def check_resets(self):
        """Every reset pulse at least its shortest length, overlapping pulses low together long enough, others apart."""
        sym = low_pulses(self.rst_n, 0.5, 1.0)
        apb = low_pulses(self.apb[:, 0], -4.5, 10.0)
        for begin, end in sym:
            if end - begin < SHORTEST_SYM_RESET and end < self.cycles:
                raise RuntimeError(f"run {self.name}: rst_sym_n low for {end - begin:g} ns from {begin:g} ns")
        for begin, end in apb:
            if end - begin < 10 * SHORTEST_APB_RESET and end < 10 * self.apb_lines - 4.5:
                raise RuntimeError(f"run {self.name}: apb_presetn low for {end - begin:g} ns from {begin:g} ns")
        for (sym_begin, sym_end), (apb_begin, apb_end) in itertools.product(sym, apb):
            together = min(sym_end, apb_end) - max(sym_begin, apb_begin)
            if 0 < together < SHORTEST_SYM_RESET:
                raise RuntimeError(f"run {self.name}: the resets are low together for only {together:g} ns"
                                   f" from {max(sym_begin, apb_begin):g} ns")
            if -SHORTEST_SYM_RESET < together <= 0:
                raise RuntimeError(f"run {self.name}: the resets are only {-together:g} ns apart"
                                   f" at {min(sym_end, apb_end):g} ns")

    def finish(self, folder, header):
        self.run_to(self.cycles)
        self.check_resets()
        folder.mkdir(parents=True, exist_ok=True)
        sym_ctl = (self.rst_n.astype(np.int64) << 1) | self.valid
        out_ctl = (self.out_checked.astype(np.int64) << 1) | (self.out_valid & self.out_checked)
        lanes = np.where(self.out_care, self.out_lanes, 0)
        care = bits_to_nibbles(self.out_care.reshape(self.cycles, 2 * self.width))
        sym_x = ((self.sym_i[:, 0] & 63) << 6) | (self.sym_q[:, 0] & 63)
        sym_y = ((self.sym_i[:, 1] & 63) << 6) | (self.sym_q[:, 1] & 63)
        apb = self.apb
        apb_in = (
            (apb[:, 0] << 47) | (apb[:, 1] << 46) | (apb[:, 2] << 45) | (apb[:, 3] << 44)
            | ((apb[:, 4] & 0xFFF) << 32) | (apb[:, 5] & 0xFFFFFFFF)
        )
        apb_out = (self.apb_out[:, 0] << 33) | (self.apb_out[:, 1] << 32) | self.apb_out[:, 2]
        files = {
            "length.hex": hex_lines(np.array([self.cycles, self.apb_lines]), 8),
            "sym_ctl.hex": hex_lines(sym_ctl, 1),
            "sym_x.hex": hex_lines(sym_x, 3),
            "sym_y.hex": hex_lines(sym_y, 3),
            "out_ctl.hex": hex_lines(out_ctl, 1),
            "out_care.hex": hex_lines(care, 1),
            "out_x.hex": hex_lines(lanes[:, 0], 4),
            "out_y.hex": hex_lines(lanes[:, 1], 4),
            "apb_in.hex": hex_lines(apb_in, 12),
            "apb_out.hex": hex_lines(apb_out, 9),
        }
        files.update(self.extra_files)
        for name, data in files.items():
            (folder / name).write_bytes(data)

        checked_lanes = int(self.out_care.sum())
        valid_out = int((self.out_valid & self.out_checked).sum())
        accesses = int(self.apb_out[:, 0].sum())
        if not (checked_lanes and valid_out and accesses):
            raise RuntimeError(f"run {self.name} checks no output lane, valid output or APB access")
        lines = [
            f"Generated by model/cases.py (run {self.name}); regenerate, never edit.",
            header,
            f"{self.cycles} clk_sym lines, {self.apb_lines} apb_pclk lines, LANES = {self.lanes}.",
            f"{int(self.valid.sum())} input cycles driven valid, {valid_out} valid output cycles,"
            f" {checked_lanes} checked output lanes, {accesses} checked APB accesses.",
            "",
        ]
        lines += [f"cycle {cycle:5d}: {text}" for cycle, text in sorted(self.events, key=lambda e: e[0])]
        (folder / "events.txt").write_text("\n".join(lines) + "\n")
        size = sum(len(data) for data in files.values())
        return size


# Shortest reset pulses. rst_sym_n must last 30 clk_sym cycles and also five clk_sym cycles plus four apb_pclk
# cycles, which is 45 ns. Where the two resets overlap, both stay low together for at least that long, so with
# both falling at one instant apb_presetn needs five APB lines.
SHORTEST_SYM_RESET = 45
SHORTEST_APB_RESET = 3
SHORTEST_JOINT_APB_RESET = 5


def low_pulses(levels, start, period):
    """(begin, end) in ns of every run of low lines, line k driven at start + k * period."""
    edges = np.flatnonzero(np.diff(np.r_[1, levels, 1]))
    return [(max(0.0, start + period * a), start + period * b) for a, b in zip(edges[::2], edges[1::2])]


def start_run(run, sym_length=50, apb_length=6):
    """Both resets from the first line; returns n_run."""
    run.rst_n[:sym_length] = 0
    run.apb[:apb_length, 0] = 0
    run.note(0, f"rst_sym_n low for {sym_length} cycles and apb_presetn low for {apb_length} APB cycles")
    n_run = sym_length + 4
    run.note(n_run, "first accepted cycle (n_run), block 0 starts")
    return n_run


def coefficient_watch(label, begin, end):
    """Notes every change of the rotator coefficients between two cycles."""
    def watch(run, cycle):
        coef = (run.model.part.cos, run.model.part.sin)
        if begin < cycle < end and watch.last != coef:
            run.note(cycle, f"{label}: rotator coefficients change to {coef}")
        watch.last = coef
    watch.last = None
    return watch


def config_watch(name, begin):
    """Notes every change of a configuration bit at the partitions' input registers from a cycle on."""
    def watch(run, cycle):
        value = getattr(run.model.part, name)
        if cycle > begin and watch.last != value:
            run.note(cycle, f"{name} {value} at the partitions' input registers")
        watch.last = value
    watch.last = None
    return watch


# Runs

def run_workload(seed):
    run = CaseRun("workload", 3000, seed)
    rng = run.rng
    n_run = start_run(run)
    count = run.cycles
    offsets = point_offsets(rng, 2, 5)
    phase = 0.05 + 8e-5 * np.arange(count)
    sym_i, sym_q = symbols(rng, uniform_points(rng, count, run.width), phase, offsets, 0.6)
    run.traffic(0, count, sym_i, sym_q, 1)
    run.note(0, "every cycle valid; slow phase ramp 0.05 rad + 8e-5 rad per cycle; offsets of 2 to 5 LSB on every point")
    for addr in (ADDR_ID, ADDR_CTRL, ADDR_LOOP, ADDR_EST):
        run.read(addr, None if addr != ADDR_ID else 10)
    run.read(ADDR_STATUS)
    for addr in (ADDR_ID, ADDR_STATUS, ADDR_VALID_COUNT, 0x040):
        run.write(addr, 0x5A5A5A5A)
    for addr in (0x014, 0x044, 0xFFC, ADDR_CTRL | 1, ADDR_LOOP | 3):
        run.read(addr)
    run.write(ADDR_CTRL, 0xFFFFFFFF)
    run.read(ADDR_CTRL)
    for line in range(60, run.apb_lines - 16, 40):
        run.read(ADDR_STATUS, line)
        run.read_snapshot()
    run.note(n_run + 264, "first valid output")
    return run, "Sustained workload: every cycle valid, offsets on some points and a slow phase ramp."


def run_gaps(seed):
    run = CaseRun("gaps", 2000, seed)
    rng = run.rng
    start_run(run)
    count = run.cycles
    offsets = point_offsets(rng, 1.5, 4)
    sym_i, sym_q = symbols(rng, uniform_points(rng, count, run.width), np.full(count, 0.08), offsets, 0.6)
    valid = bursts(rng, count, 20, 10)
    run.traffic(0, count, sym_i * valid[:, None, None], sym_q * valid[:, None, None], valid)
    half = count // 2
    run.idle_random(half, count)
    run.note(0, "random valid bursts and gaps, idle data zero; offsets of 1.5 to 4 LSB on every point")
    run.note(half, "idle data random from here")
    for line in range(30, run.apb_lines - 16, 45):
        run.read(ADDR_STATUS, line)
        run.read_snapshot()
    return run, "Random valid gaps, first with zero idle data and then with random idle data."


def run_rare(seed):
    run = CaseRun("rare", 2200, seed)
    rng = run.rng
    n_run = start_run(run)
    count = run.cycles
    common = [[p for p in range(16) if p != 6], [p for p in range(16) if p != 9]]
    points = uniform_points(rng, count, run.width, common)

    # rare uses of X point 6 (entry 6) and Y point 9 (entry 25), a few lanes in a few cycles
    uses = []
    for block, phases in ((0, (60, 130)), (1, (100,)), (3, (20, 90, 200)), (5, (150,)), (7, (70,))):
        for beta in phases:
            cycle = n_run + 256 * block + beta
            if cycle < count:
                lanes = rng.choice(run.width, size=int(rng.integers(1, 4)), replace=False)
                points[cycle, 0, lanes] = 6
                points[cycle, 1, lanes] = 9
                uses.append(cycle)
    offsets = offset_table({(0, 6): (2, -1), (1, 9): (-1.5, 2), (0, 1): (1, 0)})
    sym_i, sym_q = symbols(rng, points, np.zeros(count), offsets, 0.5)

    # gaps over the slot cycles of entries 6 and 25, and over some others
    valid = np.ones(count, np.uint8)
    beta = (np.arange(count) - n_run) % 256
    for t in (6, 25, 13):
        valid[(beta >= 8 * t) & (beta < 8 * t + 8)] = 0
    valid &= bursts(rng, count, 40, 4)
    valid[uses] = 1
    run.traffic(0, count, sym_i, sym_q, valid)
    run.note(0, "X point 6 and Y point 9 used rarely; valid gaps over the slots of entries 6, 13 and 25")
    for cycle in uses:
        run.note(cycle, "rare points used")
    for line in range(40, run.apb_lines - 16, 50):
        run.read_snapshot(line)
    return run, "Rarely used points, with valid gaps over their slot cycles."


def run_offsets(seed, name, leak_sel, cycles):
    run = CaseRun(name, cycles, seed)
    rng = run.rng
    start_run(run)
    count = run.cycles
    run.write(ADDR_CTRL, 0b011, run.settle())
    run.write(ADDR_EST, leak_sel)
    line = run.wait_config()
    run.read(ADDR_EST)
    run.read(ADDR_STATUS)
    begin = 10 * line + 10
    choices = [[5, 10], [0, 15]]
    offsets = offset_table({(0, 5): (3, -0.5), (0, 10): (-3, 1.25), (1, 0): (0.75, -2), (1, 15): (-1.5, 0.25)})
    points = uniform_points(rng, count - begin, run.width, choices)
    sym_i, sym_q = symbols(rng, points, np.zeros(count - begin), offsets, 0.6)
    run.traffic(begin, count, sym_i, sym_q, 1)
    run.note(begin, f"traffic on X points 5 and 10 and Y points 0 and 15 with small offsets, leak {14 + leak_sel}")
    for line in range(begin // 10 + 40, run.apb_lines - 16, 60):
        run.read(ADDR_STATUS, line)
        run.read_snapshot()
    return run, f"Small positive and negative offsets at leak_sel {leak_sel}, cancelling on and the loop off."


def run_half(seed):
    run = CaseRun("half", 2200, seed)
    rng = run.rng
    start_run(run)
    count = run.cycles
    run.write(ADDR_CTRL, 0b011, run.settle())
    begin = 10 * run.wait_config() + 10
    choices = [[2], [11]]
    offsets = offset_table({(0, 2): (-2, 1), (1, 11): (-0.75, -2.5)})
    points = uniform_points(rng, count - begin, run.width, choices)
    sym_i, sym_q = symbols(rng, points, np.zeros(count - begin), offsets, 0.6)
    valid = (rng.random(count - begin) < 0.5).astype(np.uint8)
    run.traffic(begin, count, sym_i, sym_q, valid)
    run.note(begin, "about half the cycles valid, X point 2 and Y point 11 with offsets")
    for line in range(begin // 10 + 30, run.apb_lines - 16, 50):
        run.read_snapshot(line)
    return run, "About half the cycles valid; the entries converge to the offsets."


# cycles of the first part of concentrate, which ends where the run ended before the full windows
CONCENTRATE_END = 1800


def run_concentrate(seed):
    run = CaseRun("concentrate", 5580, seed)
    rng = run.rng
    n_run = start_run(run)
    count = CONCENTRATE_END
    run.write(ADDR_CTRL, 0b011, run.settle())
    begin = 10 * run.wait_config() + 10
    points = np.empty((count - begin, 2, run.width), np.int64)
    points[:, 0] = 15
    points[:, 1] = 0
    offsets = offset_table({(0, 15): (2.5, -1), (1, 0): (-3, 0.5)})
    sym_i, sym_q = symbols(rng, points, np.zeros(count - begin), offsets, 0.6)
    run.traffic(begin, count, sym_i, sym_q, 1)
    run.watchers.append(config_watch("cancel_en", begin))
    run.note(begin, "every X symbol on point 15 and every Y symbol on point 0,"
                    f" n = {8 * run.lanes * 240:,} per window")

    # A window of one point counts 8 * LANES * 240 symbols, up to 15,360 below 2^14. No update may pass its
    # window's mean, so entries 15 and 16 keep the signs of their offsets on the way to them.
    signs = np.array([[1, -1], [-1, 1]])

    def no_overshoot(run, cycle):
        if not begin <= cycle < count:
            return
        est = run.model.est
        if (est.tf[[15, 16]] * signs < 0).any():
            raise RuntimeError(f"concentrate: Tf of entry 15 or 16 changes sign at cycle {cycle}")
        merging, t, (s_i, s_q, n), _ = est.merge
        if not merging or t not in (15, 16) or not n:
            return
        no_overshoot.largest = max(no_overshoot.largest, n)
        for old, s in zip(est.tf[t], (s_i, s_q)):
            new = leaky_update(int(old), s, n, UPDATE_LEAK + run.model.cfg.leak_sel)
            mean = 4 * s * (1 << 17) / n
            if (new - mean) * (old - mean) < 0 and abs(new - mean) > 1:
                raise RuntimeError(f"concentrate: the update of entry {t} with n = {n} passes its mean at cycle"
                                   f" {cycle}")

    no_overshoot.largest = 0
    run.watchers.append(no_overshoot)
    full_windows(run, n_run, count)

    # cancellation off for a stretch once the entries have settled, then on again
    off_line, on_line = 100, 130
    for line in range(begin // 10 + 30, off_line - 10, 40):
        run.read_snapshot(line)
    run.write(ADDR_CTRL, 0b010, off_line)
    run.read(ADDR_CTRL)
    run.wait_config()
    part = run.model.part
    if not (part.table_i[:, 15] >= 8).all() or not (part.table_i[:, 16] <= -8).all():
        raise RuntimeError("concentrate: the entries have not settled when cancellation goes off")
    if no_overshoot.largest != 8 * run.lanes * 240:
        raise RuntimeError(f"concentrate: the windows of entries 15 and 16 count at most {no_overshoot.largest}")
    run.read_snapshot(run.apb_now() + 6)
    run.write(ADDR_CTRL, 0b011, on_line)
    run.read(ADDR_CTRL)
    run.wait_config()
    for line in range(run.apb_now() + 6, run.apb_lines - 16, 40):
        run.read_snapshot(line)
    return run, ("Every symbol on one point per polarization; the entries settle without overshoot, and"
                 " cancellation is switched off for a stretch and on again.")


# The merged phase error sums 16 * LANES lanes, so the loop's gain rises with LANES. Above 6 lanes phase_step
# ends with a phase step at the highest gains that the specification calls stable at both 13 and 18 cycles of
# loop delay, and tracking runs with the loop closed. The 6-lane files are released, so they keep their parts.
LOOP_GAIN_PARTS = LANES > 6
PULL_IN_GAINS = 3 | (10 << 8)
HIGHEST_GAINS = 2 | (10 << 8)

# The offsets of tracking, up to 6.5 LSB, take some symbols near a decision boundary, and the decided loop then
# locks falsely at about 0.3 rad for a channel phase above about 0.07 rad. Its loop therefore holds a small
# phase, and the pull-in to a frequency offset stays in phase_step.
TRACKING_PHASE = 0.05


def residual_watch(phase):
    """Keeps the residual phase of every cycle: the channel phase plus the loop's correction.

    The coefficients used for cycle n come from phi after edge n - 3, so the watcher takes phi at every edge.
    """
    def watch(run, cycle):
        if cycle < len(phase):
            watch.phi[cycle] = run.model.loop.phi

    def residual(begin, end):
        correction = watch.phi[begin - 3:end - 3] * (2 * np.pi / (1 << 24))
        return np.angle(np.exp(1j * (phase[begin:end] + correction)))

    watch.phi = np.zeros(len(phase), np.int64)
    watch.residual = residual
    return watch


def check_settled(run, watch, begin, end, limit, what):
    worst = float(np.abs(watch.residual(begin, end)).max())
    if worst > limit:
        raise RuntimeError(f"{run.name}: {what}, the residual phase reaches {worst:.3f} rad between cycles"
                           f" {begin} and {end}, not within {limit}")


def run_phase_step(seed):
    run = CaseRun("phase_step", 3800 if LOOP_GAIN_PARTS else 2800, seed)
    rng = run.rng
    n_run = start_run(run)
    count = run.cycles
    steps = (700, 1200)
    offset_start, frequency = 1400, 0.006
    highest_step, highest_line = 3100, 300
    phase = np.zeros(count)
    phase[steps[0]:] = 0.2
    phase[steps[1]:] = 0.05
    phase[offset_start:] += frequency * np.arange(1, count - offset_start + 1)
    if LOOP_GAIN_PARTS:
        phase[highest_step:] += 0.2
    points = uniform_points(rng, count, run.width)
    sym_i, sym_q = symbols(rng, points, phase, offset_table({}), 0.0)
    run.traffic(0, count, sym_i, sym_q, 1)
    run.watchers.append(coefficient_watch("loop", n_run, offset_start))
    residual = residual_watch(phase)
    run.watchers.append(residual)
    run.extra_files["step.hex"] = hex_lines(np.array([steps[0]]), 8)
    run.note(steps[0], "channel phase steps from 0 to 0.2 rad; first symbol with the new phase")
    run.note(steps[0] + 14, "first edge at which that symbol can move the rotator coefficients (n + 14)")
    run.note(steps[1], "channel phase steps from 0.2 to 0.05 rad")
    run.note(offset_start, f"carrier frequency offset of {frequency} rad per cycle, a full turn in"
                           f" {2 * np.pi / frequency:.0f} cycles")
    if LOOP_GAIN_PARTS:
        run.note(highest_step, "channel phase steps by 0.2 rad on top of the frequency offset, at kp = 2 and ki = 10")
    gains_line = 132
    for line in range(40, gains_line, 40):
        run.read(ADDR_PHASE, line)
        run.read(ADDR_FREQ)

    # Faster gains for the offset, because at the reset gains the loop fails to pull in to it.
    run.write(ADDR_LOOP, PULL_IN_GAINS, gains_line)
    run.read(ADDR_LOOP)
    for line in range(160, run.apb_lines - 16, 40):
        if LOOP_GAIN_PARTS and line == highest_line + 20:
            run.write(ADDR_LOOP, HIGHEST_GAINS, highest_line)
            run.read(ADDR_LOOP)
        run.read(ADDR_PHASE, line)
        run.read(ADDR_FREQ)

    # full turn of phi
    indices = set()

    def watch(run, cycle):
        if cycle < offset_start:
            return
        index = run.model.loop.phi >> 16
        if indices and index >> 6 != watch.quadrant:
            run.note(cycle, f"loop phase index phi[23:16] = {index} enters quadrant {index >> 6}")
        watch.quadrant = index >> 6
        indices.add(index)

    run.watchers.append(watch)
    run.run_to(count)
    settled = -frequency * (1 << 24) / (2 * np.pi)
    if len(indices) < 256 or abs(run.model.loop.nu - settled) > 0.02 * abs(settled):
        raise RuntimeError(f"phase_step: the loop reached {len(indices)} of 256 phase indices and ended at"
                           f" nu = {run.model.loop.nu}, not near {settled:.0f}")

    # The noise-free constellation leaves a dead zone of about 0.02 rad, in which the loop stops.
    check_settled(run, residual, steps[0] + 250, steps[1], 0.03, "after the first step at the reset gains")
    check_settled(run, residual, offset_start + 400, 2800, 0.03, "on the frequency offset at kp = 3 and ki = 10")
    if LOOP_GAIN_PARTS:
        check_settled(run, residual, highest_step + 150, count, 0.03, "after the step at kp = 2 and ki = 10")
    header = ("Steps of the channel phase, then a carrier frequency offset that turns phi through every"
              " quadrant; the noise-free constellation keeps phi still until the first step.")
    if LOOP_GAIN_PARTS:
        header += " Then a step at the highest gains stable at 18 cycles of loop delay."
    return run, header


def run_sym_reset(seed):
    run = CaseRun("sym_reset", 2800, seed)
    rng = run.rng
    start_run(run)
    count = run.cycles
    offsets = point_offsets(rng, 2, 5)
    sym_i, sym_q = symbols(rng, uniform_points(rng, count, run.width), np.full(count, 0.15), offsets, 0.6)
    run.traffic(0, count, sym_i, sym_q, 1)
    run.note(0, "every cycle valid, also through the resets; channel phase 0.15 rad; offsets of 2 to 5 LSB on every point")

    # one write (odd), then a symbol reset in mid-traffic
    run.write(ADDR_LOOP, 7 | (12 << 8), run.settle())
    run.wait_config()
    run.read(ADDR_STATUS)
    run.read_snapshot(40)
    end = run.sym_reset(610, 60, ", after one configuration write (odd), loop gain kp = 7")
    run.read(ADDR_VALID_COUNT, 63)
    run.write(ADDR_CTRL, 0b111, 65)
    run.read(ADDR_VALID_COUNT, end - 3)
    run.read(ADDR_VALID_COUNT, end - 1)
    run.read(ADDR_STATUS)
    assert run.wait_sym_reset_over() == end
    run.note(10 * end, f"first APB access phase that sees the symbol reset over: APB line {end}")
    run.wait_config()

    # second write (even), then a symbol reset in mid-traffic
    run.write(ADDR_CTRL, 0b011, 100)
    run.wait_config()
    end = run.sym_reset(1250, 50, ", after two configuration writes (even), loop off")
    run.read(ADDR_BLOCK_COUNT, 127)
    run.write(ADDR_CTRL, 0b011, end - 1)
    run.read(ADDR_BLOCK_COUNT)
    assert run.wait_sym_reset_over() == end
    run.note(10 * end, f"first APB access phase that sees the symbol reset over: APB line {end}")
    run.wait_config()

    # third write (odd), and a symbol reset while its transfer is in flight
    line = run.write(ADDR_CTRL, 0b111, 185)
    run.run_to_apb(line + 1)
    end = run.sym_reset(10 * (line + 1) + 1, 47, ", in mid-handshake of the third configuration write (odd)")
    run.read(ADDR_PHASE, line + 3)
    run.read(ADDR_FREQ, end)
    assert run.wait_sym_reset_over() == end
    run.wait_config()
    run.read(ADDR_STATUS)
    run.read(ADDR_LOOP)

    # learning again at leak 15
    run.write(ADDR_EST, 1)
    run.wait_config()
    run.read(ADDR_EST)
    for line in range(run.apb_now() + 20, run.apb_lines - 16, 20):
        run.read_snapshot(line)
    return run, "Symbol reset alone: mid-traffic, mid-handshake, after odd and even numbers of writes."


def run_apb_reset(seed):
    run = CaseRun("apb_reset", 2200, seed)
    rng = run.rng
    start_run(run)
    count = run.cycles
    offsets = offset_table({(0, 4): (1, -1), (0, 11): (-2, 0), (1, 2): (0, 2), (1, 13): (-1.5, 1)})
    sym_i, sym_q = symbols(rng, uniform_points(rng, count, run.width), np.full(count, -0.12), offsets, 0.6)
    run.traffic(0, count, sym_i, sym_q, 1)
    run.note(0, "every cycle valid; channel phase -0.12 rad")

    # two writes (even), then an APB reset in mid-traffic
    run.write(ADDR_CTRL, 0b011, run.settle())
    run.wait_config()
    run.write(ADDR_LOOP, 6 | (11 << 8))
    run.wait_config()
    run.read_snapshot(50)
    first = run.apb_reset(70, 4, ", after two configuration writes (even), loop off and kp = 6")
    run.read(ADDR_CTRL, 70)
    run.read(ADDR_VALID_COUNT, 72)
    run.read(ADDR_CTRL, first - 1)
    run.read(ADDR_STATUS)
    run.read(ADDR_VALID_COUNT)
    run.wait_config()
    run.read(ADDR_LOOP)
    run.read(ADDR_STATUS)

    # one write (odd), then an APB reset while its transfer is in flight
    line = run.write(ADDR_CTRL, 0b011, 110)
    first = run.apb_reset(line + 2, 3, ", in mid-handshake of a configuration write (odd)")
    run.write(ADDR_CTRL, 0b011, first)
    run.read(ADDR_STATUS)
    run.wait_config()
    run.read(ADDR_CTRL)

    # leak 16 until the APB reset
    run.write(ADDR_EST, 2)
    run.wait_config()

    # an APB reset with a snapshot due, then reads until the next snapshot lands
    run.write(ADDR_LOOP, 5 | (12 << 8), 150)
    run.wait_config()
    line = run.apb_now() + 2
    first = run.apb_reset(line, 5, ", during traffic with a snapshot due")
    run.read(ADDR_STATUS, line + 1)
    for line in range(first, first + 36, 3):
        run.read(ADDR_BLOCK_COUNT, line)
    run.read(ADDR_STATUS)
    run.wait_config()
    run.read(ADDR_EST)
    for line in range(run.apb_now() + 30, run.apb_lines - 16, 30):
        run.read_snapshot(line)
    return run, "APB reset alone: mid-traffic, mid-handshake, after odd and even numbers of writes."


def run_min_resets(seed):
    run = CaseRun("min_resets", 15000, seed)
    rng = run.rng
    start_run(run, SHORTEST_SYM_RESET, SHORTEST_JOINT_APB_RESET)
    count = run.cycles
    sym_i, sym_q = symbols(rng, uniform_points(rng, count, run.width), np.full(count, 0.15), offset_table({}), 0.6)
    valid = bursts(rng, count, 30, 5)
    run.traffic(0, count, sym_i, sym_q, valid)
    run.note(0, "both resets at their shortest together from a random start state; valid bursts; channel phase"
                " 0.15 rad")

    # configuration that every reload must restore
    run.write(ADDR_CTRL, 0b011, run.settle())
    run.wait_config()

    # each reset alone and both together, at the shortest length
    run.run_to(300)
    end = run.sym_reset(300, SHORTEST_SYM_RESET, " (shortest), alone")
    run.read(ADDR_VALID_COUNT, end - 1)
    run.wait_config()
    first = run.apb_reset(run.apb_now() + 2, SHORTEST_APB_RESET, " (shortest), alone")
    run.read(ADDR_CTRL, first - 1)
    run.read(ADDR_STATUS)
    run.write(ADDR_CTRL, 0b011)
    run.wait_config()
    line = run.apb_now() + 2
    run.apb_reset(line, SHORTEST_JOINT_APB_RESET, ", together with rst_sym_n for the shortest 45 ns")
    end = run.sym_reset(10 * line, SHORTEST_SYM_RESET, " (shortest), together with apb_presetn")
    run.read(ADDR_STATUS, line + 1)
    run.write(ADDR_CTRL, 0b011, end - 1)
    run.wait_config()

    # rst_sym_n asserted in each cycle of a configuration transfer in turn
    run.write(ADDR_CTRL, 0b011)
    for offset in range(-2, 24):
        line = run.next_transfer_start()
        cycle = 10 * line + offset
        run.note(cycle, f"configuration transfer starts at APB line {line}; rst_sym_n falls {offset} cycles after")
        run.sym_reset(cycle, SHORTEST_SYM_RESET, " (shortest)")
        run.run_to(cycle + SHORTEST_SYM_RESET)

    # rst_sym_n asserted in each cycle of a snapshot transfer in turn, that of block 1 after the reset before.
    # The symbol side sees it acknowledged 20 to 31 cycles after it is taken. The snapshot of n_run, all zero,
    # must then land in place of it.
    n_run = cycle + SHORTEST_SYM_RESET + 4
    for offset in range(33):
        cycle = n_run + 256 + offset
        end = run.sym_reset(cycle, SHORTEST_SYM_RESET, f" (shortest), {offset} cycles after block 1 starts")
        run.read(ADDR_BLOCK_COUNT, end + 1)
        run.read(ADDR_VALID_COUNT)
        n_run = cycle + SHORTEST_SYM_RESET + 4
        run.run_to(n_run)
        req = run.model.snap_hs.actual.req
        run.run_to(n_run + 1)
        if run.model.snap_hs.actual.req == req:
            raise RuntimeError(f"min_resets: the symbol side takes no snapshot at n_run {n_run}")
    run.wait_sym_reset_over()
    run.wait_config()
    run.read(ADDR_STATUS)
    run.read(ADDR_CTRL)
    run.read_snapshot()

    # apb_presetn asserted in each APB cycle of a configuration transfer in turn, and the configuration restored
    for offset in range(4):
        run.write(ADDR_CTRL, 0b001 | (offset & 1) << 2)
        line = run.next_transfer_start()
        run.note(10 * line, f"configuration transfer starts at APB line {line}")
        first = run.apb_reset(line + offset, SHORTEST_APB_RESET, f" (shortest), {offset} APB cycles after")
        run.read(ADDR_STATUS, first)
        run.wait_config()
        run.read(ADDR_CTRL)
        run.write(ADDR_CTRL, 0b011)
        run.wait_config()
    for line in range(run.apb_now() + 20, run.apb_lines - 16, 25):
        run.read_snapshot(line)
    return run, ("Both resets at their shortest, alone and together, rst_sym_n in each cycle of a configuration"
                 " and of a snapshot transfer, and apb_presetn in each APB cycle of a configuration transfer.")


def owned_points(rng, count, start, n_run, lanes):
    """Points for each lane when every point is carried by the lanes of one partition at a time.

    The owner of a point moves on to the next partition at its entry's slot start, so that each guard
    and window holds the symbols of exactly one partition, and in eight blocks every partition owns
    every point once. X and Y points start with different owners.
    """
    points = np.empty((count, 2, 8 * lanes), np.int64)
    entry = 16 * np.arange(2)[:, None] + np.arange(16)[None, :]
    for i in range(count):
        period = (start + i - n_run - 8 * entry) // 256
        owner = (np.arange(16)[None, :] + 3 * np.arange(2)[:, None] + period) % 8
        for pol in range(2):
            for part in range(8):
                choices = np.flatnonzero(owner[pol] == part)
                points[i, pol, part * lanes:(part + 1) * lanes] = rng.choice(choices, lanes)
    return points


# Tf on the rounding edge between the entries -1 and -2. The subtraction rounds an entry of -1 away,
# and -2 moves every symbol of its point by one LSB, so that a single extra symbol with a negative
# error in a window shows at the outputs.
TF_EDGE = -3 << 16

# symbols of error -8 that take Tf from 0 to TF_EDGE, since an update from 0 adds 32 * S
CHARGE_SYMBOLS = TF_EDGE // (32 * -8)

# Tf just below that edge, entry -2. One unit more of S adds 32 to Tf and takes the entry back to -1,
# so that a small error of the other sign shows as well.
TF_BELOW = TF_EDGE - 4

# At TF_EDGE an update adds exactly 4 * (8 * S + 3 * n), so these five symbols take Tf to TF_BELOW.
STEP_DOWN_ERRORS = (0, 0, 0, -1, -1)

# Large errors for the guards and for accumulation off, on TF_EDGE and below it. Below it the error is +6
# and not +7, because a symbol on level 24 with +7 saturates at 31 after the correction of entry -2, so
# that a move to -1 would not show on it.
ERROR_EDGE = -8
ERROR_BELOW = 6


def entry_places(cycle, n_run, pol):
    """For the 16 entries of one polarization: whether a cycle lies in the entry's guard, and the block
    of that guard or of the window that holds the cycle."""
    offset = cycle - n_run - 8 * (16 * pol + np.arange(16))
    guard = offset % 256 < 16
    return guard, offset // 256 + ~guard


def guard_trap_traffic(rng, count, start, n_run, charge, lanes):
    """Points and errors (the same for I and Q) that set every entry to TF_EDGE, hold it there for one
    block, and then move it to TF_BELOW and hold it there.

    Windows before block `charge` carry error 0, so Tf stays 0. In its window of block `charge` each
    entry gets CHARGE_SYMBOLS symbols of error -8, earliest window end first, which moves Tf from 0 to
    exactly TF_EDGE whatever the count. Later windows carry groups of eight symbols of one lane with the
    errors 0, 0, 0, 0, 0, -1, -1, -1, which add 0 to 8 * S + 3 * n, so the update adds exactly 0 at
    TF_EDGE and, for fewer than 2,048 symbols, at TF_BELOW. In block `charge + 2` each entry also gets
    STEP_DOWN_ERRORS on five lanes of a cycle in another entry's guard, which takes it to TF_BELOW.
    Guard cycles put ERROR_EDGE on the points of the entries in their guard, in every partition,
    where the next window is that of block `charge + 1`, and ERROR_BELOW after that.
    """
    width = 8 * lanes
    points = np.zeros((count, 2, width), np.int64)
    errors = np.zeros((count, 2, width), np.int64)
    need = np.full((2, 16), CHARGE_SYMBOLS)
    step_down = np.ones((2, 16), bool)
    for i in range(count):
        cycle = start + i
        phase = (cycle - n_run) % 256
        if i == 0 or phase % 8 == 0:
            group = rng.integers(0, 16, (2, width))
        for pol in range(2):
            guard, block = entry_places(cycle, n_run, pol)

            # charge
            lane = 0
            for point in np.flatnonzero(~guard & (block == charge)):
                take = min(need[pol, point], width - lane)
                points[i, pol, lane:lane + take] = point
                errors[i, pol, lane:lane + take] = -8
                need[pol, point] -= take
                lane += take

            # step down, one entry in each guard cycle
            waiting = np.flatnonzero(~guard & (block == charge + 2) & step_down[pol])
            if guard.any() and len(waiting):
                take = len(STEP_DOWN_ERRORS)
                points[i, pol, lane:lane + take] = waiting[0]
                errors[i, pol, lane:lane + take] = STEP_DOWN_ERRORS
                step_down[pol, waiting[0]] = False
                lane += take

            # guard, then an error of 0 where Tf is still 0, then the balanced groups
            rest = np.arange(lane, width)
            if guard.any():
                trapped = np.flatnonzero(guard)
                chosen = trapped[(rest + cycle) % len(trapped)]
                points[i, pol, rest] = chosen
                errors[i, pol, rest] = np.where(block[chosen] <= charge, ERROR_EDGE, ERROR_BELOW)
            elif (block <= charge).any():
                points[i, pol, rest] = rng.choice(np.flatnonzero(block <= charge), len(rest))
            else:
                points[i, pol, rest] = group[pol, rest]
                errors[i, pol, rest] = -int(phase % 8 >= 5)
    if need.any():
        raise RuntimeError(f"tracking: {int(need.sum())} charge symbols found no place in their windows")
    if step_down.any():
        raise RuntimeError(f"tracking: {int(step_down.sum())} entries found no guard cycle for their step down")
    return points, errors


def lattice_symbols(points, errors):
    return LEVELS[points >> 2] + errors, LEVELS[points & 3] + errors


def guard_traps(run, start):
    """Entries held on TF_EDGE and then just below it, with large errors in every guard, and then a block
    with accumulation off; returns n_run of its symbol reset."""
    rng = run.rng
    run.sym_reset(start, 50, ", entries and Tf back to 0")
    n_run = start + 54
    run.wait_sym_reset_over()
    ready = 10 * run.wait_config()
    run.note(ready, "configuration reloaded: loop off, accumulation on, leak 14")

    # charge, one block on the edge, one block stepping below it and one block below it
    charge = -(-(ready + 8 - 16 - n_run) // 256) + 1
    first = n_run + 256 * (charge - 1) + 16
    quiet = n_run + 256 * (charge + 4)
    points, errors = guard_trap_traffic(rng, quiet - first, first, n_run, charge, run.lanes)
    sym_i, sym_q = lattice_symbols(points, errors)
    run.traffic(first, quiet, sym_i, sym_q, 1)
    run.note(first, f"every cycle valid, error 0 before the block {charge} windows, which set every Tf to"
                    f" {TF_EDGE} (entry -1) with error -8; error -8 in the guards that follow them")
    edge = n_run + 256 * (charge + 1)
    run.note(edge, f"block {charge + 1} windows close, balanced so that Tf holds on {TF_EDGE}; one guard symbol"
                   " counted, or one unit less in a sum, moves its entry to -2. Error +6 in every guard from here")
    below = edge + 256
    run.note(below, f"block {charge + 2} windows close, five more symbols in each take Tf to {TF_BELOW} (entry -2)")
    run.note(below + 256, f"block {charge + 3} windows close, balanced so that Tf holds on {TF_BELOW}; one guard"
                          " symbol counted, or one unit more in a sum, moves its entry to -1")

    run.run_to(below + 12)
    if not (run.model.est.tf == TF_EDGE).all():
        raise RuntimeError("tracking: an entry left TF_EDGE in the block that holds it there")
    run.run_to(quiet)
    if not (run.model.est.tf == TF_BELOW).all():
        raise RuntimeError("tracking: an entry missed TF_BELOW in the blocks that take it there and hold it")

    # Accumulation goes off during idle input, so that every group counted is whole.
    run.write(ADDR_CTRL, 0b001, -(-(quiet + 8) // 10))
    run.read(ADDR_CTRL)
    run.wait_config()
    while run.model.part.acc_en:
        run.run_to(run.now + 1)
    off = run.now + 8
    count = 320
    if off + count + 270 > run.cycles:
        raise RuntimeError("tracking: the guard traps run past the end of the run")
    points = rng.integers(0, 16, (count, 2, run.width))
    sym_i, sym_q = lattice_symbols(points, np.full(points.shape, ERROR_BELOW))
    run.traffic(off, off + count, sym_i, sym_q, 1)
    run.note(quiet, "input idle while accumulation goes off")
    run.note(off, "accumulation off: error +6 on every symbol of every point for 320 cycles")
    run.note(off + count, "input idle")
    for line in range(run.apb_now() + 2, (off + count) // 10 - 10, 30):
        run.read_snapshot(line)
    run.run_to(off + count)
    part = run.model.part
    if not (run.model.est.tf == TF_BELOW).all():
        raise RuntimeError("tracking: an entry left TF_BELOW in the guard traps")
    if not ((part.table_i == -2).all() and (part.table_q == -2).all()):
        raise RuntimeError("tracking: a table entry left -2 in the guard traps")
    return n_run


# Update traps. The update keeps bits 14 and up of Tf * 2^14 + 2^13 + S * 2^19 - n * Tf, so a fault that moves
# a low bit of its adder tree shows only where the dropped fraction sits next to a step. These windows land Tf
# on TF_EDGE with a fraction of 0, where anything lower takes the entry to -2, or one below TF_EDGE with a
# fraction of 2^14 - 1, where anything higher takes it back to -1.
UPDATE_LEAK = 14
FRACTION = 1 << UPDATE_LEAK

# errors of counted symbols, kept off -8 and +7 so that every symbol shows a move of its entry
ERROR_RANGE = (-7, 6)

# In the accumulator windows each partition adds three symbols of every entry, so that a window counts 24.
# Their cycles carry six of these symbols in each partition.
PATTERN_SYMBOLS = 3 * PARTS
PATTERN_LANES = 6

# Counts of the trap windows. The tree takes n in radix-4 digits, so the counts reach into the higher
# digits, and the last trap of one odd entry in each polarization has a count above 4,096. That trap comes
# in the block in which the even entries hold, which leaves the lanes for it. A window that sets up a trap
# has few symbols, so that every block fits in the lanes free of guards.
TRAP_COUNTS = (range(8, 300), range(8, 300), range(8, 300), range(200, 500), range(200, 500), range(500, 800),
               range(900, 1200), range(1100, 1400))
LARGE_TRAP_COUNTS = range(4096, 4400)
SET_COUNTS = range(8, 120)


def leak_step(tf, s, n):
    return leaky_update(tf, s, n, UPDATE_LEAK)


def sums_fit(s, n):
    return ERROR_RANGE[0] * n <= s <= ERROR_RANGE[1] * n


def reach_sum(tf, target, n):
    """S that takes Tf from tf to target with n symbols, or None."""
    rest = target - tf - (((FRACTION >> 1) - n * tf) >> UPDATE_LEAK)
    return rest // 32 if rest % 32 == 0 else None


def edge_sum(tf, n, up):
    """S that lands Tf on TF_EDGE with a fraction of 0, or on TF_EDGE - 1 with a fraction of 2^14 - 1."""
    numerator = TF_EDGE * FRACTION - up - tf * (FRACTION - n) - (FRACTION >> 1)
    return numerator >> 19 if numerator % (1 << 19) == 0 else None


def plan_edge_trap(rng, tf, up, counts, reach=40000):
    """A window that sets Tf up from tf and one that lands it on the edge, as (layout, n, S)."""
    options = []
    for n_trap in counts:
        # Tf * (2^14 - n) must be -2^13 - up modulo 2^19
        factor = FRACTION - n_trap
        power = (factor & -factor).bit_length() - 1
        wanted = -(FRACTION >> 1) - up
        if wanted % (1 << power):
            continue
        modulus = 1 << (19 - power)
        residue = (wanted >> power) * pow(factor >> power, -1, modulus) % modulus
        lowest = residue + (TF_EDGE - reach - residue) // modulus * modulus
        for middle in range(lowest, TF_EDGE + reach, modulus):
            s_trap = edge_sum(middle, n_trap, up)
            if s_trap is None or not sums_fit(s_trap, n_trap):
                continue
            for n_set in SET_COUNTS:
                s_set = reach_sum(tf, middle, n_set)
                if s_set is not None and sums_fit(s_set, n_set):
                    options.append((n_set + n_trap, n_set, s_set, n_trap, s_trap))
                    break
    if not options:
        raise RuntimeError(f"tracking: no update trap from Tf = {tf}")
    options.sort()
    cheap = [option for option in options if option[0] <= options[0][0] + 40]
    _, n_set, s_set, n_trap, s_trap = cheap[int(rng.integers(len(cheap)))]
    return [("spread", n_set, s_set), ("spread", n_trap, s_trap)]


def plan_reach(rng, tf, low, high):
    """A window that takes Tf from tf to a value drawn between low and high."""
    while True:
        n = int(rng.integers(40, 200))
        target = int(rng.integers(low, high))
        s = reach_sum(tf, target, n)
        if s is not None and sums_fit(s, n):
            return ("spread", n, s)


def update_trap_plans(rng):
    """Eight windows for each of the 32 entries, all from TF_BELOW; returns the windows and the Tf after each.

    Every entry first gets two windows for the accumulators. In the first each partition adds two sums of 0,
    so that an inverted bit k of an accumulator register sends 2^k too much, and Tf lands on TF_BELOW. In the
    second each partition adds a single sum of -1, so that an inverted bit k of the adder's output sends 2^k
    too little, and Tf lands just above TF_EDGE. Both hold at every k. Even entries then get two traps on
    TF_EDGE with a fraction of 0, and odd entries two traps on TF_EDGE - 1 with a fraction of 2^14 - 1.
    """
    # a start from which the sums of 0 land on TF_BELOW
    start = next(tf for tf in range(TF_BELOW - 12 * PATTERN_SYMBOLS - 40, TF_BELOW)
                 if leak_step(tf, 0, PATTERN_SYMBOLS) == TF_BELOW)

    plans, chains = [], []
    for t in range(32):
        windows, chain = [], []

        def add(*new):
            for layout, n, s in new:
                windows.append((layout, n, s))
                chain.append(leak_step(chain[-1] if chain else TF_BELOW, s, n))

        # accumulator windows
        while True:
            n = int(rng.integers(40, 200))
            s = reach_sum(TF_BELOW, start, n)
            if s is not None and sums_fit(s, n):
                break
        add(("spread", n, s), ("zero", PATTERN_SYMBOLS, 0), ("step", PATTERN_SYMBOLS, -PARTS))
        if chain[1] != TF_BELOW or not TF_EDGE <= chain[2] < TF_EDGE + 32 or chain[2] % 4:
            raise RuntimeError(f"tracking: the accumulator windows of entry {t} miss the edge")

        # traps, each count range once among the even and once among the odd entries of a polarization
        rank = (t % 16) // 2
        first = TRAP_COUNTS[rank]
        if t % 2 == 0:
            add(*plan_edge_trap(rng, chain[-1], 0, first))
            add(*plan_edge_trap(rng, chain[-1], 0, TRAP_COUNTS[(rank + 3) % len(TRAP_COUNTS)]))
            add(("spread", 0, 0))
        else:
            last = LARGE_TRAP_COUNTS if rank == 2 * (t // 16) + 1 else TRAP_COUNTS[0]
            add(plan_reach(rng, chain[-1], TF_EDGE - 12000, TF_EDGE + 12000))
            add(*plan_edge_trap(rng, chain[-1], 1, first))
            add(*plan_edge_trap(rng, chain[-1], 1, last))
        plans.append(windows)
        chains.append(chain)
    return plans, np.array(chains)


def split_errors(rng, n, s):
    """n errors within ERROR_RANGE that add up to s, not all equal."""
    base, extra = divmod(s, n)
    errors = np.array([base + 1] * extra + [base] * (n - extra))
    low, high = ERROR_RANGE
    for _ in range(n // 2):
        a, b = rng.integers(n, size=2)
        if a != b and errors[a] < high and errors[b] > low:
            errors[a] += 1
            errors[b] -= 1
    return rng.permutation(errors)


def update_trap_traffic(rng, plans, first, stop, n_run, block, lanes):
    """Points, errors (the same for I and Q) and valid flags for the update traps from cycle first to stop.

    At any cycle one polarization or both have entries in their guard. A valid cycle in which one has none
    needs a counted symbol in every lane of it, so those cycles are valid only as far as the windows have
    symbols for them. The phases 0 to 7 and 128 to 135, where both have one, are always valid and take what
    is left over. Every lane left free carries a point whose guard holds the cycle.
    """
    width = 8 * lanes
    count = stop - first
    points = np.full((count, 2, width), -1)
    errors = np.zeros((count, 2, width), np.int64)
    valid = np.zeros(count, np.uint8)
    phase = (np.arange(first, stop) - n_run) % 256
    valid[(phase < 8) | ((phase >= 128) & (phase < 136))] = 1

    def counted(cycle, pol, point, window):
        guard, block_here = entry_places(first + cycle, n_run, pol)
        return not guard[point] and block_here[point] == window

    def put(cycle, pol, lanes_used, point, values, window):
        if (points[cycle, pol, lanes_used] >= 0).any() or not counted(cycle, pol, point, window):
            raise RuntimeError("tracking: an update trap symbol misses its window or its lane")
        points[cycle, pol, lanes_used] = point
        errors[cycle, pol, lanes_used] = values

    for k in range(len(plans[0])):
        for pol in range(2):
            window = block + k
            entries = range(16 * pol, 16 * pol + 16)
            layouts = {plans[t][k][0] for t in entries}

            # the phases free of guards, of the period before the window closes (X) or of its own (Y)
            base = n_run + 256 * (block + k - 1) - first
            region = base + (np.arange(136, 256) if pol == 0 else np.arange(264, 384))
            spare = base + (np.r_[128:136, 256:264] if pol == 0 else np.r_[256:264, 384:392])

            if layouts == {"spread"}:
                symbols_here = [(t % 16, error) for t in entries for error in
                                (split_errors(rng, plans[t][k][1], plans[t][k][2]) if plans[t][k][1] else [])]
                order = rng.permutation(len(symbols_here))
                full = len(order) // width
                if full > len(region) or len(order) - full * width > 4 * width:
                    raise RuntimeError(f"tracking: window {k} of the update traps has too many symbols")
                cycles = np.sort(rng.choice(region, full, replace=False))
                valid[cycles] = 1
                for j, cycle in enumerate(cycles):
                    for lane, index in enumerate(order[j * width:(j + 1) * width]):
                        point, error = symbols_here[index]
                        put(cycle, pol, [lane], point, [error], window)

                # the rest at phases where the polarization also has an entry in its guard
                for index in order[full * width:]:
                    point, error = symbols_here[index]
                    while True:
                        cycle = int(rng.choice(spare))
                        free = np.flatnonzero(points[cycle, pol] < 0)
                        if free.size and counted(cycle, pol, point, window):
                            put(cycle, pol, [int(rng.choice(free))], point, [error], window)
                            break
            else:
                (layout,) = layouts

                # Above PATTERN_LANES a pattern leaves lanes over, so it takes four of the spare cycles at each
                # end of the region instead, where those lanes carry the entry in its guard. That is entry 15 in
                # the first four and entry 0 in the last four, so each of the two has its pattern in the others.
                if lanes == PATTERN_LANES:
                    cycles = np.sort(rng.choice(region, 8, replace=False))
                    guarded = (None, None)
                else:
                    cycles = np.concatenate([np.sort(rng.choice(group, 4, replace=False))
                                             for group in (spare[:8], spare[8:])])
                    guarded = (15, 0)
                valid[cycles] = 1
                for part in range(PARTS):
                    lanes_of = part * lanes + np.arange(lanes)
                    if layout == "step":
                        # one add of three symbols with a sum of -1, two entries to a cycle
                        order = rng.permutation(16)
                        while guarded[0] is not None and (list(order).index(15) < 8
                                                          or list(order).index(0) >= 8):
                            order = rng.permutation(16)
                        for j, cycle in enumerate(cycles):
                            for slot in range(2):
                                values = rng.permutation((0, 0, -1) if rng.integers(2) else (1, -1, -1))
                                put(cycle, pol, lanes_of[3 * slot:3 * slot + 3], order[2 * j + slot], values,
                                    window)
                        continue

                    # two adds of error 0, one of two symbols and one of a single symbol, in a cycle of
                    # each half
                    for half in range(2):
                        doubles = [t for t in range(16) if (t + part + half) % 2 == 0]
                        singles = [t for t in range(16) if (t + part + half) % 2 == 1]
                        if guarded[half] is not None:
                            doubles = [guarded[1 - half] if t == guarded[half] else t for t in doubles]
                            singles = [guarded[1 - half] if t == guarded[half] else t for t in singles]
                        rng.shuffle(doubles)
                        rng.shuffle(singles)
                        while guarded[half] is not None and any(
                                set(doubles[2 * j:2 * j + 2]) & set(singles[2 * j:2 * j + 2]) for j in range(4)):
                            rng.shuffle(doubles)
                            rng.shuffle(singles)
                        for j in range(4):
                            cycle = cycles[4 * half + j]
                            lane = 0
                            for point, size in ((doubles[2 * j], 2), (doubles[2 * j + 1], 2),
                                                (singles[2 * j], 1), (singles[2 * j + 1], 1)):
                                put(cycle, pol, lanes_of[lane:lane + size], point, [0] * size, window)
                                lane += size

    low, high = ERROR_RANGE
    for i in np.flatnonzero(valid):
        for pol in range(2):
            free = np.flatnonzero(points[i, pol] < 0)
            if free.size:
                guard, _ = entry_places(first + i, n_run, pol)
                if not guard.any():
                    raise RuntimeError("tracking: a valid update trap cycle has a lane without a symbol")
                points[i, pol, free] = rng.choice(np.flatnonzero(guard), free.size)
                errors[i, pol, free] = rng.integers(low, high + 1, free.size)
    points[points < 0] = 0
    return points, errors, valid


def update_traps(run, n_run):
    """Accumulation on again, then eight blocks of windows that land every Tf next to a step of the update."""
    rng = run.rng
    quiet = run.now
    run.write(ADDR_CTRL, 0b011)
    run.read(ADDR_CTRL)
    run.wait_config()
    while not run.model.part.acc_en:
        run.run_to(run.now + 1)
    begin = max(run.now + 8, quiet + 40)
    block = -(-(begin - n_run - 16) // 256) + 1
    stop = n_run + 256 * (block + 7) + 8 * 31 + 16
    if stop + 270 > run.cycles:
        raise RuntimeError("tracking: the update traps run past the end of the run")
    plans, chains = update_trap_plans(rng)
    points, errors, valid = update_trap_traffic(rng, plans, begin, stop, n_run, block, run.lanes)
    sym_i, sym_q = lattice_symbols(points, errors)
    run.traffic(begin, stop, sym_i, sym_q, valid)
    run.note(quiet, "accumulation on again")
    run.note(begin, "update traps: valid cycles carry a counted symbol in every lane of the polarization without"
                    " an entry in its guard, and points in their guard in the other lanes")
    first_close = n_run + 256 * block
    run.note(first_close, f"block {block} windows close, which take Tf to {chains[0, 0]}")
    run.note(first_close + 256, f"block {block + 1} windows close, with three symbols of error 0 in two cycles of"
                                f" each partition, which take Tf back to {TF_BELOW}")
    run.note(first_close + 512, f"block {block + 2} windows close, with three symbols and a sum of -1 in one cycle"
                                " of each partition, which take Tf just above the edge")
    run.note(first_close + 1024, f"block {block + 4} windows close: even entries on {TF_EDGE} with a fraction"
                                 f" of 0, odd entries on {TF_EDGE - 1} with a fraction of 2^14 - 1")
    run.note(first_close + 1536, f"block {block + 6} windows close, and the odd entries' at block {block + 7}:"
                                 " the same again")
    run.note(stop, "input idle")
    for line in range(run.apb_now() + 2, (stop + 270) // 10, 30):
        run.read_snapshot(line)

    for k in range(8):
        run.run_to(n_run + 256 * (block + k) + 8 * 31 + 20)
        if not (run.model.est.tf == chains[:, k, None]).all():
            raise RuntimeError(f"tracking: an entry missed its Tf in window {k} of the update traps")
    part = run.model.part
    entries = np.where(np.arange(32) % 2 == 0, -1, -2)
    if not ((part.table_i == entries).all() and (part.table_q == entries).all()):
        raise RuntimeError("tracking: a table entry is off its edge after the update traps")


# Reset trap. A point accumulator whose clock gate stays shut through a symbol reset keeps its word and adds it
# to the first window after the reset. Every window that is open at a shortest reset therefore holds symbols of
# error -8, entry 13's more than 768 in each partition. The windows after the reset carry error 0, so the first
# update leaves every Tf at 0, where entry 13's word alone would take the entry to -2. The windows after those
# get CHARGE_SYMBOLS of error -8 and land every Tf on TF_EDGE, below which any word left over takes its entry.
RESET_LAST_PHASE = 99
RESET_ENTRY = 13
RESET_WORD = 1024
RESET_LENGTH = SHORTEST_SYM_RESET

# The sums of the cycle three before rst_sym_n falls reach the accumulators at the partition's first edge in
# reset and open the gate of every entry that they add to, which clears its word even without the reset term.
RESET_GAP = 3


def reset_word_traffic(rng, start, last, n_run, lanes):
    """Points and errors from cycle start to last that leave a large word in every window open at the last
    cycle, in every partition. Entry RESET_ENTRY takes RESET_WORD symbols first, and every other lane goes to
    an open window with the fewest symbols. All these symbols carry error -8."""
    count = last + 1 - start
    points = np.zeros((count, 2, 8 * lanes), np.int64)
    errors = np.full((count, 2, 8 * lanes), -8)
    held = np.zeros((PARTS, 32), np.int64)
    at_last = [entry_places(last, n_run, pol) for pol in range(2)]
    for i in range(count):
        for pol in range(2):
            guard, block = entry_places(start + i, n_run, pol)
            entries = 16 * pol + np.flatnonzero(~guard & ~at_last[pol][0] & (block == at_last[pol][1]))
            for part in range(PARTS):
                lanes_of = part * lanes + rng.permutation(lanes)
                if not entries.size:
                    points[i, pol, lanes_of] = rng.integers(0, 16, lanes)
                    errors[i, pol, lanes_of] = 0
                    continue
                for lane in lanes_of:
                    if RESET_ENTRY in entries and held[part, RESET_ENTRY] < RESET_WORD:
                        t = RESET_ENTRY
                    else:
                        fewest = entries[held[part, entries] == held[part, entries].min()]
                        t = int(rng.choice(fewest))
                    points[i, pol, lane] = t % 16
                    held[part, t] += 1
    return points, errors


def reset_charge(rng, points, errors, first, n_run, lanes):
    """Puts CHARGE_SYMBOLS of error -8 into the block 1 window of every entry, from line first of the arrays on,
    earliest close first. The other symbols keep their error of 0."""
    width = 8 * lanes
    need = np.full(32, CHARGE_SYMBOLS)
    for i in range(first, len(points)):
        for pol in range(2):
            guard, block = entry_places(n_run + i, n_run, pol)
            order = rng.permutation(width)
            used = 0
            for t in 16 * pol + np.flatnonzero(~guard & (block == 1)):
                take = min(need[t], width - used)
                lanes_used = order[used:used + take]
                points[i, pol, lanes_used] = t % 16
                errors[i, pol, lanes_used] = -8
                need[t] -= take
                used += take
    if need.any():
        raise RuntimeError(f"tracking: {int(need.sum())} charge symbols of the reset trap found no place")


def reset_trap(run, n_run):
    """A shortest symbol reset while every open window holds a large word, then the first windows after it with
    error 0 and the next ones charged to TF_EDGE."""
    rng = run.rng
    model = run.model
    if model.cfg.loop_en or (model.part.cos, model.part.sin) != (64, 0) or model.loop.phi:
        raise RuntimeError("tracking: the rotator must pass its input through for the reset trap")

    # large words in the open windows, up to the last valid cycle before the reset
    age = (RESET_LAST_PHASE - 8 * RESET_ENTRY - 16) % 256
    last = run.now + age + (RESET_LAST_PHASE - (run.now + age - n_run)) % 256
    start = last - age
    points, errors = reset_word_traffic(rng, start, last, n_run, run.lanes)
    run.traffic(start, last + 1, *lattice_symbols(points, errors), 1)
    run.note(start, f"reset trap: every cycle valid, error -8 in every window open at the reset, entry"
                    f" {RESET_ENTRY} first with {RESET_WORD} symbols in each partition")

    words = {}

    def watch(run, cycle):
        part = run.model.part
        if last < cycle and part.rst == 0 and not words:
            words["n"], words["i"], words["q"] = part.acc_n.copy(), part.acc_i.copy(), part.acc_q.copy()

    run.watchers.append(watch)
    reset = last + 1 + RESET_GAP
    end = run.sym_reset(reset, RESET_LENGTH, f" (shortest), alone; input idle from cycle {last + 1}")
    n_run = reset + RESET_LENGTH + 4

    # error 0 in the windows of blocks 0 and 1 after the reset, every cycle valid
    stop = n_run + 256 + 8 * 31
    if stop + 270 > run.cycles:
        raise RuntimeError("tracking: the reset trap runs past the end of the run")
    points = rng.integers(0, 16, (stop - n_run, 2, run.width))
    errors = np.zeros(points.shape, np.int64)
    run.traffic(n_run, stop, *lattice_symbols(points, errors), 1)
    run.note(n_run, "every cycle valid with error 0, so that the block 0 windows leave every Tf at 0")
    if end - 3 < run.apb_next:
        raise RuntimeError("tracking: the reset trap's accesses meet the update traps' snapshots")
    run.read(ADDR_VALID_COUNT, end - 3)
    run.read(ADDR_VALID_COUNT, end - 1)
    run.read(ADDR_STATUS)
    if run.wait_sym_reset_over() != end:
        raise RuntimeError("tracking: the APB side sees the reset trap's reset end at another line")
    run.wait_config()
    if run.model.cfg.loop_en:
        raise RuntimeError("tracking: the loop is on after the reset trap's reload")

    # Symbols with an error move the loop's phase error, so the charge waits for the reload to open the loop.
    first = run.now + 8
    reset_charge(rng, points, errors, first - n_run, n_run, run.lanes)
    run.traffic(first, stop, *lattice_symbols(points[first - n_run:], errors[first - n_run:]), 1)
    run.note(first, f"configuration reloaded: {CHARGE_SYMBOLS} symbols of error -8 in the block 1 window of every"
                    f" entry, which take Tf from 0 to {TF_EDGE} (entry -1); a word left from before the reset"
                    " takes its entry to -2")
    run.note(stop, "input idle to the end")
    for line in range(run.apb_now() + 2, run.apb_lines - 12, 30):
        run.read_snapshot(line)

    # the words at the reset, then Tf after each block
    run.run_to(n_run + 8 * 31 + 20)
    run.watchers.remove(watch)
    open_entries = (words["n"] > 0).all(axis=0)
    if (words["n"][:, RESET_ENTRY] < RESET_WORD).any():
        raise RuntimeError(f"tracking: entry {RESET_ENTRY} holds no large word at the reset trap's reset")
    negative = (words["i"][:, open_entries] < 0).all() and (words["q"][:, open_entries] < 0).all()
    if open_entries.sum() != 30 or not negative:
        raise RuntimeError("tracking: an open window holds no word of error -8 at the reset trap's reset")
    run.note(reset, f"words when the reset reaches the accumulators: {int(open_entries.sum())} windows open, each"
                    f" with at least {int(words['n'][:, open_entries].min())} symbols of error -8 in every"
                    f" partition, entry {RESET_ENTRY} with {int(words['n'][:, RESET_ENTRY].min())}")
    if (run.model.est.tf != 0).any():
        raise RuntimeError("tracking: an entry left 0 in the first windows after the reset trap's reset")
    run.run_to(n_run + 256 + 8 * 31 + 20)
    if (run.model.est.tf != TF_EDGE).any():
        raise RuntimeError("tracking: an entry missed TF_EDGE in the reset trap's charge")
    part = run.model.part
    if not ((part.table_i == -1).all() and (part.table_q == -1).all()) or run.model.loop.phi:
        raise RuntimeError("tracking: a table entry is off -1 or the loop has moved after the reset trap")


# Full windows. Bit 10 of a point accumulator's count rises only when one partition adds 1,024 symbols of one
# point in one window, and a count that loses it shows only through n * Tf in the update. Each entry therefore
# gets a window with a few symbols that takes Tf away from 0, and then a full window in which every partition
# adds 1,024 or more symbols of its point and Tf lands exactly on a rounding edge. A count 1,024 short adds
# 1024 * Tf to the update's sum, at least two units of Tf for |Tf| >= 32, and takes the entry across the edge
# for every symbol of the full window, since all of them are looked up after the new entry is written.
FULL_COUNT = 1024

# Full windows take FULL_COUNT to FULL_COUNT + 6 symbols in each partition, planned as 172 cycles of all
# lanes, which leaves room for the two or three symbols of each set window.
FULL_EXTRA = 7
FULL_CYCLES = 172

# cycles of a set window that must lie in the part, and idle cycles after the last full window for its outputs
FULL_LEAD = 8
FULL_TAIL = 280


def spread_errors(rng, n, s):
    """n random errors within ERROR_RANGE that add up to s."""
    low, high = ERROR_RANGE
    errors = rng.integers(low, high + 1, n)
    while True:
        rest = s - int(errors.sum())
        if rest == 0:
            return errors
        movable = np.flatnonzero(errors < high) if rest > 0 else np.flatnonzero(errors > low)
        chosen = rng.choice(movable, min(abs(rest), movable.size), replace=False)
        errors[chosen] += 1 if rest > 0 else -1


def full_window_plan(start, n_run):
    """Block of the full window of each entry, so that the last one closes as early as it can.

    The lanes of a polarization serve one full window after another. An X window that closes at block phase
    8t takes phases 8t + 16 to 8t + 255, so two full windows fit in one block only for entries 0 to 2 with
    entries 13 to 15. The order is found by a search over the sets of entries already served, keeping the
    earliest finish for each set. The same holds for Y, 128 phases later.
    """
    blocks = {}
    for pol in range(2):
        entries = range(16 * pol, 16 * pol + 16)
        first = {}
        for t in entries:
            b = 0
            while n_run + 8 * t + 256 * (b - 1) - max(start, n_run + 8 * t + 256 * (b - 2) + 16) < FULL_LEAD:
                b += 1
            first[t] = b

        best = [None] * (1 << 16)
        best[0] = (start, 0, None)
        for done in range(1 << 16):
            if best[done] is None:
                continue
            finish = best[done][0]
            for k, t in enumerate(entries):
                if done >> k & 1:
                    continue
                base = n_run + 8 * t
                b = -(-(finish + FULL_CYCLES - base) // 256)
                if b < first[t]:
                    b = first[t]
                begin = base + 256 * b - 240
                end = (begin if begin > finish else finish) + FULL_CYCLES
                after = done | 1 << k
                if best[after] is None or end < best[after][0]:
                    best[after] = (end, done, (t, b))

        done = (1 << 16) - 1
        while done:
            _, done, (t, b) = best[done]
            blocks[t] = b
    return blocks


def open_window_sums(run, start, n_run):
    """Sums and counts that the symbols driven before a cycle leave in the windows still open at it.

    The loop is off and the rotator passes its input through, so the slicer sees the driven symbols.
    """
    sums = {}
    open_now = []
    for pol in range(2):
        guard, block = entry_places(start, n_run, pol)
        open_now.append(block + guard)
    for cycle in range(max(0, start - 256), start):
        if not run.valid[cycle]:
            continue
        point, err_i, err_q, _ = slice_errors(run.sym_i[cycle], run.sym_q[cycle])
        for pol in range(2):
            guard, block = entry_places(cycle, n_run, pol)
            for lane in range(point.shape[1]):
                p = point[pol, lane]
                if guard[p] or block[p] < open_now[pol][p]:
                    continue
                total = sums.setdefault((16 * pol + p, block[p]), [0, 0, 0])
                total[0] += int(err_i[pol, lane])
                total[1] += int(err_q[pol, lane])
                total[2] += 1
    return sums


def full_window_traffic(rng, start, n_run, lanes, blocks, tf, sums):
    """Points and I and Q errors of every cycle from start to the close of the last full window.

    Each entry's set window (the one before its full window) and its full window are served earliest close
    first, in every partition. A lane left over carries a point whose guard holds the cycle or, where the
    polarization has no entry in its guard, a point of an entry outside both windows, with a random error. The
    counts and sums of both windows are chosen when the set window's first symbol is placed, from Tf after
    the windows before. Returns the traffic, the Tf that the estimator must hold after each planned window,
    and the cycle at which the last full window closes.
    """
    width = 8 * lanes
    close = {t: n_run + 8 * t + 256 * b for t, b in blocks.items()}
    stop = max(close.values())
    count = stop - start
    points = np.zeros((count, 2, width), np.int64)
    err_i = np.zeros((count, 2, width), np.int64)
    err_q = np.zeros((count, 2, width), np.int64)
    low, high = ERROR_RANGE

    # Tf of each entry after the windows applied so far
    tf = {t: [int(tf[t, 0]), int(tf[t, 1])] for t in range(32)}
    applied = {}
    for pol in range(2):
        guard, block = entry_places(start, n_run, pol)
        for point in range(16):
            applied[16 * pol + point] = block[point] + guard[point] - 1

    def advance(t, window):
        while applied[t] < window:
            applied[t] += 1
            s_i, s_q, n = sums.get((t, applied[t]), (0, 0, 0))
            tf[t] = [leak_step(tf[t][0], s_i, n), leak_step(tf[t][1], s_q, n)]

    def landings(tf_start, s_old, n_old, n_set, n_full):
        """Set sums of one component after which the full window can land Tf on the edge."""
        options = []
        for s in range(low * n_set, high * n_set + 1):
            middle = leak_step(tf_start, s_old + s, n_old + n_set)
            target = TF_EDGE if middle < 0 else TF_EDGE - 1
            s_full = reach_sum(middle, target, n_full) if abs(middle) >= 32 else None
            if s_full is not None and sums_fit(s_full, n_full):
                options.append((s, middle, target, s_full))
        return options

    left, errors, checks, closing = {}, {}, [], {}

    def plan(t):
        """Counts and errors of the set and full windows of entry t, and the Tf that each leaves.

        Tf lands on the edge only for some pairs of counts, so the set window takes two or three symbols in
        each partition and the full window FULL_COUNT to FULL_COUNT + FULL_EXTRA - 1, whichever pair fits.
        """
        window = blocks[t] - 1
        advance(t, window - 1)
        s_old = sums.get((t, window), (0, 0, 0))
        pairs = [(n_set, n_full) for n_set in (2 * PARTS, 3 * PARTS)
                 for n_full in range(FULL_COUNT * PARTS, (FULL_COUNT + FULL_EXTRA - 1) * PARTS + 1)]
        for index in rng.permutation(len(pairs)):
            n_set, n_full = pairs[index]
            found = [landings(tf[t][c], s_old[c], s_old[2], n_set, n_full) for c in range(2)]
            if found[0] and found[1]:
                break
        else:
            raise RuntimeError(f"concentrate: no set window lets entry {t} land on the edge")

        extra = n_full - FULL_COUNT * PARTS
        left[t, "set"] = np.full(PARTS, n_set // PARTS)
        left[t, "full"] = FULL_COUNT + extra // PARTS + (rng.permutation(PARTS) < extra % PARTS)
        chosen = [options[rng.integers(len(options))] for options in found]
        errors[t, "set"] = [spread_errors(rng, n_set, s).tolist() for s, _, _, _ in chosen]
        errors[t, "full"] = [spread_errors(rng, n_full, s_full).tolist() for _, _, _, s_full in chosen]
        closing.setdefault(close[t] - 257, []).append((t, "set"))
        closing.setdefault(close[t] - 1, []).append((t, "full"))
        checks.append((close[t] - 256 + 20, t, tuple(middle for _, middle, _, _ in chosen)))
        checks.append((close[t] + 20, t, tuple(target for _, _, target, _ in chosen)))

    for i in range(count):
        cycle = start + i
        for pol in range(2):
            guard, block = entry_places(cycle, n_run, pol)
            jobs, free = [], []
            for point in np.flatnonzero(~guard):
                t = 16 * pol + point
                if block[point] == blocks[t] - 1:
                    jobs.append((close[t] - 256, t, "set"))
                elif block[point] == blocks[t]:
                    jobs.append((close[t], t, "full"))
                else:
                    free.append(point)
            jobs.sort()
            for _, t, kind in jobs:
                if (t, kind) not in errors:
                    plan(t)

            for part in range(PARTS):
                order = part * lanes + rng.permutation(lanes)
                used = 0
                for _, t, kind in jobs:
                    take = min(int(left[t, kind][part]), lanes - used)
                    window = blocks[t] - (kind == "set")
                    total = sums.setdefault((t, window), [0, 0, 0])
                    for lane in order[used:used + take]:
                        e_i, e_q = errors[t, kind][0].pop(), errors[t, kind][1].pop()
                        points[i, pol, lane] = t % 16
                        err_i[i, pol, lane], err_q[i, pol, lane] = e_i, e_q
                        total[0] += e_i
                        total[1] += e_q
                        total[2] += 1
                    left[t, kind][part] -= take
                    used += take

                # lanes left over
                rest = order[used:]
                if not rest.size:
                    continue
                err_i[i, pol, rest] = rng.integers(low, high + 1, rest.size)
                err_q[i, pol, rest] = rng.integers(low, high + 1, rest.size)
                if guard.any():
                    points[i, pol, rest] = rng.choice(np.flatnonzero(guard), rest.size)
                    continue
                if not free:
                    raise RuntimeError("concentrate: a lane of the full windows has no point to carry")
                points[i, pol, rest] = rng.choice(free, rest.size)
                for lane in rest:
                    point = points[i, pol, lane]
                    total = sums.setdefault((16 * pol + point, block[point]), [0, 0, 0])
                    total[0] += int(err_i[i, pol, lane])
                    total[1] += int(err_q[i, pol, lane])
                    total[2] += 1

        # a window that closes here must have all its symbols
        for t, kind in closing.get(cycle, []):
            if left[t, kind].any():
                raise RuntimeError(f"concentrate: the {kind} window of entry {t} misses {int(left[t, kind].sum())}"
                                   " symbols")
    if len(left) != 64:
        raise RuntimeError("concentrate: an entry got no full window")
    return points, err_i, err_q, sorted(checks), stop


def full_windows(run, n_run, start):
    """Every entry's full window, with the window before it that sets Tf up, from cycle start on.

    The plan needs Tf and the open windows as the traffic before start leaves them, while the run still places
    accesses after this call, so a watcher plans the traffic when the model reaches start and then checks Tf
    after every planned window.
    """
    checks = {}

    def plan(run):
        model = run.model
        if model.cfg.loop_en or (model.part.cos, model.part.sin) != (64, 0):
            raise RuntimeError("concentrate: the rotator must pass its input through for the full windows")
        blocks = full_window_plan(start, n_run)
        sums = open_window_sums(run, start, n_run)
        points, err_i, err_q, landings, stop = full_window_traffic(run.rng, start, n_run, run.lanes, blocks,
                                                                   model.est.tf, sums)
        if stop + FULL_TAIL > run.cycles:
            raise RuntimeError("concentrate: the full windows run past the end of the run")
        run.traffic(start, stop, LEVELS[points >> 2] + err_i, LEVELS[points & 3] + err_q, 1)
        run.note(start, "full windows, every cycle valid: each entry gets a window with two or three symbols in"
                        " each partition that takes Tf away from 0, and then one with 1,024 to 1,030 symbols of"
                        " its point in each partition that lands Tf on the edge")
        for t, b in sorted(blocks.items(), key=lambda item: 256 * item[1] + 8 * item[0]):
            run.note(n_run + 8 * t + 256 * b, f"full window of entry {t} closes, n = {sums[t, b][2]:,}")
        run.note(stop, "input idle to the end")
        for cycle, t, expected in landings:
            checks.setdefault(cycle, []).append((t, expected))

    # The model has taken edge `cycle` when a watcher runs, so its state is that of cycle + 1.
    def watch(run, cycle):
        if cycle + 1 == start:
            plan(run)
        for t, expected in checks.pop(cycle + 1, []):
            if tuple(int(v) for v in run.model.est.tf[t]) != expected:
                raise RuntimeError(f"concentrate: entry {t} missed its Tf {expected} at cycle {cycle + 1}")

    run.watchers.append(watch)


def run_tracking(seed):
    run = CaseRun("tracking", 9500, seed)
    rng = run.rng
    n_run = start_run(run)
    loop = 0b100 if LOOP_GAIN_PARTS else 0
    run.write(ADDR_CTRL, 0b011 | loop, run.settle())
    begin = 10 * run.wait_config() + 10
    end = 3900
    count = end - begin

    # interference and traffic
    step = n_run + 9 * 256
    table = point_offsets(rng, 4, 6.5)
    offsets = np.repeat(table[None], count, axis=0)
    offsets[step - begin:] = -table
    points = owned_points(rng, count, begin, n_run, run.lanes)
    phase = np.full(count, TRACKING_PHASE if LOOP_GAIN_PARTS else 0.0)
    sym_i, sym_q = symbols(rng, points, phase, offsets, 0.8)
    run.traffic(begin, end, sym_i, sym_q, 1)
    run.watchers.append(config_watch("acc_en", begin))
    if LOOP_GAIN_PARTS:
        residual = residual_watch(np.r_[np.zeros(begin), phase])
        run.watchers.append(residual)
        run.note(begin, f"every cycle valid, loop on at the reset gains, channel phase {TRACKING_PHASE} rad; offsets"
                        " of 4 to 6.5 LSB on every point; each point carried by the lanes of one partition, the"
                        " owner moving on at the point's slot start")
        run.note(step, "every offset changes sign (start of block 9); the loop holds the phase at kp = 3 and ki = 10")
    else:
        run.note(begin, "every cycle valid, loop off; offsets of 4 to 6.5 LSB on every point; each point carried"
                        " by the lanes of one partition, the owner moving on at the point's slot start")
        run.note(step, "every offset changes sign (start of block 9)")

    # accumulation off across the step for four blocks, snapshots throughout
    restart = (step + 4 * 256) // 10
    for line in range(begin // 10 + 20, step // 10 - 20, 30):
        run.read_snapshot(line)
    if LOOP_GAIN_PARTS:
        run.write(ADDR_LOOP, PULL_IN_GAINS, step // 10 - 11)
    run.write(ADDR_CTRL, 0b001 | loop, step // 10 - 8)
    run.read(ADDR_CTRL)
    run.wait_config()
    for line in range(run.apb_now() + 2, restart - 12, 30):
        run.read_snapshot(line)
    run.write(ADDR_CTRL, 0b011 | loop, restart)
    run.wait_config()
    for line in range(run.apb_now() + 2, end // 10 - 12, 30):
        run.read_snapshot(line)

    # The guard and update traps need the rotator to pass their symbols through.
    if LOOP_GAIN_PARTS:
        run.write(ADDR_CTRL, 0b011)
        run.run_to(end)
        check_settled(run, residual, begin + 300, step, 0.05, "at the reset gains")
        check_settled(run, residual, step, end, 0.05, "at kp = 3 and ki = 10")

    n_run = guard_traps(run, end)
    update_traps(run, n_run)
    reset_trap(run, n_run)
    header = ("Interference that changes: one partition carries each point at a time, and every offset steps"
              " while accumulation is off. Then every entry on a rounding edge and then just below it, with"
              " large errors in every guard and while accumulation is off. Then update traps, which land every"
              " Tf on the edge with the fraction of the update at its ends. Then a shortest symbol reset while"
              " every open window holds a large word, and the first two blocks of windows after it.")
    if LOOP_GAIN_PARTS:
        header += " The loop holds the channel phase in the first part, at the reset gains and then at kp = 3."
    return run, header


RUNS = {
    "workload": run_workload,
    "gaps": run_gaps,
    "rare": run_rare,
    "offsets_min": lambda seed: run_offsets(seed, "offsets_min", 0, 2800),
    "offsets_max": lambda seed: run_offsets(seed, "offsets_max", 3, 1800),
    "half": run_half,
    "concentrate": run_concentrate,
    "phase_step": run_phase_step,
    "sym_reset": run_sym_reset,
    "apb_reset": run_apb_reset,
    "min_resets": run_min_resets,
    "tracking": run_tracking,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to write (all by default)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    total_cycles = total_size = 0
    for index, name in enumerate(RUNS):
        if name not in args.runs:
            continue
        run, header = RUNS[name](1 + index)
        size = run.finish(args.out / name, header)
        total_cycles += run.cycles
        total_size += size
        print(f"{name:12s} {run.cycles:6d} clk_sym lines {run.apb_lines:5d} APB lines {size / 1e6:7.2f} MB")
    print(f"{'total':12s} {total_cycles:6d} clk_sym lines {'':16s}{total_size / 1e6:7.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
