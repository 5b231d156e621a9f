#!/usr/bin/env python3
"""Design estimate of the static IR drop in the top's supply mesh, from the partitions' M6 pins to the bumps."""

import argparse
import os
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

# The solver runs on one thread, and numpy's BLAS would otherwise start one for every core at import.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

# Top floorplan (um)
DIE_WIDTH = 543.024
DIE_HEIGHT = 259.2
CORE_MARGIN = 1.08
PART_WIDTH = 120.96
PART_HEIGHT = 81.576
COLUMN_PITCH = 130.944
FIRST_COLUMN = 9.984
NORTH_ROW = 152.64
SOUTH_ROW = 25.008
SPINE = (106.584, 152.64)
EAST_MARGIN = 503.776

# Partition supply pins on M6, in the partition's own frame
PIN_FIRST = {"VDD": 1.936, "VSS": 1.552}
PIN_PITCH = 4.32
PIN_COUNT = 19
PIN_WIDTH = 0.288
PIN_SPAN = (1.08, 119.88)

# Kit resistances in ohm a square, and each cut layer as ohm a cut, cut size and cut pitch
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUTS = {"V6": (8.2, 0.032, 0.078), "V7": (8.2, 0.032, 0.078), "V8": (6.3, 0.04, 0.114)}

# Power
VOLTS = 0.7
PARTITION_MW = 32.9
SRAM_MW = 18.0
SRAM_BAND = 26.0
TOP_MW = 41.8

UNITS = 10000
LAYER_NAMES = ("M6", "M7", "M8", "M9")
LOADS = ("terminal", "centre", "area")


class CannotRun(Exception):
    pass


@dataclass
class Straps:
    width: float
    spacing: float
    pitch: float
    centre: float
    vdd_first: bool = True
    to_edge: bool = True

    def describe(self):
        return f"{self.width:g}/{self.spacing:g}/{self.pitch:g}"

    def centres(self, rail, extent):
        """Strap centres of one rail, from the first pair that fits, each strap then inside on its own."""
        margin = 0.0 if self.to_edge else CORE_MARGIN
        low, high = margin, extent - margin
        half = (self.width + self.spacing) / 2
        first = self.centre + self.pitch * np.ceil((low + half + self.width / 2 - self.centre) / self.pitch - 1e-9)
        pairs = first + self.pitch * np.arange(int((high - first) / self.pitch) + 2)
        side = -1.0 if (rail == "VDD") == self.vdd_first else 1.0
        own = pairs + side * half
        inside = (own - self.width / 2 >= low - 1e-9) & (own + self.width / 2 <= high + 1e-9)
        return own[inside]


@dataclass
class Grid:
    m7: Straps
    m8: Straps
    m9: Straps
    lattice: tuple
    note: str
    references: tuple = ()


# Partitions P0 to P3 form the north row from west to east, P4 to P7 the south row, which is mirrored.
PARTITIONS = [(FIRST_COLUMN + COLUMN_PITCH * (index % 4), NORTH_ROW if index < 4 else SOUTH_ROW, index >= 4)
              for index in range(8)]
ANCHOR = (FIRST_COLUMN + PART_WIDTH / 2, SOUTH_ROW + PART_HEIGHT / 2)

