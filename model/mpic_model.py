"""Bit- and cycle-accurate reference model of Chinchilla-MPIC."""

import itertools
from collections import namedtuple

import numpy as np

PARTS = 8
BLOCK = 256
LATENCY = 264
ENTRIES = 32

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_LOOP = 0x008
ADDR_EST = 0x00C
ADDR_STATUS = 0x010
ADDR_VALID_COUNT = 0x020
ADDR_FLIP_COUNT = 0x024
ADDR_BLOCK_COUNT = 0x028
ADDR_PHASE = 0x02C
ADDR_FREQ = 0x030
CONFIG_ADDRS = (ADDR_CTRL, ADDR_LOOP, ADDR_EST)
SNAPSHOT_ADDRS = (ADDR_VALID_COUNT, ADDR_FLIP_COUNT, ADDR_BLOCK_COUNT, ADDR_PHASE, ADDR_FREQ)

Config = namedtuple("Config", "cancel_en acc_en loop_en kp ki leak_sel")
CONFIG_RESET = Config(1, 1, 1, 4, 12, 0)

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

QUARTER_SINE = (
    0, 2, 3, 5, 6, 8, 9, 11, 12, 14, 16, 17, 19, 20, 22, 23,
    24, 26, 27, 29, 30, 32, 33, 34, 36, 37, 38, 39, 41, 42, 43, 44,
    45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 56, 57, 58, 59,
    59, 60, 60, 61, 61, 62, 62, 62, 63, 63, 63, 64, 64, 64, 64, 64,
    64,
)


def cos_sin(a):
    """Rotator coefficients for the phase index a = phi[23:16]."""
    quadrant, m = a >> 6, a & 63
    near, far = QUARTER_SINE[m], QUARTER_SINE[64 - m]
    return ((far, near), (-near, far), (-far, -near), (near, -far))[quadrant]


COS_SIN = tuple(cos_sin(a) for a in range(256))


class ModelError(Exception):
    pass


# Datapath arithmetic

def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return np.minimum(np.maximum(x, -high - 1), high)


def level_index(v):
    return (v >> 4) + 2


def decide(v_i, v_q):
    return (level_index(v_i) << 2) | level_index(v_q)


def rotate(p_ic, p_qs, p_is, p_qc):
    y_i = sat((p_ic - p_qs + 32) >> 6, 6)
    y_q = sat((p_is + p_qc + 32) >> 6, 6)
    return y_i, y_q


def slice_errors(y_i, y_q):
    index_i, index_q = level_index(y_i), level_index(y_q)
    err_i = y_i - (16 * index_i - 24)
    err_q = y_q - (16 * index_q - 24)
    pe = y_q * (2 * index_i - 3) - y_i * (2 * index_q - 3)
    return (index_i << 2) | index_q, err_i, err_q, pe


def subtract(y, entry):
    return sat((4 * y - entry + 2) >> 2, 6)


def leaky_update(tf, s, n, leak):
    """Tf' = sat25(Tf + ((4 * S * 2^17 - n * Tf + 2^(leak - 1)) >>> leak)), exact in Python integers."""
    difference = 4 * s * (1 << 17) - n * tf
    return int(sat(tf + ((difference + (1 << (leak - 1))) >> leak), 25))


def table_entry(tf):
    """The broadcast entry: Tf rounded to quarter-LSB and saturated to 8 bits."""
    return int(sat((tf + (1 << 16)) >> 17, 8))


def guard_masks():
    phase = np.arange(BLOCK)[:, None]
    entry = np.arange(ENTRIES)[None, :]
    distance = (phase - 8 * entry) % BLOCK
    return distance >= 16


ADD_MASK = guard_masks()


class ResetSync:
    """mpic_reset_sync: asserted at the pin, released after two edges of its clock."""

    def __init__(self, rng):
        self.ff1, self.ff2 = (int(v) for v in rng.integers(0, 2, 2))
        self.known1 = self.known2 = False

    def pin(self, level):
        if not level:
            self.ff1 = self.ff2 = 0
            self.known1 = self.known2 = True

    def edge(self, level):
        self.ff2, self.known2 = (self.ff1, self.known1) if level else (0, True)
        self.ff1, self.known1 = int(level), True


class InputBank:
    """mpic_sym_in: input register bank and run flag."""

    def __init__(self, lanes, rng):
        width = PARTS * lanes
        self.run = int(rng.integers(2))
        self.valid = int(rng.integers(2))
        self.data_i = rng.integers(-32, 32, (2, width))
        self.data_q = rng.integers(-32, 32, (2, width))
        self.known = False

    def edge(self, reset, ctl, pin_valid, sym_i, sym_q):
        if reset:
            valid = 0
            self.run = 0
        else:
            valid = pin_valid & self.run
            self.run = 1
        self.valid = valid
        if valid:
            self.data_i = sym_i
            self.data_q = sym_q
            self.known = ctl
        elif not ctl:
            self.known = False


