#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    expected sections and registers of every run
# ----------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

CASES = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES))
sys.path.insert(0, os.path.join(ROOT, "model"))

import prax_model as pm  # noqa: E402

# ----------------------------------------------------------------------
# Coefficient sets
# ----------------------------------------------------------------------

SET_A = [-26, -40, -11, 81, 202, 255, 126, -218, -645, -864, -570, 318,
         1480, 2222, 1801, -83, -2882, -5171, -5136, -1432, 5998, 15587, 24561, 29983]

SET_B = [131071, -131072, 65536, -65537, 0, 1, -1, 2, 98304, -40000, 12345, -54321,
         70000, -70000, 3, -3, 100000, -100000, 4096, -4096, 77777, -88888, 131071, -131072]

SET_C = [0] * 23 + [32768]

ALL_STREAMS = (0, 1, 2, 3)

# ----------------------------------------------------------------------
# Testbench stand-in
# ----------------------------------------------------------------------


def srs_word(slot, symbol, comb, offset, first_prb, prb_count):
    return (slot | symbol << 5 | (1 if comb == 4 else 0) << 9 | offset << 10
            | first_prb << 12 | prb_count << 21)


def range_word(first_prb, prb_count):
    return first_prb | prb_count << 16


def prach_word(start, tag):
    return start | tag << 16


class Bench:
    """Drives the model with the stimulus of tests/cases/README.rst."""

    def __init__(self, record_fir=False):
        self.model = pm.PraxModel(record_fir=record_fir)
        self.fft_generators = None
        self.fft_shift = 0
        self.checks = []

    # configuration

    def write(self, address, value, response=pm.OKAY):
        answer = self.model.write(address, value)
        if answer != response:
            raise AssertionError("write 0x%03x = 0x%08x answered %d, expected %d"
                                 % (address, value, answer, response))

    def read(self, address, value=None, mask=0xFFFFFFFF, response=pm.OKAY):
        answer, data = self.model.read(address)
        if answer != response or (value is not None and (data ^ value) & mask):
            raise AssertionError("read 0x%03x gave %d, 0x%08x" % (address, answer, data))
        return data

    def coefficients(self, values):
        for k, value in enumerate(values):
            self.write(pm.FIR_COEF0 + 4 * k, value & 0x3FFFF)

    def check(self, point, registers):
        for address, mask in registers:
            answer, data = self.model.read(address)
            assert answer == pm.OKAY
            self.checks.append((point, address, mask, data & mask))

    # DFE

    def dfe_segment(self, rounds, seeds, shifts, constants=None, pattern=ALL_STREAMS,
                    tail=(), frame_rounds=(0,), writes=(), reorder=None, head=()):
        constants = constants or {}
        later, second = reorder or (rounds, pattern)
        assert len(second) == len(pattern)
        assert not head or (head[0] == 0 and frame_rounds == (0,) and not writes)
        order = np.concatenate([np.array(head, dtype=np.int64),
                                np.tile(np.array(pattern), later),
                                np.tile(np.array(second), rounds - later),
                                np.array(tail, dtype=np.int64)]).astype(np.int64)
        x_i = np.zeros(len(order), dtype=np.int64)
        x_q = np.zeros(len(order), dtype=np.int64)
        for stream in range(pm.STREAMS):
            positions = np.nonzero(order == stream)[0]
            if stream in constants:
                x_i[positions], x_q[positions] = constants[stream]
            elif len(positions):
                generator = pm.Xorshift32(seeds + stream)
                x_i[positions], x_q[positions] = generator.samples(len(positions), shifts[stream])
        frame_start = np.zeros(len(order), dtype=bool)
        for number in frame_rounds:
            frame_start[number * len(pattern)] = True

        # In-flight writes land between the samples of two rounds.
        cuts = [0] + [number * len(pattern) for number, _, _ in writes] + [len(order)]
        for part in range(len(cuts) - 1):
            if part > 0:
                _, address, value = writes[part - 1]
                self.write(address, value)
            begin, end = cuts[part], cuts[part + 1]
            self.model.dfe(order[begin:end], x_i[begin:end], x_q[begin:end], frame_start[begin:end])

    # FFT

    def fft_seed(self, seeds, shift=0):
        self.fft_generators = [pm.Xorshift32(seeds + stream) for stream in range(pm.STREAMS)]
        self.fft_shift = shift

    def subcarriers(self, stream, count, start, slot, symbol):
        x_i, x_q = self.fft_generators[stream].samples(count, self.fft_shift)
        self.model.fft(stream, x_i, x_q, start=start, slot=slot, symbol=symbol)

    def symbol(self, slot, symbol, streams=ALL_STREAMS, count=pm.SUBCARRIERS, counts=None, stray=None):
        counts = counts or {}
        for stream in streams:
            total = counts.get(stream, count)
            if stray and stray[0] == stream:
                _, after, other = stray
                self.subcarriers(stream, after, True, slot, symbol)
                self.subcarriers(other, 1, False, slot, symbol)
                self.subcarriers(stream, total - after, False, slot, symbol)
            else:
                self.subcarriers(stream, total, True, slot, symbol)

    # results

    def files(self):
        sections = self.model.take_expected()
        registers = [len(self.checks)]
        for point, address, mask, value in self.checks:
            registers.append(point << 96 | address << 64 | mask << 32 | value)
        return sections, registers