# Grids
# The first grid's straps stand where its floorplan had them, with VSS the west or south strap of each
# pair. Its bumps stood at the first sign-off configuration's sources, and the preset places a checkerboard
# of the same pitch that keeps every centre 19.5 to 22 um from the nearest bump of each rail. Each reference is the worst drop at a partition's terminal,
# with the sources it had and the top cells' power it drew. The floorplan estimates draw none for the
# top's cells, which are not placed yet.
GRIDS = {
    "first": Grid(
        m7=Straps(0.544, 0.224, 10.8, 3.472, vdd_first=False, to_edge=False),
        m8=Straps(1.6, 1.04, 21.6, 6.396, vdd_first=False, to_edge=False),
        m9=Straps(1.6, 1.04, 21.6, 6.396, vdd_first=False, to_edge=False),
        lattice=(43.2, 43.2, 21.6, 0.0, 0.0, 21.6),
        note="a checkerboard of 43.2 um for each rail, VDD 21.6 um east and VSS 21.6 um north of P4's centre",
        references=(
            ("bumps", "floorplan estimate with the first bumps", 0.0, {"VDD": 3.93}),
            ("bumps", "first sign-off run on the routed top", TOP_MW, {"VDD": 4.00, "VSS": 3.19}),
            ("straps", "floorplan estimate with every M9 strap a source", 0.0, {"VDD": 2.42, "VSS": 2.35}),
        )),
    "second": Grid(
        m7=Straps(0.544, 0.192, 10.912, ANCHOR[0], to_edge=False),
        m8=Straps(2.0, 1.0, 10.636, ANCHOR[1]),
        m9=Straps(2.0, 1.0, 10.912, ANCHOR[0]),
        lattice=(21.824, 42.544, -1.5, 10.636),
        note="rows of 21.824 um, VDD 10.636 um north and VSS 10.636 um south of each centre line",
        references=(
            ("bumps", "floorplan estimate", 0.0, {"VDD": 0.82, "VSS": 0.84}),
        )),
    "third": Grid(
        m7=Straps(0.544, 0.224, 5.952, ANCHOR[0], to_edge=False),
        m8=Straps(2.0, 1.0, 7.977, ANCHOR[1]),
        m9=Straps(2.0, 1.0, 8.184, ANCHOR[0]),
        lattice=(65.472, 63.816, -17.868, 15.954),
        note="65.472 by 63.816 um for each rail, VDD at (-17.868, 15.954) and VSS at (17.868, -15.954) "
             "from each centre",
        references=(
            ("bumps", "floorplan estimate", 0.0, {"VDD": 1.83, "VSS": 1.72}),
            ("bumps", "sign-off run on the routed top", TOP_MW, {"VDD": 1.91, "VSS": 1.83}),
        )),
}


def units(value):
    return np.rint(np.asarray(value, dtype=float) * UNITS).astype(np.int64)


def via_conductance(cut, overlap_x, overlap_y):
    """One resistor for the cut array that fills the overlap of two straps."""
    ohms, size, pitch = CUTS[cut]
    count = 1
    for extent in (overlap_x, overlap_y):
        count *= int(np.floor((extent - size) / pitch + 1e-9)) + 1 if extent >= size else 0
    return count / ohms