class BlockTimer:
    """mpic_block_timer: block phase of the cycle sampled at each edge, and blk_start."""

    def __init__(self, rng):
        self.next_phase = int(rng.integers(BLOCK))
        self.blk_start = int(rng.integers(2))

    def edge(self, reset):
        phase = self.next_phase
        if reset:
            self.next_phase = BLOCK - 1
            self.blk_start = 0
        else:
            self.blk_start = int(phase == 0)
            self.next_phase = (phase + 1) % BLOCK


PartitionInputs = namedtuple(
    "PartitionInputs",
    "rst valid data_i data_q data_known blk_start cos sin wr_en wr_index wr_i wr_q wr_known cancel_en acc_en",
)


class Partition:
    """All eight copies of mpic_part at once, lane arrays indexed (copy, polarization, lane)."""

    def __init__(self, lanes, rng):
        self.lanes = lanes
        shape = (PARTS, 2, lanes)

        def symbols():
            return rng.integers(-32, 32, shape)

        def flag():
            return int(rng.integers(2))

        self.ctl_known = False
        self.copy_index = np.arange(PARTS)[:, None, None]
        self.entry_base = np.array([0, 16])[None, :, None]

        # input registers
        self.rst = flag()
        self.rst_known = False
        self.valid1 = flag()
        self.x_i = symbols()
        self.x_q = symbols()
        self.x_known = False
        self.blk = flag()
        self.phase = int(rng.integers(BLOCK))
        self.cos_in = int(rng.integers(-64, 65))
        self.sin_in = int(rng.integers(-64, 65))
        self.cancel_en = flag()
        self.acc_en = flag()
        self.wr_en = flag()
        self.wr_index = int(rng.integers(ENTRIES))
        self.wr_i = int(rng.integers(-128, 128))
        self.wr_q = int(rng.integers(-128, 128))
        self.wr_known = False

        # rotator
        self.cos = int(rng.integers(-64, 65))
        self.sin = int(rng.integers(-64, 65))
        self.valid2 = flag()
        self.p_ic = rng.integers(-2048, 2048, shape)
        self.p_qs = rng.integers(-2048, 2048, shape)
        self.p_is = rng.integers(-2048, 2048, shape)
        self.p_qc = rng.integers(-2048, 2048, shape)
        self.prod_known = False
        self.valid3 = flag()
        self.y_i = symbols()
        self.y_q = symbols()
        self.y_known = False

        # slicer and phase detector
        self.valid4 = flag()
        self.point = rng.integers(0, 16, shape)
        self.err_i = rng.integers(-8, 8, shape)
        self.err_q = rng.integers(-8, 8, shape)
        self.pe = rng.integers(-192, 193, shape)
        self.dec_known = False
        self.bank_w_i = [symbols(), symbols()]
        self.bank_w_q = [symbols(), symbols()]
        self.bank_w_known = [False, False]

        # point sums and phase partial sums
        self.sums_live = True
        self.sum_i = rng.integers(-64, 57, (PARTS, ENTRIES))
        self.sum_q = rng.integers(-64, 57, (PARTS, ENTRIES))
        self.count = rng.integers(0, lanes + 1, (PARTS, ENTRIES))
        self.pd_part = rng.integers(-1536, 1537, (PARTS, 2))
        self.loop_pd = rng.integers(-3072, 3073, PARTS)

        # point accumulators and send register
        self.acc_i = rng.integers(-32768, 32768, (PARTS, ENTRIES))
        self.acc_q = rng.integers(-32768, 32768, (PARTS, ENTRIES))
        self.acc_n = rng.integers(0, 2048, (PARTS, ENTRIES))
        self.send = rng.integers(0, 1 << 43, PARTS)
        self.acc_data = rng.integers(0, 4096, PARTS)

        # delay line
        self.count_w = int(rng.integers(BLOCK))
        self.sram_i = rng.integers(-32, 32, (2, PARTS, 128, 2, lanes))
        self.sram_q = rng.integers(-32, 32, (2, PARTS, 128, 2, lanes))
        self.sram_known = np.zeros((2, 128), bool)
        self.rd_i = symbols()
        self.rd_q = symbols()
        self.rd_known = False
        self.d0_i = symbols()
        self.d0_q = symbols()
        self.d0_known = False

        # output side
        self.table_i = rng.integers(-128, 128, (PARTS, ENTRIES))
        self.table_q = rng.integers(-128, 128, (PARTS, ENTRIES))
        self.table_known = np.zeros((PARTS, ENTRIES), bool)
        self.d1_i = symbols()
        self.d1_q = symbols()
        self.d1_p1 = rng.integers(0, 16, shape)
        self.d1_ti = rng.integers(-128, 128, shape)
        self.d1_tq = rng.integers(-128, 128, shape)
        self.d1_known = np.zeros(shape, bool)
        self.d2_zi = symbols()
        self.d2_zq = symbols()
        self.d2_p2 = rng.integers(0, 16, shape)
        self.d2_p1 = rng.integers(0, 16, shape)
        self.d2_known = np.zeros(shape, bool)
        self.flips = rng.integers(0, 2 * lanes + 1, PARTS)

    def edge(self, top):
        reset = self.rst == 0
        if self.rst_known:
            self.ctl_known = self.ctl_known or reset
        else:
            self.ctl_known = False
        ctl = self.ctl_known

        # stat_flips
        self.flips = (self.d2_p2 != self.d2_p1).sum(axis=(1, 2))

        # output register D2
        self.d2_zi = subtract(self.d1_i, self.d1_ti)
        self.d2_zq = subtract(self.d1_q, self.d1_tq)
        self.d2_p2 = decide(self.d2_zi, self.d2_zq)
        self.d2_p1 = self.d1_p1
        self.d2_known = self.d1_known

        # lookup register D1
        p1 = decide(self.d0_i, self.d0_q)
        self.d1_i = self.d0_i
        self.d1_q = self.d0_q
        self.d1_p1 = p1
        if self.cancel_en:
            entry = self.entry_base + p1
            self.d1_ti = self.table_i[self.copy_index, entry]
            self.d1_tq = self.table_q[self.copy_index, entry]
            self.d1_known = self.table_known[self.copy_index, entry] & self.d0_known
        else:
            self.d1_ti = np.zeros_like(p1)
            self.d1_tq = np.zeros_like(p1)
            self.d1_known = np.full(p1.shape, self.d0_known)
        if not ctl:
            self.d1_known = np.zeros(p1.shape, bool)

        # delay register D0, SRAM read and write
        self.d0_i, self.d0_q, self.d0_known = self.rd_i, self.rd_q, self.rd_known
        write_bank, write_addr = self.count_w & 1, self.count_w >> 1
        read_bank, read_addr = write_bank ^ 1, ((self.count_w + 1) & 255) >> 1
        self.rd_i = self.sram_i[read_bank, :, read_addr].copy()
        self.rd_q = self.sram_q[read_bank, :, read_addr].copy()
        self.rd_known = bool(self.sram_known[read_bank, read_addr]) and ctl
        self.sram_i[write_bank, :, write_addr] = self.bank_w_i[write_bank]
        self.sram_q[write_bank, :, write_addr] = self.bank_w_q[write_bank]
        self.sram_known[write_bank, write_addr] = self.bank_w_known[write_bank] and ctl
        count_w = 0 if reset else (self.count_w + 1) & 255

        # bank write registers, loaded for the bank written at the next edge
        next_bank = count_w & 1
        self.bank_w_i[next_bank] = self.y_i
        self.bank_w_q[next_bank] = self.y_q
        self.bank_w_known[next_bank] = self.y_known and ctl
        if not ctl:
            self.bank_w_known = [False, False]
        self.count_w = count_w

        # acc_data, send register and point accumulators
        cycle_phase = (self.phase - 4) & 255
        word = (self.phase - 5) & 7
        if reset:
            self.acc_data = np.zeros(PARTS, np.int64)
            self.send = np.zeros(PARTS, np.int64)
            self.acc_i = np.zeros((PARTS, ENTRIES), np.int64)
            self.acc_q = np.zeros((PARTS, ENTRIES), np.int64)
            self.acc_n = np.zeros((PARTS, ENTRIES), np.int64)
        else:
            if word < 4:
                self.acc_data = (self.send >> (12 * word)) & 0xFFF
            else:
                self.acc_data = np.zeros(PARTS, np.int64)
            if self.acc_en and self.sums_live:
                mask = ADD_MASK[cycle_phase]
                self.acc_i = self.acc_i + self.sum_i * mask
                self.acc_q = self.acc_q + self.sum_q * mask
                self.acc_n = self.acc_n + self.count * mask
            if cycle_phase % 8 == 0:
                t = cycle_phase >> 3
                self.send = (
                    ((self.acc_n[:, t] & 0x7FF) << 32)
                    | ((self.acc_q[:, t] & 0xFFFF) << 16)
                    | (self.acc_i[:, t] & 0xFFFF)
                )
                self.acc_i[:, t] = 0
                self.acc_q[:, t] = 0
                self.acc_n[:, t] = 0

        # loop_pd
        self.loop_pd = np.zeros(PARTS, np.int64) if reset else self.pd_part.sum(axis=1)

        # point sums and phase partial sums
        if reset or not self.valid4:
            if self.sums_live or reset:
                self.sum_i = np.zeros((PARTS, ENTRIES), np.int64)
                self.sum_q = np.zeros((PARTS, ENTRIES), np.int64)
                self.count = np.zeros((PARTS, ENTRIES), np.int64)
                self.pd_part = np.zeros((PARTS, 2), np.int64)
            self.sums_live = False
        else:
            hit = self.point[..., None] == np.arange(16)
            self.sum_i = (hit * self.err_i[..., None]).sum(axis=2).reshape(PARTS, ENTRIES)
            self.sum_q = (hit * self.err_q[..., None]).sum(axis=2).reshape(PARTS, ENTRIES)
            self.count = hit.sum(axis=2).reshape(PARTS, ENTRIES)
            self.pd_part = self.pe.sum(axis=2)
            self.sums_live = True

        # decision, errors and phase error
        valid = 0 if reset else self.valid3
        self.valid4 = valid
        if valid:
            self.point, self.err_i, self.err_q, self.pe = slice_errors(self.y_i, self.y_q)
            self.dec_known = self.y_known and ctl
        elif not ctl:
            self.dec_known = False

        # rotated symbol
        valid = 0 if reset else self.valid2
        self.valid3 = valid
        if valid:
            self.y_i, self.y_q = rotate(self.p_ic, self.p_qs, self.p_is, self.p_qc)
            self.y_known = self.prod_known and ctl
        elif not ctl:
            self.y_known = False

        # products
        valid = 0 if reset else self.valid1
        self.valid2 = valid
        if valid:
            self.p_ic = self.x_i * self.cos
            self.p_qs = self.x_q * self.sin
            self.p_is = self.x_i * self.sin
            self.p_qc = self.x_q * self.cos
            self.prod_known = self.x_known and ctl
        elif not ctl:
            self.prod_known = False

        # rotator coefficient registers
        if reset:
            self.cos, self.sin = 64, 0
        else:
            self.cos, self.sin = self.cos_in, self.sin_in

        # table copy
        if reset:
            self.table_i = np.zeros((PARTS, ENTRIES), np.int64)
            self.table_q = np.zeros((PARTS, ENTRIES), np.int64)
            self.table_known = np.ones((PARTS, ENTRIES), bool)
        elif self.wr_en:
            self.table_i[:, self.wr_index] = self.wr_i
            self.table_q[:, self.wr_index] = self.wr_q
            self.table_known[:, self.wr_index] = self.wr_known
        if not ctl:
            self.table_known = np.zeros((PARTS, ENTRIES), bool)

        # input registers
        self.rst, self.rst_known = top.rst
        valid = 0 if reset else top.valid
        self.valid1 = valid
        if valid:
            self.x_i = top.data_i
            self.x_q = top.data_q
            self.x_known = top.data_known and ctl
        elif not ctl:
            self.x_known = False
        if reset:
            self.blk = 0
            self.phase = 0
            self.cos_in, self.sin_in = 64, 0
            self.cancel_en, self.acc_en = CONFIG_RESET.cancel_en, CONFIG_RESET.acc_en
            self.wr_en = 0
        else:
            self.blk = top.blk_start
            self.phase = 0 if top.blk_start else (self.phase + 1) & 255
            self.cos_in, self.sin_in = top.cos, top.sin
            self.cancel_en, self.acc_en = top.cancel_en, top.acc_en
            self.wr_en = top.wr_en
        self.wr_index, self.wr_i, self.wr_q = top.wr_index, top.wr_i, top.wr_q
        self.wr_known = top.wr_known and ctl

    def output_lanes(self):
        value = ((self.d2_zi & 63) << 10) | ((self.d2_zq & 63) << 4) | self.d2_p2
        width = PARTS * self.lanes
        lanes = value.transpose(1, 0, 2).reshape(2, width)
        care = self.d2_known.transpose(1, 0, 2).reshape(2, width)
        return lanes, care