COUNTERS = [(pm.STATUS, 0x7), (pm.OCCUPANCY, 0x000FFFFF), (pm.DROP_DFE, 0xFFFFFFFF),
            (pm.DROP_FFT, 0xFFFFFFFF), (pm.DISCARDS, 0xFFFFFFFF), (pm.SECTIONS, 0xFFFFFFFF)]

WITH_FRAME_POS = COUNTERS + [(pm.FRAME_POS, 0x80003FFF)]

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------


def run_workload(bench):
    bench.coefficients(SET_A)
    bench.write(pm.NCO_FCW, 0xE1C35A27)
    bench.write(pm.CTRL, 1)
    bench.write(pm.SRS_ARM, srs_word(1, 13, 4, 2, 68, 136))
    bench.write(pm.PRACH_ARM, prach_word(2, 0x0A11))

    bench.dfe_segment(98496, 0x11110000, shifts=(0, 1, 2, 3))

    bench.fft_seed(0x22220000)
    for slot, symbols in ((1, range(14)), (2, range(10))):
        for symbol in symbols:
            bench.symbol(slot, symbol)

    bench.check(1, WITH_FRAME_POS)


def run_srs(bench):
    model = bench.model
    bench.write(pm.CTRL, 1)
    bench.fft_seed(0x33330000)
    bench.subcarriers(2, 10, False, 0, 0)

    batches = {
        (1, 0): [(1, 0, 2, 0, 0, 136), (1, 2, 2, 1, 137, 136), (1, 4, 4, 0, 0, 170), (1, 6, 4, 1, 103, 170)],
        (1, 7): [(1, 8, 4, 2, 50, 171), (1, 10, 4, 3, 0, 1), (1, 12, 2, 1, 272, 1), (1, 13, 4, 3, 7, 13)],
        (2, 0): [(2, 0, 2, 0, 11, 85), (2, 2, 2, 1, 100, 170)],
    }
    rows = [
        (1, 0, None, 1632, {}),
        (1, 1, None, 3276, {"counts": {0: 3300}}),
        (1, 2, None, 3276, {}),
        (1, 3, (0, 1), 12, {}),
        (1, 4, None, 2040, {"streams": (1, 0, 3, 2)}),
        (1, 5, (0, 85), 1020, {"stray": (1, 100, 3)}),
        (1, 6, None, 3276, {}),
        (1, 7, (0, 86), 1032, {}),
        (1, 8, None, 2652, {}),
        (1, 9, (0, 170), 2040, {}),
        (1, 10, None, 12, {}),
        (1, 11, (0, 171), 2052, {}),
        (1, 12, None, 3276, {}),
        (1, 13, None, 240, {}),
        (2, 0, None, 1152, {}),
        (2, 1, (100, 173), 3276, {}),
        (2, 2, None, 3240, {}),
        (2, 3, (5, 268), 3276, {}),
    ]
    for slot, symbol, data_range, count, options in rows:
        if (slot, symbol) in batches:
            assert model.armed_entries() == 0
            for arm in batches[(slot, symbol)]:
                bench.write(pm.SRS_ARM, srs_word(*arm))
        if data_range:
            bench.write(pm.DATA_RANGE, range_word(*data_range))
        bench.symbol(slot, symbol, count=count, **options)

    bench.check(1, COUNTERS)