def refine(points, step):
    """Adds evenly spaced points where two neighbours stand more than step apart."""
    points = np.unique(points)
    gaps = np.diff(points)
    pieces = np.maximum(1, np.ceil(gaps / units(step)).astype(np.int64))
    extra = [points[i] + (gaps[i] * np.arange(1, pieces[i])) // pieces[i] for i in np.nonzero(pieces > 1)[0]]
    return np.unique(np.concatenate([points] + extra)) if extra else points


def cells(points, low, high):
    """Share of each point in a line, from halfway to its neighbours, the end ones reaching low and high."""
    middle = (points[1:] + points[:-1]) / 2
    return np.concatenate([[low], middle]), np.concatenate([middle, [high]])


def overlap(low, high, region_low, region_high):
    return np.clip(np.minimum(high, region_high) - np.maximum(low, region_low), 0.0, None)


class Mesh:
    """Nodes along straps, with a resistor between neighbours on a strap and one for each via array."""

    def __init__(self):
        self.count = 0
        self.pieces = {"x": [], "y": [], "layer": [], "a": [], "b": [], "g": []}

    def strap(self, layer, vertical, fixed, points, width):
        first = self.count
        self.count += len(points)
        position = np.full(len(points), fixed)
        self.pieces["x"].append(position if vertical else points)
        self.pieces["y"].append(points if vertical else position)
        self.pieces["layer"].append(np.full(len(points), LAYER_NAMES.index(layer)))
        self.join(first + np.arange(len(points) - 1), first + np.arange(1, len(points)),
                  (width / SHEET[layer]) / (np.diff(points) / UNITS))
        return first, points

    def join(self, first, second, conductance):
        first = np.atleast_1d(first)
        self.pieces["a"].append(first)
        self.pieces["b"].append(np.atleast_1d(second))
        self.pieces["g"].append(np.broadcast_to(conductance, first.shape).astype(float))

    def finish(self):
        for name, pieces in self.pieces.items():
            setattr(self, name, np.concatenate(pieces))
        self.x = self.x / UNITS
        self.y = self.y / UNITS


def node_of(strap, point):
    first, points = strap
    index = np.searchsorted(points, point)
    assert np.all(points[np.minimum(index, len(points) - 1)] == point)
    return first + index


def read_bump_list(path):
    bumps = {"VDD": [], "VSS": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in bumps:
            raise CannotRun(f"{path}:{number}: expected NET X Y, got {line.strip()!r}")
        bumps[words[0]].append((float(words[1]), float(words[2])))
    return bumps


def lattice_bumps(lattice, landing):
    """Bump centres of a lattice tied to P4's centre, keeping those whose landing lies inside the die."""
    pitch_x, pitch_y, dx, dy = lattice[:4]
    offsets = {"VDD": (dx, dy), "VSS": tuple(lattice[4:6]) if len(lattice) == 6 else (-dx, -dy)}
    bumps = {}
    for rail, (ox, oy) in offsets.items():
        x0 = ANCHOR[0] + ox
        y0 = ANCHOR[1] + oy
        xs = x0 + pitch_x * np.arange(np.ceil(-x0 / pitch_x), np.floor((DIE_WIDTH - x0) / pitch_x) + 1)
        ys = y0 + pitch_y * np.arange(np.ceil((landing / 2 - y0) / pitch_y - 1e-9),
                                      np.floor((DIE_HEIGHT - landing / 2 - y0) / pitch_y + 1e-9) + 1)
        bumps[rail] = [(x, y) for y in ys for x in xs]
    return bumps


def region_of(x, y):
    for index, (x0, y0, _) in enumerate(PARTITIONS):
        if x0 <= x <= x0 + PART_WIDTH and y0 <= y <= y0 + PART_HEIGHT:
            return f"P{index}"
    if SPINE[0] <= y <= SPINE[1]:
        return "spine"
    if y < SOUTH_ROW or y > NORTH_ROW + PART_HEIGHT:
        return "lane"
    if x < FIRST_COLUMN:
        return "west margin"
    if x > EAST_MARGIN:
        return "east margin"
    return "channel"


def top_regions():
    """The spine and the two margins beside the rows, where the top's own cells stand."""
    south, north = SOUTH_ROW, NORTH_ROW + PART_HEIGHT
    return [(0.0, DIE_WIDTH, SPINE[0], SPINE[1]),
            (0.0, FIRST_COLUMN, south, SPINE[0]), (0.0, FIRST_COLUMN, SPINE[1], north),
            (EAST_MARGIN, DIE_WIDTH, south, SPINE[0]), (EAST_MARGIN, DIE_WIDTH, SPINE[1], north)]


@dataclass
class Model:
    mesh: Mesh
    fixed: np.ndarray
    sources: list
    loads: dict
    terminals: list
    counts: dict
    moved: float


def build(grid, rail, options, bumps):
    mesh = Mesh()

    # Straps of the rail
    m9_x = units(grid.m9.centres(rail, DIE_WIDTH))
    m8_y = units(grid.m8.centres(rail, DIE_HEIGHT))
    m7_x = units(grid.m7.centres(rail, DIE_WIDTH))
    m9_span = units((0.0, DIE_HEIGHT) if grid.m9.to_edge else (CORE_MARGIN, DIE_HEIGHT - CORE_MARGIN))
    m8_span = units((0.0, DIE_WIDTH) if grid.m8.to_edge else (CORE_MARGIN, DIE_WIDTH - CORE_MARGIN))
    m7_span = units((CORE_MARGIN, DIE_HEIGHT - CORE_MARGIN))
    if not len(m9_x) or not len(m8_y) or not len(m7_x):
        raise CannotRun(f"{rail}: a layer has no strap inside the die")

    # Partition pins
    pins = []
    for index, (x0, y0, mirrored) in enumerate(PARTITIONS):
        for n in range(PIN_COUNT):
            local = PIN_FIRST[rail] + PIN_PITCH * n
            y = y0 + (PART_HEIGHT - local if mirrored else local)
            pins.append((index, units(y), units(x0 + PIN_SPAN[0]), units(x0 + PIN_SPAN[1]),
                         units(x0 + PART_WIDTH / 2)))

    # Bump landings on the nearest M9 strap of the rail
    half_landing = units(options.landing / 2)
    landings = []
    moved = 0.0
    for x, y in bumps:
        strap = int(np.argmin(np.abs(m9_x - units(x))))
        moved = max(moved, abs(m9_x[strap] - units(x)) / UNITS)
        centre = units(y)
        low = max(centre - half_landing, m9_span[0])
        high = min(centre + half_landing, m9_span[1])
        if low < high:
            landings.append((strap, centre, low, high))
    if not options.strap_sources and not landings:
        raise CannotRun(f"{rail}: no bump lands inside the die")

    # Crossings
    m9_m8 = ((m8_y[None, :] >= m9_span[0]) & (m8_y[None, :] <= m9_span[1])
             & (m9_x[:, None] >= m8_span[0]) & (m9_x[:, None] <= m8_span[1]))
    m8_m7 = ((m7_x[None, :] >= m8_span[0]) & (m7_x[None, :] <= m8_span[1])
             & (m8_y[:, None] >= m7_span[0]) & (m8_y[:, None] <= m7_span[1]))
    m7_pin = np.array([(m7_x >= pin[2]) & (m7_x <= pin[3]) for pin in pins])

    # Nodes along straps and pins
    m9 = []
    for i, x in enumerate(m9_x):
        points = [m8_y[m9_m8[i]], m9_span] + [[low, centre, high] for strap, centre, low, high in landings
                                              if strap == i]
        m9.append(mesh.strap("M9", True, x, np.unique(np.concatenate(points)), grid.m9.width))
    m8 = []
    for j, y in enumerate(m8_y):
        points = np.concatenate([m9_x[m9_m8[:, j]], m7_x[m8_m7[j]], m8_span])
        m8.append(mesh.strap("M8", False, y, np.unique(points), grid.m8.width))
    m7 = []
    for k, x in enumerate(m7_x):
        pin_y = np.array([pin[1] for pin, crossed in zip(pins, m7_pin[:, k]) if crossed], dtype=np.int64)
        points = np.concatenate([m8_y[m8_m7[:, k]], pin_y, m7_span])
        m7.append(mesh.strap("M7", True, x, refine(points, options.step), grid.m7.width))
    m6 = []
    for p, (_, y, x0, x1, xc) in enumerate(pins):
        points = np.concatenate([m7_x[m7_pin[p]], [x0, x1, xc]])
        m6.append(mesh.strap("M6", False, y, refine(points, options.step), PIN_WIDTH))

    # Via arrays
    v8 = via_conductance("V8", grid.m9.width, grid.m8.width)
    v7 = via_conductance("V7", grid.m7.width, grid.m8.width)
    for i, j in zip(*np.nonzero(m9_m8)):
        mesh.join(node_of(m9[i], m8_y[j]), node_of(m8[j], m9_x[i]), v8)
    for j, k in zip(*np.nonzero(m8_m7)):
        mesh.join(node_of(m8[j], m7_x[k]), node_of(m7[k], m8_y[j]), v7)
    half_m7 = units(grid.m7.width / 2)
    for p, k in zip(*np.nonzero(m7_pin)):
        _, y, x0, x1, _ = pins[p]
        x = m7_x[k]
        conductance = via_conductance("V6", (min(x + half_m7, x1) - max(x - half_m7, x0)) / UNITS, PIN_WIDTH)
        if conductance:
            mesh.join(node_of(m7[k], y), node_of(m6[p], x), conductance)
    mesh.finish()

    # Sources
    fixed = np.full(mesh.count, -1)
    if options.strap_sources:
        sources = [(m9_x[i] / UNITS, (m9_span[0] + m9_span[1]) / 2 / UNITS) for i in range(len(m9))]
        for i, (first, points) in enumerate(m9):
            fixed[first:first + len(points)] = i
    else:
        sources = [(m9_x[strap] / UNITS, centre / UNITS) for strap, centre, _, _ in landings]
        for number, (strap, _, low, high) in enumerate(landings):
            first, points = m9[strap]
            fixed[first + np.nonzero((points >= low) & (points <= high))[0]] = number

    # Partition loads
    amps = PARTITION_MW / 1e3 / VOLTS
    centre = np.zeros(mesh.count)
    area = np.zeros(mesh.count)
    terminals = [[] for _ in PARTITIONS]
    for p, (index, _, _, _, xc) in enumerate(pins):
        node = node_of(m6[p], xc)
        centre[node] += amps / PIN_COUNT
        terminals[index].append(int(node))
    for index, (_, y0, mirrored) in enumerate(PARTITIONS):
        own = [p for p, pin in enumerate(pins) if pin[0] == index]
        if options.sram_band:
            edge = y0 if mirrored else y0 + PART_HEIGHT
            band = [p for p in own if abs(pins[p][1] / UNITS - edge) <= SRAM_BAND]
            shares = [(band, SRAM_MW), ([p for p in own if p not in band], PARTITION_MW - SRAM_MW)]
        else:
            shares = [(own, PARTITION_MW)]
        for group, milliwatts in shares:
            for p in group:
                first, points = m6[p]
                low, high = cells(points / UNITS, points[0] / UNITS, points[-1] / UNITS)
                area[first:first + len(points)] += (milliwatts / 1e3 / VOLTS / len(group)
                                                    * (high - low) / (points[-1] - points[0]) * UNITS)

    # The top's own cells reach M7 through their M1 to M6 grid, which is not modelled, so each M7 node
    # takes the current of the area nearest to it.
    top = np.zeros(mesh.count)
    if options.top_mw > 0:
        regions = top_regions()
        density = options.top_mw / 1e3 / VOLTS / sum((x1 - x0) * (y1 - y0) for x0, x1, y0, y1 in regions)
        left, right = cells(m7_x / UNITS, 0.0, DIE_WIDTH)
        for k, (first, points) in enumerate(m7):
            below, above = cells(points / UNITS, 0.0, DIE_HEIGHT)
            for x0, x1, y0, y1 in regions:
                width = overlap(left[k], right[k], x0, x1)
                if width > 0:
                    top[first:first + len(points)] += density * width * overlap(below, above, y0, y1)

    loads = {"terminal": centre + top, "centre": centre + top, "area": area + top}
    counts = {"M9 straps": len(m9), "M8 straps": len(m8), "M7 straps": len(m7), "V6 joins": int(m7_pin.sum())}
    return Model(mesh, fixed, sources, loads, terminals, counts, moved)


def fed_nodes(count, a, b, fixed):
    """Marks the nodes with a resistive path to a source."""
    labels = np.arange(count)
    while True:
        low = np.minimum(labels[a], labels[b])
        new = labels.copy()
        np.minimum.at(new, a, low)
        np.minimum.at(new, b, low)
        new = new[new]
        if np.array_equal(new, labels):
            return np.isin(labels, labels[fixed >= 0])
        labels = new


def conjugate_gradient(diagonal, rows, columns, conductance, rhs, tolerance=1e-10, limit=100000):
    """Solves the nodal equations with a Jacobi preconditioner, the off-diagonal given once per resistor."""
    size = len(rhs)

    def product(vector):
        result = diagonal * vector
        result -= np.bincount(rows, conductance * vector[columns], minlength=size)
        result -= np.bincount(columns, conductance * vector[rows], minlength=size)
        return result

    solution = np.zeros(size)
    residual = rhs.copy()
    target = tolerance * np.sqrt((rhs * rhs).sum())
    preconditioned = residual / diagonal
    direction = preconditioned.copy()
    rho = (residual * preconditioned).sum()
    for step in range(1, limit + 1):
        image = product(direction)
        alpha = rho / (direction * image).sum()
        solution += alpha * direction
        residual -= alpha * image
        if np.sqrt((residual * residual).sum()) <= target:
            return solution, step
        preconditioned = residual / diagonal
        rho_next = (residual * preconditioned).sum()
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next
    raise CannotRun(f"the solver did not converge in {limit} steps")


def solve(model, load_name):
    """Drop at every node in volts, the current that each source gives in amperes, and the steps taken."""
    mesh = model.mesh
    fixed = model.fixed

    # A copy's terminal joins the centre nodes of its pins into one node, which draws the whole current.
    alias = np.arange(mesh.count)
    if load_name == "terminal":
        for nodes in model.terminals:
            alias[nodes] = nodes[0]
    a = alias[mesh.a]
    b = alias[mesh.b]
    load = np.bincount(alias, model.loads[load_name], minlength=mesh.count)

    own = alias == np.arange(mesh.count)
    fed = fed_nodes(mesh.count, a, b, fixed)
    if load[own & ~fed].sum() > 0:
        raise CannotRun(f"{np.count_nonzero(load[own & ~fed])} loaded nodes have no path to a source")
    free = own & fed & (fixed < 0)
    index = np.full(mesh.count, -1)
    index[free] = np.arange(np.count_nonzero(free))
    diagonal = np.bincount(a, mesh.g, minlength=mesh.count) + np.bincount(b, mesh.g, minlength=mesh.count)
    inner = free[a] & free[b]
    solution, steps = conjugate_gradient(diagonal[free], index[a[inner]], index[b[inner]], mesh.g[inner],
                                         load[free])
    drop = np.zeros(mesh.count)
    drop[free] = solution

    flow = mesh.g * (drop[b] - drop[a])
    given = np.zeros(fixed.max() + 1)
    from_a = fixed[a] >= 0
    from_b = fixed[b] >= 0
    np.add.at(given, fixed[a[from_a]], flow[from_a])
    np.add.at(given, fixed[b[from_b]], -flow[from_b])
    if abs(given.sum() - load.sum()) > 1e-6 * load.sum():
        raise CannotRun(f"{load_name}: the sources give {given.sum():.6f} A for {load.sum():.6f} A of load")
    return drop[alias], given, steps, np.count_nonzero(own & ~fed)


def parse_straps(text, name, reference):
    try:
        fields = [float(value) for value in text.split(",")]
    except ValueError:
        fields = []
    if len(fields) not in (3, 4):
        raise CannotRun(f"--{name} wants WIDTH,SPACING,PITCH[,OFFSET], got {text!r}")
    offset = fields[3] if len(fields) == 4 else 0.0
    return Straps(fields[0], fields[1], fields[2], reference + offset, to_edge=name != "m7")


def parse_lattice(text):
    try:
        fields = tuple(float(value) for value in text.split(","))
    except ValueError:
        fields = ()
    if len(fields) not in (4, 6):
        raise CannotRun(f"--lattice wants PITCH_X,PITCH_Y,DX,DY[,VSS_DX,VSS_DY], got {text!r}")
    return fields


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", choices=sorted(GRIDS), default="third",
                        help="straps and bumps to start from (default third)")
    for name in ("m7", "m8", "m9"):
        parser.add_argument(f"--{name}", metavar="W,S,P[,OFFSET]",
                            help=f"{name.upper()} width, spacing and pitch, and the pair's offset from the "
                                 "centre line")
    parser.add_argument("--lattice", metavar="PX,PY,DX,DY[,VSS_DX,VSS_DY]",
                        help="bump lattice with offsets from P4's centre, VSS mirrored unless given")
    parser.add_argument("--bumps", metavar="FILE", help="bump list, one 'NET X Y' a line")
    parser.add_argument("--strap-sources", action="store_true", help="every M9 strap a source over its length")
    parser.add_argument("--landing", type=float, default=16.0, help="length of M9 under a bump (um)")
    parser.add_argument("--loads", default=",".join(LOADS), help="any of terminal, centre and area")
    parser.add_argument("--sram-band", action="store_true",
                        help=f"area load with {SRAM_MW:g} mW in the outer {SRAM_BAND:g} um band")
    parser.add_argument("--top-mw", type=float, default=TOP_MW, help="power of the top's own cells")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--step", type=float, default=2.0, help="largest node distance on M6 and M7 (um)")
    return parser


def main():
    parser = arguments()
    options = parser.parse_args()
    try:
        grid = GRIDS[options.grid]
        for name, reference in (("m7", ANCHOR[0]), ("m8", ANCHOR[1]), ("m9", ANCHOR[0])):
            if getattr(options, name):
                grid = replace(grid, **{name: parse_straps(getattr(options, name), name, reference)})
        if options.bumps:
            bumps = read_bump_list(options.bumps)
            placement = f"from {options.bumps}"
        elif options.lattice:
            bumps = lattice_bumps(parse_lattice(options.lattice), options.landing)
            placement = f"lattice {options.lattice} from P4's centre"
        else:
            bumps = lattice_bumps(grid.lattice, options.landing)
            placement = grid.note
        loads = options.loads.split(",")
        rails = options.rails.split(",")
        if set(loads) - set(LOADS) or set(rails) - {"VDD", "VSS"}:
            raise CannotRun("loads are terminal, centre and area, and rails VDD and VSS")
    except (CannotRun, OSError) as error:
        parser.error(str(error))

    print(f"grid {options.grid}: M7 {grid.m7.describe()}, M8 {grid.m8.describe()}, M9 {grid.m9.describe()} "
          "(width/spacing/pitch in um)")
    print("sources: every M9 strap over its length" if options.strap_sources
          else f"bumps: {placement}, {options.landing:g} um landings")
    print(f"power: {PARTITION_MW:g} mW a partition, {options.top_mw:g} mW of top cells, {VOLTS:g} V"
          + (f", area load with {SRAM_MW:g} mW in the outer {SRAM_BAND:g} um" if options.sram_band else ""))

    results = []
    try:
        for rail in rails:
            start = time.monotonic()
            model = build(grid, rail, options, bumps[rail])
            mesh = model.mesh
            print(f"{rail}: {mesh.count} nodes, {len(mesh.g)} resistors, {len(model.sources)} sources, "
                  + ", ".join(f"{value} {name}" for name, value in model.counts.items())
                  + (f", bumps moved up to {model.moved:.2f} um onto a strap"
                     if model.moved > 0.005 and not options.strap_sources else "")
                  + f", built in {time.monotonic() - start:.1f} s")
            for load in loads:
                start = time.monotonic()
                drop, given, steps, unfed = solve(model, load)
                worst = int(np.argmax(drop))
                largest = int(np.argmax(given))
                place = region_of(mesh.x[worst], mesh.y[worst])
                if load == "terminal" and any(worst == nodes[0] for nodes in model.terminals):
                    where = f"{place} terminal"
                else:
                    where = f"{LAYER_NAMES[mesh.layer[worst]]} {place} ({mesh.x[worst]:.3f}, {mesh.y[worst]:.3f})"
                source = model.sources[largest]
                results.append((load, rail, drop[worst], where,
                                f"{given[largest] * 1e3:.1f} mA at ({source[0]:.3f}, {source[1]:.3f})",
                                time.monotonic() - start, steps))
                if unfed:
                    print(f"{rail}: {unfed} nodes have no path to a source")
    except CannotRun as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    print()
    print(f"{'load':8} {'rail':4} {'drop':>8} {'share':>6}  {'worst at':34} {'largest source':30} {'solve':>7}")
    for load, rail, worst, where, feed, seconds, steps in results:
        print(f"{load:8} {rail:4} {worst * 1e3:5.2f} mV {100 * worst / VOLTS:5.2f}%  {where:34} {feed:30} "
              f"{seconds:5.1f} s  ({steps} steps)")

    kind = "straps" if options.strap_sources else "bumps"
    preset = not (options.m7 or options.m8 or options.m9 or options.lattice or options.bumps
                  or options.landing != 16.0)
    for sources, text, top_mw, figures in grid.references:
        if sources != kind or not preset or "terminal" not in loads:
            continue
        if abs(top_mw - options.top_mw) > 1e-9:
            print(f"reference, {text}: drawn with {top_mw:g} mW of top cells, compare with --top-mw {top_mw:g}")
            continue
        for load, rail, worst, *_ in results:
            if load == "terminal" and rail in figures:
                share = 100 * worst / VOLTS
                print(f"reference, {text}: {rail} {figures[rail]:.2f}%, here {share:.2f}% "
                      f"({100 * (share / figures[rail] - 1):+.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