class PhaseLoop:
    """mpic_phase_loop: merge of loop_pd, second-order filter, cosine and sine, broadcast."""

    def __init__(self, rng):
        self.capture = rng.integers(-3072, 3073, PARTS)
        self.merged = int(rng.integers(-24576, 24577))
        self.prop = int(rng.integers(-(1 << 21), 1 << 21))
        self.integ = int(rng.integers(-(1 << 21), 1 << 21))
        self.phi = int(rng.integers(1 << 24))
        self.nu = int(rng.integers(-(1 << 23), 1 << 23))
        self.cos, self.sin = COS_SIN[int(rng.integers(256))]
        self.bcast_cos, self.bcast_sin = COS_SIN[int(rng.integers(256))]

    def edge(self, reset, loop_pd, cfg):
        if reset:
            self.capture = np.zeros(PARTS, np.int64)
            self.merged = self.prop = self.integ = self.phi = self.nu = 0
            self.cos, self.sin = 64, 0
            self.bcast_cos, self.bcast_sin = 64, 0
            return

        # broadcast, cosine and sine
        self.bcast_cos, self.bcast_sin = self.cos, self.sin
        self.cos, self.sin = COS_SIN[self.phi >> 16]

        # phase and frequency accumulate
        if cfg.loop_en:
            phi = (self.phi + self.nu - self.prop) & MASK24
            nu = self.nu - self.integ
            self.nu = ((nu + (1 << 23)) & MASK24) - (1 << 23)
            self.phi = phi

        # gains, merge and capture
        self.prop = (self.merged * 64) >> cfg.kp
        self.integ = (self.merged * 64) >> cfg.ki
        self.merged = int(self.capture.sum())
        self.capture = loop_pd