def run_refusals(bench):
    okay, slverr, decerr = pm.OKAY, pm.SLVERR, pm.DECERR
    limit = bench.read(pm.CONFIG) >> 8 & 0xFF

    def srs(slot=5, symbol=5, comb=4, offset=0, first_prb=0, prb_count=1):
        return srs_word(slot, symbol, comb, offset, first_prb, prb_count)

    # steps 1 to 7
    bench.read(pm.ID, pm.ID_VALUE)
    bench.read(0x003, pm.ID_VALUE)
    resets = {pm.CTRL: 0, pm.STATUS: 0, pm.IRQ_ENABLE: 0, pm.NCO_FCW: 0,
              pm.DATA_RANGE: pm.DATA_RANGE_RESET, pm.OCCUPANCY: 0x00080000, pm.DROP_DFE: 0,
              pm.DROP_FFT: 0, pm.DISCARDS: 0, pm.REFUSED: 0, pm.SECTIONS: 0, pm.FRAME_POS: 0}
    for address, value in resets.items():
        bench.read(address, value)
    for address in (pm.PRACH_ARM, pm.SRS_ARM, pm.ARM_CLEAR):
        bench.read(address, 0)
    for address in (pm.ID, pm.CONFIG, pm.OCCUPANCY, pm.DROP_DFE, pm.DROP_FFT, pm.DISCARDS,
                    pm.REFUSED, pm.SECTIONS, pm.FRAME_POS):
        before = bench.read(address)
        bench.write(address, 0xFFFFFFFF)
        bench.read(address, before)
    for address, value in ((pm.CTRL, 1), (pm.NCO_FCW, 0x89ABCDEF), (pm.IRQ_ENABLE, 5)):
        bench.write(address, value)
        bench.read(address, value)
    bench.write(pm.FIR_COEF0 + 28, 0x0002A5A5)
    bench.read(pm.FIR_COEF0 + 28, 0x0002A5A5, mask=0x3FFFF)
    bench.write(pm.IRQ_ENABLE, 0)
    for address in (0x018, 0x02C, 0x04C, 0x074, 0x0E0, 0x104, 0xFFC):
        bench.read(address, response=decerr)
        bench.write(address, 0, response=decerr)

    # steps 8 to 12
    bench.write(pm.PRACH_ARM, prach_word(12800, 0), slverr)
    bench.write(pm.PRACH_ARM, prach_word(100, 0x1111), okay)
    bench.write(pm.PRACH_ARM, prach_word(200, 0), slverr)
    bench.write(pm.ARM_CLEAR, 1)
    bench.read(pm.OCCUPANCY, 0, mask=0xFF)
    bench.write(pm.PRACH_ARM, prach_word(0, 0x2222), okay)
    bench.dfe_segment(200, 0x12120000, shifts=(0, 0, 0, 0))
    bench.write(pm.PRACH_ARM, prach_word(5, 0), slverr)
    bench.write(pm.ARM_CLEAR, 1)
    bench.write(pm.PRACH_ARM, prach_word(5, 0), slverr)

    # steps 13 to 15
    for word in (srs(slot=20), srs(symbol=14), srs(comb=2, offset=2), srs(comb=2, offset=3),
                 srs(prb_count=0), srs(first_prb=200, prb_count=74), srs(comb=2, prb_count=171),
                 srs(comb=2, prb_count=272)):
        bench.write(pm.SRS_ARM, word, slverr)
    bench.write(pm.SRS_ARM, srs(slot=0, symbol=0, comb=2, prb_count=170), okay)
    bench.write(pm.SRS_ARM, srs(slot=19, symbol=13, prb_count=273), okay)
    bench.write(pm.SRS_ARM, srs(slot=0, symbol=0, prb_count=1), slverr)
    for k in range(limit - 2):
        bench.write(pm.SRS_ARM, srs(slot=10 + k // 14, symbol=k % 14),
                    okay if k < limit - 3 else slverr)
    bench.read(pm.OCCUPANCY, limit, mask=0xFF)

    # steps 16 to 18
    bench.read(pm.REFUSED, 14)
    bench.read(pm.STATUS, pm.STATUS_ARM_REFUSED)
    bench.write(pm.IRQ_ENABLE, 1)
    assert bench.model.irq()
    bench.write(pm.STATUS, 1)
    bench.write(pm.STATUS, 1)
    assert not bench.model.irq()
    bench.read(pm.STATUS, 0)
    bench.write(pm.STATUS, 0)
    bench.write(pm.PRACH_ARM, prach_word(12800, 0), slverr)
    assert bench.model.irq()
    bench.read(pm.STATUS, pm.STATUS_ARM_REFUSED)
    bench.write(pm.IRQ_ENABLE, 0)
    assert not bench.model.irq()
    bench.write(pm.ARM_CLEAR, 1)
    bench.read(pm.OCCUPANCY, 1, mask=0xFF)
    bench.write(pm.SRS_ARM, srs(slot=12, symbol=0), okay)

    # steps 19 and 20
    for first, count in ((0, 0), (1, 273), (273, 1), (300, 1)):
        bench.write(pm.DATA_RANGE, range_word(first, count), slverr)
        bench.read(pm.DATA_RANGE, pm.DATA_RANGE_RESET)
    bench.write(pm.DATA_RANGE, range_word(272, 1))
    bench.read(pm.DATA_RANGE, 0x00010110)
    bench.write(pm.DATA_RANGE, range_word(0, 273))
    bench.read(pm.DATA_RANGE, pm.DATA_RANGE_RESET)


def run_core_reset(bench):
    model = bench.model
    bench.coefficients(SET_A)
    bench.write(pm.NCO_FCW, 0x3A5F1C2D)
    bench.write(pm.CTRL, 1)
    bench.write(pm.PRACH_ARM, prach_word(3, 0x0B01))
    bench.dfe_segment(1500, 0x44440000, shifts=(0, 0, 0, 0))
    bench.dfe_segment(300, 0x45450000, shifts=(0, 0, 0, 0), pattern=(0, 1, 2), frame_rounds=())

    # The reset falls during the first section, so nothing sent before it is expected.
    bench.fft_seed(0x55550000)
    bench.subcarriers(0, 828, True, 2, 0)
    model.core_reset()
    model.take_expected()
    bench.subcarriers(0, pm.SUBCARRIERS - 828, False, 2, 0)

    bench.write(pm.CTRL, 1)
    bench.check(1, COUNTERS + [(pm.CTRL, 0xFFFFFFFF), (pm.NCO_FCW, 0xFFFFFFFF),
                               (pm.DATA_RANGE, 0xFFFFFFFF), (pm.FIR_COEF0, 0x3FFFF),
                               (pm.FRAME_POS, 0x80003FFF)])

    bench.coefficients(SET_C)
    bench.write(pm.PRACH_ARM, prach_word(1, 0x0B02))

    # disp_tready low for the first 1,700 subcarriers of slot 3
    model.set_ready(False)
    bench.dfe_segment(98400, 0x66660000, shifts=(0, 0, 0, 4),
                      constants={0: (5, 5), 1: (32767, -32768)})
    bench.subcarriers(0, 1700, True, 3, 0)
    model.set_ready(True)
    bench.subcarriers(0, pm.SUBCARRIERS - 1700, False, 3, 0)
    bench.symbol(3, 0, streams=(1, 2, 3))
    bench.symbol(3, 1)

    bench.check(2, WITH_FRAME_POS)


def run_cfg_reset(bench):
    bench.write(pm.CTRL, 1)
    bench.write(pm.SRS_ARM, srs_word(6, 4, 2, 0, 20, 100))
    bench.fft_seed(0x77770000)
    for symbol in (2, 3, 4, 5):
        bench.symbol(6, symbol)
    bench.read(pm.CTRL, 1)
    bench.write(pm.IRQ_ENABLE, 0)
    bench.check(1, COUNTERS)


def run_backpressure(bench):
    bench.write(pm.CTRL, 1)
    bench.write(pm.DATA_RANGE, range_word(0, 120))
    bench.write(pm.SRS_ARM, srs_word(7, 1, 2, 1, 0, 85))
    bench.write(pm.SRS_ARM, srs_word(7, 3, 4, 3, 0, 120))
    bench.write(pm.SRS_ARM, srs_word(7, 5, 2, 0, 30, 90))
    bench.fft_seed(0x88880000)
    for symbol in range(7):
        bench.symbol(7, symbol, count=1440)
    bench.check(1, COUNTERS)


DISCARD_SECTIONS = 37
RACE_OFFSETS = range(3, 9)
WINDOW_OFFSETS = range(47, 55)
RACE_PRBS = 10


def race_symbol(bench, first_prb, count, opened=False, lead=0):
    """Slot 4 symbol 4 against ARM_CLEAR, the clear after the first subcarrier where opened."""
    bench.write(pm.SRS_ARM, srs_word(4, 4, 4, 0, first_prb, RACE_PRBS))
    bench.write(pm.STATUS, 0x7)
    if opened:
        bench.subcarriers(0, 1, True, 4, 4)
        bench.write(pm.ARM_CLEAR, 1)
        bench.subcarriers(0, count - 1, False, 4, 4)
        bench.symbol(4, 4, streams=(1, 2, 3), count=count)
        return
    bench.write(pm.ARM_CLEAR, 1)
    if lead:
        bench.symbol(4, 4, streams=(0,), count=lead)
        bench.symbol(4, 4, streams=(1, 2, 3), count=count)
    else:
        bench.symbol(4, 4, count=count)


def hold_every_bank(bench):
    """Eight two-PRB data sections behind disp_tready low, one in each bank."""
    model = bench.model
    model.set_ready(False)
    bench.write(pm.CTRL, 1)
    bench.write(pm.DATA_RANGE, range_word(0, 2))
    bench.symbol(3, 0, count=24)
    bench.symbol(3, 1, count=24)
    bench.write(pm.CTRL, 0)
    assert not model.free_banks


def run_discard(bench):
    model = bench.model
    model.set_ready(False)
    bench.write(pm.CTRL, 1)
    bench.write(pm.SRS_ARM, srs_word(0, 2, 4, 0, 0, 136))
    bench.fft_seed(0xAAAA0000)
    bench.symbol(0, 0)
    bench.write(pm.PRACH_ARM, prach_word(0, 0x0D01))
    bench.dfe_segment(200, 0xBBBB0000, shifts=(0, 0, 0, 0))
    bench.check(1, [(address, 0x000F0000 if address == pm.OCCUPANCY else mask)
                    for address, mask in COUNTERS])

    model.set_ready(True)
    assert len(model.expected) == 8
    bench.symbol(0, 1, counts={1: 1000})
    bench.symbol(0, 2, counts={2: 500})
    bench.symbol(0, 3)
    bench.check(2, [(address, 0x000F0000 if address == pm.OCCUPANCY else mask)
                    for address, mask in COUNTERS])
    assert len(model.expected) == DISCARD_SECTIONS

    # ARM_CLEAR races. The model takes the outcome that sends sections, and
    # the bench waives them where it sees the other allowed outcome.
    bench.fft_seed(0xABAB0000)
    for _ in RACE_OFFSETS:
        model.core_reset()
        race_symbol(bench, 0, 120, opened=True)
    model.core_reset()
    for _ in range(8):
        race_symbol(bench, 0, 120, opened=True)

    for _ in RACE_OFFSETS:
        model.core_reset()
        race_symbol(bench, 100, 1320)
    model.core_reset()
    for _ in range(4):
        race_symbol(bench, 100, 1320)
    for _ in range(4, 8):
        model.core_reset()
        bench.write(pm.CTRL, 1)
        bench.write(pm.DATA_RANGE, range_word(0, RACE_PRBS))
        race_symbol(bench, 100, 1320)

    for _ in RACE_OFFSETS:
        model.core_reset()
        race_symbol(bench, 100, 1320, lead=200)
        bench.write(pm.SRS_ARM, srs_word(4, 4, 4, 0, 100, RACE_PRBS))

    for _ in RACE_OFFSETS:
        model.core_reset()
        hold_every_bank(bench)
        race_symbol(bench, 0, 120)
        model.set_ready(True)

    for _ in WINDOW_OFFSETS:
        model.core_reset()
        hold_every_bank(bench)
        bench.write(pm.PRACH_ARM, prach_word(1, 0x0E01))
        bench.write(pm.ARM_CLEAR, 1)
        model.set_ready(True)


def run_align(bench):
    bench.coefficients(SET_B)
    bench.write(pm.NCO_FCW, 0x01234567)
    bench.dfe_segment(2976, 0x13130000, shifts=(0, 2, 4, 6), tail=[0, 1, 3] + [0, 1] * 23,
                      writes=[(1500, pm.NCO_FCW, 0xFEDCBA98)])
    bench.check(1, [(pm.FRAME_POS, 0x80003FFF)])
    bench.write(pm.PRACH_ARM, prach_word(2, 0x0A1C))
    bench.dfe_segment(98496, 0x14140000, shifts=(0, 2, 4, 6), frame_rounds=(0, 48000),
                      writes=[(20000, pm.NCO_FCW, 0x80000001)], reorder=(48000, (0, 2, 1, 3)))
    bench.check(2, WITH_FRAME_POS)


def run_order(bench):
    model = bench.model
    model.set_ready(False)
    bench.write(pm.CTRL, 1)
    bench.write(pm.DATA_RANGE, range_word(0, 69))
    bench.write(pm.SRS_ARM, srs_word(2, 1, 4, 1, 10, 40))
    bench.fft_seed(0xCCCC0000)
    bench.symbol(2, 0, streams=(0,), count=828)
    bench.symbol(2, 1, streams=(0, 1), count=600)
    bench.symbol(2, 2, count=828)
    bench.symbol(2, 1, streams=(2, 3), count=600)
    bench.check(1, [(pm.STATUS, 0x7), (pm.OCCUPANCY, 0x000FFF00), (pm.SECTIONS, 0xFFFFFFFF)])

    model.set_ready(True)
    bench.write(pm.IRQ_ENABLE, 5)
    bench.read(pm.IRQ_ENABLE, 5)
    bench.symbol(2, 3, count=828)
    bench.check(2, [(address, 0x3 if address == pm.STATUS else mask) for address, mask in COUNTERS])


ENTRY_ARMS = [(4, 2, 2, 1, 0, 2), (5, 2, 4, 3, 1, 4), (6, 2, 2, 0, 5, 3), (7, 2, 4, 0, 0, 1)]

ENTRY_SYMBOLS = [(5, 60), (7, 12), (4, 24), (6, 96)]


def run_entries(bench):
    model = bench.model
    model.set_ready(False)
    bench.write(pm.CTRL, 1)
    bench.fft_seed(0xDDDD0000)

    # third section still filling when disp_tready rises
    bench.write(pm.DATA_RANGE, range_word(0, 2))
    bench.symbol(3, 0, streams=(0, 1), count=24)
    bench.write(pm.DATA_RANGE, range_word(0, 85))
    bench.subcarriers(2, 500, True, 3, 0)
    model.set_ready(True)
    bench.subcarriers(2, 520, False, 3, 0)
    assert len(model.expected) == 3

    # four armed occasions and eight data sections
    model.set_ready(False)
    for arm in ENTRY_ARMS:
        bench.write(pm.SRS_ARM, srs_word(*arm))
    bench.write(pm.DATA_RANGE, range_word(0, 86))
    bench.symbol(3, 1, count=1032)
    assert len(model.occasions) == model.occ_entries and not model.free_banks
    bench.check(1, COUNTERS)

    model.set_ready(True)
    assert len(model.expected) == 3 + 8
    for slot, count in ENTRY_SYMBOLS:
        bench.symbol(slot, 2, count=count)
    assert len(model.expected) == 3 + 8 + 16

    # section interrupted with nothing else held
    bench.write(pm.DATA_RANGE, range_word(0, 10))
    bench.symbol(6, 3, streams=(0,), count=60)
    bench.symbol(6, 4, streams=(0,), count=120)
    bench.check(2, COUNTERS)


RELEASE_ORDER_ARMS = [(11, 1, 2, 0, 0, 2), (11, 3, 2, 0, 0, 2), (11, 5, 2, 0, 0, 2), (11, 7, 2, 0, 0, 2)]

RELEASE_HELD_PRBS = (1, 2, 3, 4, 5, 6, 7, 8)


def run_release(bench):
    model = bench.model
    bench.write(pm.CTRL, 1)
    bench.fft_seed(0xEEEE0000)

    # SRS occasions discarded while stream 0 holds a bank of its own
    for symbol in range(4):
        bench.write(pm.SRS_ARM, srs_word(9, symbol, 2, 0, 0, 100))
    for symbol in range(4):
        bench.symbol(9, symbol, count=1200, counts={1: 300})
    assert not model.occasions
    bench.check(1, COUNTERS)

    # seven sections held and the eighth interrupted
    model.set_ready(False)
    bench.write(pm.DATA_RANGE, range_word(1, 86))
    bench.symbol(10, 0, count=1044, counts={3: 700})
    bench.write(pm.CTRL, 0)
    bench.symbol(10, 1, streams=(3,), count=24)
    bench.check(2, COUNTERS)
    model.set_ready(True)
    assert len(model.expected) == 7

    # every entry and bank taken again
    bench.write(pm.CTRL, 1)
    model.set_ready(False)
    bench.symbol(10, 2, count=1044)
    assert len(model.occasions) == 8 and not model.free_banks
    bench.check(3, COUNTERS)
    model.set_ready(True)
    assert len(model.expected) == 15

    # a data section opened last before each SRS occasion leaves first
    bench.write(pm.DATA_RANGE, range_word(0, 20))
    for arm in RELEASE_ORDER_ARMS:
        bench.write(pm.SRS_ARM, srs_word(*arm))
    for symbol in (0, 2, 4, 6):
        model.set_ready(False)
        bench.symbol(11, symbol, streams=(0, 1), count=240)
        bench.symbol(11, symbol + 1, count=24)
        model.set_ready(True)
    assert len(model.expected) == 15 + 4 * 6

    # last beats held while the next section queues
    model.set_ready(False)
    for number, prbs in enumerate(RELEASE_HELD_PRBS):
        bench.write(pm.DATA_RANGE, range_word(0, prbs))
        bench.symbol(12, number, streams=(0,), count=12 * prbs)
    bench.write(pm.STATUS, pm.STATUS_SENT)
    model.set_ready(True)
    assert len(model.expected) == 15 + 24 + 8
    bench.check(4, COUNTERS)


def run_skew(bench):
    bench.coefficients(SET_A)
    bench.write(pm.NCO_FCW, 0x1F2E3D4C)
    bench.write(pm.CTRL, 1)
    bench.write(pm.PRACH_ARM, prach_word(1, 0x0C31))
    bench.dfe_segment(98400, 0x15150000, shifts=(0, 1, 2, 3), head=(0,) * 328)
    bench.check(1, WITH_FRAME_POS)


RUNS = {
    "workload":     run_workload,
    "srs":          run_srs,
    "refusals":     run_refusals,
    "core_reset":   run_core_reset,
    "cfg_reset":    run_cfg_reset,
    "backpressure": run_backpressure,
    "discard":      run_discard,
    "align":        run_align,
    "order":        run_order,
    "entries":      run_entries,
    "release":      run_release,
    "skew":         run_skew,
}

# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------


def generate(name, out_dir, record_fir=False):
    bench = Bench(record_fir=record_fir)
    RUNS[name](bench)
    sections, registers = bench.files()
    if out_dir is not None:
        folder = os.path.join(out_dir, name)
        os.makedirs(folder, exist_ok=True)
        pm.write_hex(os.path.join(folder, "sections.hex"), pm.sections_words(sections))
        if bench.checks:
            pm.write_hex(os.path.join(folder, "registers.hex"), registers)
    return bench, sections


def main():
    parser = argparse.ArgumentParser(description="write the expected files of the PRAX runs")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=CASES, help="folder that receives RUN/sections.hex")
    parser.add_argument("--dump-fir", type=int, metavar="STREAM",
                        help="print every FIR output of STREAM in the named run instead")
    arguments = parser.parse_args()

    names = arguments.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            sys.exit("unknown run %s" % name)

    if arguments.dump_fir is not None:
        for name in names:
            bench, _ = generate(name, None, record_fir=True)
            indices, values = bench.model.fir_outputs(arguments.dump_fir)
            for index, (value_i, value_q) in zip(indices, values):
                print("%s %d %5d %6d %6d" % (name, arguments.dump_fir, index, value_i, value_q))
        return

    for name in names:
        _, sections = generate(name, arguments.out)
        print("%-13s %4d sections" % (name, len(sections)))


if __name__ == "__main__":
    main()