class TableEstimator:
    """mpic_table_est: merge of acc_data, leaky update of the 32 entries, write broadcast."""

    def __init__(self, rng):
        self.shift = [rng.integers(0, 4096, PARTS) for _ in range(4)]
        self.shift_known = [False] * 4
        self.tf = rng.integers(-(1 << 24), 1 << 24, (ENTRIES, 2))
        self.tf_known = np.zeros(ENTRIES, bool)
        # pipeline stages: enable, entry, data, known
        self.merge = (int(rng.integers(2)), 0, (0, 0, 0), False)
        self.update = (int(rng.integers(2)), 0, (0, 0), False)
        self.written = (int(rng.integers(2)), 0)
        self.entry = (int(rng.integers(2)), 0, 0, 0, False)
        self.wreg = (int(rng.integers(2)), 0, 0, 0, False)
        self.bcast = (int(rng.integers(2)), 0, 0, 0, False)

    def edge(self, reset, data_known, phase, acc_data, cfg):
        if reset:
            self.tf = np.zeros((ENTRIES, 2), np.int64)
            self.tf_known = np.ones(ENTRIES, bool)
            self.merge = (0,) + self.merge[1:]
            self.update = (0,) + self.update[1:]
            self.written = (0,) + self.written[1:]
            self.entry = (0,) + self.entry[1:]
            self.wreg = (0,) + self.wreg[1:]
            self.bcast = (0,) + self.bcast[1:]
        else:
            # write broadcast and write register
            self.bcast = self.wreg
            self.wreg = self.entry

            # rounded entry
            en, t = self.written
            if en:
                tf_i, tf_q = (int(v) for v in self.tf[t])
                self.entry = (1, t, table_entry(tf_i), table_entry(tf_q), bool(self.tf_known[t]))
            else:
                self.entry = (0,) + self.entry[1:]

            # Tf write
            en, t, tf_new, tf_new_known = self.update
            if en:
                self.tf[t] = tf_new
                self.tf_known[t] = tf_new_known
            self.written = (en, t)

            # leaky update
            en, t, (s_i, s_q, n), sums_known = self.merge
            if en:
                leak = 14 + cfg.leak_sel
                tf_i, tf_q = (int(v) for v in self.tf[t])
                tf_new = (leaky_update(tf_i, s_i, n, leak), leaky_update(tf_q, s_q, n, leak))
                self.update = (1, t, tf_new, sums_known and bool(self.tf_known[t]))
            else:
                self.update = (0,) + self.update[1:]

            # merge of the eight partitions
            if phase % 8 == 4:
                t = ((phase - 12) >> 3) & 31
                words = np.array(self.shift)
                packed = words[0] | (words[1] << 12) | (words[2] << 24) | (words[3] << 36)
                s_i = ((packed & 0xFFFF) ^ 0x8000) - 0x8000
                s_q = (((packed >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
                n = (packed >> 32) & 0x7FF
                merged = (int(s_i.sum()), int(s_q.sum()), int(n.sum()))
                self.merge = (1, t, merged, all(self.shift_known))
            else:
                self.merge = (0,) + self.merge[1:]

        # acc_data capture
        self.shift = self.shift[1:] + [acc_data]
        self.shift_known = self.shift_known[1:] + [data_known]


class Status:
    """mpic_status: status counters and the flip sum."""

    def __init__(self, rng):
        self.valid_count = int(rng.integers(1 << 32))
        self.flip_count = int(rng.integers(1 << 32))
        self.block_count = int(rng.integers(1 << 32))
        self.flip_capture = rng.integers(0, 17, PARTS)
        self.flip_sum = int(rng.integers(0, 129))

    def edge(self, reset, phase, in_valid, flips, valid_267):
        if reset:
            self.valid_count = self.flip_count = self.block_count = 0
        else:
            self.valid_count = (self.valid_count + in_valid) & MASK32
            if phase == 0:
                self.block_count = (self.block_count + 1) & MASK32
            if valid_267:
                self.flip_count = (self.flip_count + self.flip_sum) & MASK32
        self.flip_sum = int(self.flip_capture.sum())
        self.flip_capture = flips


class OutputBank:
    """mpic_sym_out: output register bank and the sym_out_valid delay."""

    HISTORY = 512

    def __init__(self, lanes, rng):
        width = PARTS * lanes
        self.history = rng.integers(0, 2, self.HISTORY)
        self.valid = int(rng.integers(2))
        self.lanes = rng.integers(0, 1 << 16, (2, width))
        self.care = np.zeros((2, width), bool)

    def delayed_valid(self, edge_index, delay):
        return int(self.history[(edge_index - delay) % self.HISTORY])

    def edge(self, reset, ctl, edge_index, in_valid, part):
        if reset:
            self.history[:] = 0
            valid = 0
        else:
            valid = self.delayed_valid(edge_index, LATENCY)
            self.history[(edge_index - 1) % self.HISTORY] = in_valid
        self.valid = valid
        if valid:
            lanes, care = part
            self.lanes = lanes
            self.care = care & ctl
        elif not ctl:
            self.care = np.zeros_like(self.care)


class Unknown:
    """A power-up value of a data register: equal only to itself."""

    __slots__ = ()


def random_config(rng):
    bits = [int(v) for v in rng.integers(0, 2, 3)]
    return Config(*bits, int(rng.integers(16)), int(rng.integers(16)), int(rng.integers(4)))


ConfigState = namedtuple("ConfigState", "req ack1 ack2 pend data busy1 busy2 req1 req2 seen cfg")
SnapshotState = namedtuple("SnapshotState", "req ack1 ack2 apb_run1 apb_run2 data sync1 sync2 seen regs valid")


def config_apb_step(s, reset, busy, regs, write):
    """One apb_pclk edge of the configuration handshake and the busy synchronizer."""
    synced = dict(ack1=s.seen, ack2=s.ack1, busy1=busy, busy2=s.busy1)
    if reset:
        # req and data hold, so that a transfer in flight lands as it was sent. req restarts from 0
        # only while the symbol side is in reset too.
        return s._replace(req=int(s.req and not s.busy2), pend=1, **synced), False
    accepted = bool(write and not s.busy2)
    start = int(s.pend and s.ack2 == s.req and not s.busy2)
    return s._replace(
        req=s.req ^ start,
        data=regs if start else s.data,
        pend=int((s.pend and not start) or accepted or s.busy2),
        **synced,
    ), accepted


def config_sym_step(s, reset):
    """One clk_sym edge of the configuration handshake."""
    if reset:
        return s._replace(req1=s.req, req2=s.req1, seen=s.req2, cfg=CONFIG_RESET)
    if s.req2 != s.seen:
        return s._replace(req1=s.req, req2=s.req1, seen=s.req2, cfg=s.data)
    return s._replace(req1=s.req, req2=s.req1)


def snapshot_sym_step(s, reset, apb_run, phase, values):
    """One clk_sym edge of the snapshot handshake and the APB reset synchronizer; apb_run is the APB side's run register."""
    synced = dict(ack1=s.seen, ack2=s.ack1, apb_run1=apb_run, apb_run2=s.apb_run1)
    if reset:
        return s._replace(req=int(s.req and s.apb_run2), **synced)
    if phase == 0 and s.ack2 == s.req:
        return s._replace(req=s.req ^ 1, data=values, **synced)
    return s._replace(**synced)


def snapshot_apb_step(s, reset, busy):
    """One apb_pclk edge of the snapshot handshake; busy is the synchronized symbol busy flag."""
    if reset:
        return s._replace(seen=int(s.sync2 and not busy), regs=(0, 0, 0, 0, 0), valid=0, sync1=s.req, sync2=s.sync1)
    if s.sync2 != s.seen:
        return s._replace(seen=s.sync2, regs=s.data, valid=1, sync1=s.req, sync2=s.sync1)
    return s._replace(sync1=s.req, sync2=s.sync1)


class Handshake:
    """One toggle handshake, both halves, followed from every start state that power-up allows.

    The simulated state drives the rest of the model. The set of possible states decides what is
    known: a value that differs between them depends on the power-up state. The set collapses to
    one state once the resets and the toggle ring have flushed the power-up values. A sender keeps
    req through a reset of its own domain and restarts it from 0 only while it sees the other domain
    in reset too, so only a reset of both domains collapses the set.
    """

    def __init__(self, actual, possible):
        self.actual = actual
        self.possible = set(possible)

    def step(self, function, actual_args, possible_args):
        self.actual = function(self.actual, *actual_args)
        self.possible = {function(s, *args) for s in self.possible for args in possible_args}

    def agreed(self, project):
        values = {project(s) for s in self.possible}
        return len(values) == 1


def config_handshake(rng):
    bits = [int(v) for v in rng.integers(0, 2, 9)]
    actual = ConfigState(*bits[:4], random_config(rng), *bits[4:], random_config(rng))
    data, cfg = Unknown(), Unknown()
    possible = (ConfigState(*b[:4], data, *b[4:], cfg) for b in itertools.product((0, 1), repeat=9))
    return Handshake(actual, possible)


def snapshot_handshake(rng):
    bits = [int(v) for v in rng.integers(0, 2, 9)]
    values = tuple(int(v) for v in rng.integers(0, 1 << 24, 5))
    actual = SnapshotState(*bits[:5], values, *bits[5:8], values, bits[8])
    data, regs = Unknown(), Unknown()
    possible = (SnapshotState(*b[:5], data, *b[5:8], regs, b[8]) for b in itertools.product((0, 1), repeat=9))
    return Handshake(actual, possible)


class ApbRegs:
    """mpic_apb_regs: APB3 register file; the two handshakes it drives are Handshake objects."""

    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rsync = ResetSync(rng)
        # apb_run follows rst_apb_n at every APB edge and is what the symbol side synchronizes
        self.run = (0, False)
        self.ctl_known = False
        self.regs = random_config(rng)

    def reset_now(self, presetn):
        """Synchronizer output during the current cycle: (in reset, known)."""
        if not presetn:
            return True, True
        return self.rsync.ff2 == 0, self.rsync.known2

    def write_regs(self, addr, data):
        regs = self.regs
        if addr == ADDR_CTRL:
            return regs._replace(cancel_en=data & 1, acc_en=(data >> 1) & 1, loop_en=(data >> 2) & 1)
        if addr == ADDR_LOOP:
            return regs._replace(kp=data & 15, ki=(data >> 8) & 15)
        return regs._replace(leak_sel=data & 3)

    def answer(self, addr, write, cfg, snap):
        """pslverr and prdata for one access out of reset, given one state of each handshake."""
        busy, pending = cfg
        regs = self.regs
        if write:
            return (busy, 0) if addr in CONFIG_ADDRS else (1, 0)
        if addr == ADDR_ID:
            return 0, 0x4D504900 + self.lanes
        if addr == ADDR_CTRL:
            return 0, regs.cancel_en | (regs.acc_en << 1) | (regs.loop_en << 2)
        if addr == ADDR_LOOP:
            return 0, regs.kp | (regs.ki << 8)
        if addr == ADDR_EST:
            return 0, regs.leak_sel
        if addr == ADDR_STATUS:
            return 0, busy | (pending << 1) | (snap[1] << 2)
        if addr in SNAPSHOT_ADDRS:
            if busy:
                return 1, 0
            return 0, snap[0][SNAPSHOT_ADDRS.index(addr)]
        return 1, 0

    def response(self, line, cfg_hs, snap_hs):
        """(check, pslverr, prdata) seen just before the edge that completes the access."""
        presetn, psel, penable, pwrite, paddr, _ = line
        if not (psel and penable):
            return 0, 0, 0
        in_reset, reset_known = self.reset_now(presetn)
        if not reset_known:
            return 0, 0, 0
        if in_reset:
            return 1, 0, 0
        addr = paddr & 0xFFC
        cfg_views = {(s.busy2, int(s.pend or s.ack2 != s.req)) for s in cfg_hs.possible}
        snap_views = {(s.regs, s.valid) for s in snap_hs.possible}
        answers = {self.answer(addr, pwrite, c, v) for c in cfg_views for v in snap_views}
        if len(answers) != 1 or not self.ctl_known:
            return 0, 0, 0
        err, data = answers.pop()
        if isinstance(data, Unknown):
            return 0, 0, 0
        return 1, err, data


class Mpic:
    """mpic_top with its eight partitions, clocked edge by edge from both clock domains."""

    def __init__(self, lanes=8, seed=1):
        if not 6 <= lanes <= 8:
            raise ValueError("LANES must be 6 to 8")
        rng = np.random.default_rng(seed)
        self.lanes = lanes
        self.width = PARTS * lanes
        self.sym_index = 0
        self.apb_index = 0

        # symbol reset tree
        self.sym_sync = ResetSync(rng)
        self.rst_top = (int(rng.integers(2)), False)
        self.rst_pair = (int(rng.integers(2)), False)
        self.top_known = False

        self.inbank = InputBank(lanes, rng)
        self.timer = BlockTimer(rng)
        self.part = Partition(lanes, rng)
        self.loop = PhaseLoop(rng)
        self.est = TableEstimator(rng)
        self.status = Status(rng)
        self.outbank = OutputBank(lanes, rng)
        self.apb = ApbRegs(lanes, rng)
        self.cfg_hs = config_handshake(rng)
        self.cfg_part = (int(rng.integers(2)), int(rng.integers(2)))
        self.snap_hs = snapshot_handshake(rng)

    @property
    def cfg(self):
        return self.cfg_hs.actual.cfg

    def apb_response(self, line):
        return self.apb.response(line, self.cfg_hs, self.snap_hs)

    def apb_pin(self, line):
        """apb_presetn as driven half a cycle before its APB edge; a low level asserts the synchronizer at once."""
        self.apb.rsync.pin(line[0])

    def apb_edge(self, line):
        presetn, psel, penable, pwrite, paddr, pwdata = line
        apb = self.apb
        apb.rsync.pin(presetn)
        reset, reset_known = apb.rsync.ff2 == 0, apb.rsync.known2
        apb.ctl_known = (apb.ctl_known or reset) if reset_known else False
        resets = (reset,) if reset_known else (True, False)
        busy = 1 - self.inbank.run
        busies = (busy,) if self.top_known else (0, 1)
        addr = paddr & 0xFFC
        write = bool(psel and penable and pwrite and addr in CONFIG_ADDRS)
        regs = apb.regs if apb.ctl_known else Unknown()

        # configuration handshake, and whether a write is taken
        cfg_hs = self.cfg_hs
        busy_seen = cfg_hs.actual.busy2
        busies_seen = {state.busy2 for state in cfg_hs.possible}
        cfg_hs.actual, accepted = config_apb_step(cfg_hs.actual, reset, busy, apb.regs, write)
        outcomes = {config_apb_step(s, r, b, regs, write) for s in cfg_hs.possible for r in resets for b in busies}
        cfg_hs.possible = {state for state, _ in outcomes}
        if len({taken for _, taken in outcomes}) != 1 and apb.ctl_known:
            raise ModelError("an APB write meets a symbol busy flag that depends on the power-up state")

        self.snap_hs.step(snapshot_apb_step, (reset, busy_seen), [(r, b) for r in resets for b in busies_seen])

        apb.run = (int(not reset), reset_known)

        # register file
        if reset:
            apb.regs = CONFIG_RESET
        elif accepted:
            apb.regs = apb.write_regs(addr, pwdata)
        apb.rsync.edge(presetn)
        self.apb_index += 1

    def sym_edge(self, rst_n, valid, sym_i, sym_q):
        e = self.sym_index
        self.sym_sync.pin(rst_n)
        reset = self.rst_top[0] == 0
        if self.rst_top[1]:
            self.top_known = self.top_known or reset
        else:
            self.top_known = False
        ctl = self.top_known
        phase = self.timer.next_phase
        cfg = self.cfg
        if ctl and not reset and not self.cfg_hs.agreed(lambda s: s.cfg):
            raise ModelError("the symbol-side configuration depends on the power-up state")

        # registered outputs of every unit before the edge
        est_bcast = self.est.bcast
        part_in = PartitionInputs(
            rst=self.rst_pair,
            valid=self.inbank.valid,
            data_i=self.inbank.data_i.reshape(2, PARTS, self.lanes).transpose(1, 0, 2),
            data_q=self.inbank.data_q.reshape(2, PARTS, self.lanes).transpose(1, 0, 2),
            data_known=self.inbank.known,
            blk_start=self.timer.blk_start,
            cos=self.loop.bcast_cos,
            sin=self.loop.bcast_sin,
            wr_en=est_bcast[0],
            wr_index=est_bcast[1],
            wr_i=est_bcast[2],
            wr_q=est_bcast[3],
            wr_known=est_bcast[4],
            cancel_en=self.cfg_part[0],
            acc_en=self.cfg_part[1],
        )
        in_valid = self.inbank.valid
        loop_pd = self.part.loop_pd
        acc_data = self.part.acc_data
        part_known = self.part.ctl_known
        flips = self.part.flips
        part_out = self.part.output_lanes()
        valid_267 = self.outbank.delayed_valid(e, LATENCY + 3)
        snapshot = (
            self.status.valid_count,
            self.status.flip_count,
            self.status.block_count,
            self.loop.phi,
            self.loop.nu & MASK24,
        )

        self.part.edge(part_in)
        self.inbank.edge(reset, ctl, valid, sym_i, sym_q)
        self.timer.edge(reset)
        self.loop.edge(reset, loop_pd, cfg)
        self.est.edge(reset, part_known, phase, acc_data, cfg)
        self.status.edge(reset, phase, in_valid, flips, valid_267)
        self.outbank.edge(reset, ctl, e, in_valid, part_out)

        # configuration register toward the partitions, and both handshakes
        self.cfg_part = (CONFIG_RESET.cancel_en, CONFIG_RESET.acc_en) if reset else (cfg.cancel_en, cfg.acc_en)
        resets = (reset,) if self.rst_top[1] else (True, False)
        self.cfg_hs.step(config_sym_step, (reset,), [(r,) for r in resets])
        apb_run, apb_run_known = self.apb.run
        apb_runs = (apb_run,) if apb_run_known else (0, 1)
        self.snap_hs.actual = snapshot_sym_step(self.snap_hs.actual, reset, apb_run, phase, snapshot)
        # Before the first symbol reset the block phase is unknown too, so both a phase of 0 and
        # any other phase are followed.
        values = snapshot if ctl else Unknown()
        phases = (phase,) if ctl else (0, 1)
        self.snap_hs.possible = {
            snapshot_sym_step(s, r, a, p, values)
            for s in self.snap_hs.possible for r in resets for a in apb_runs for p in phases
        }

        # reset tree
        self.rst_pair = self.rst_top
        self.rst_top = (self.sym_sync.ff2, self.sym_sync.known2)
        self.sym_sync.edge(rst_n)
        self.sym_index += 1

    def outputs(self):
        """sym_out_valid, its known flag, the output lanes (2, N) and their care mask."""
        return self.outbank.valid, self.top_known, self.outbank.lanes, self.outbank.care


def apb_line_count(sym_lines):
    return (sym_lines - 1) // 10 + 1


def simulate(model, rst_n, valid, sym_i, sym_q, apb_lines, probe=None):
    """Run both clocks over the given lines; returns the expected-output arrays."""
    n_sym = len(rst_n)
    n_apb = len(apb_lines)
    out_valid = np.zeros(n_sym, np.uint8)
    out_valid_known = np.zeros(n_sym, bool)
    out_lanes = np.zeros((n_sym, 2, model.width), np.int64)
    out_care = np.zeros((n_sym, 2, model.width), bool)
    apb_out = np.zeros((n_apb, 3), np.int64)
    for i in range(n_sym):
        if i % 10 == 0 and i // 10 < n_apb:
            line = apb_lines[i // 10]
            apb_out[i // 10] = model.apb_response(line)
            model.apb_edge(line)
        # The next APB line drives apb_presetn half a cycle before its edge.
        if i % 10 == 5 and i // 10 + 1 < n_apb:
            model.apb_pin(apb_lines[i // 10 + 1])
        model.sym_edge(int(rst_n[i]), int(valid[i]), sym_i[i], sym_q[i])
        out_valid[i], out_valid_known[i], out_lanes[i], out_care[i] = model.outputs()
        if probe is not None:
            probe(model, i)
    return out_valid, out_valid_known, out_lanes, out_care, apb_out
