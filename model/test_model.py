# Reference model self-test

import cmath
import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

from model.datapath import (Datapath, basis_self, cross_term, default_sources, magnitude_powers,
                            product_conjugate, square)
from model.deskew import Deskew, marker_log2_field, marker_period, pairing_base
from model.device import (BANK, COMMAND, CTRL, LMS_CFG, MARKER_LOG2, MARKER_PHASE, STATUS, Device,
                          bank_offset)
from model.fixed import MASK32, pack, rnd, sat16, sat32, unpack
from model.host_wait import (arrivals, backlog_wait, command_delay, derived_limit, level_rise, sequence_rise,
                             wait_bound, window_count)
from model.lms import DelayLine, LmsEngine, bank_address, coefficient16, gradient, rotate, sample_valid
from model.loop import PimLoop, random_pim, rotation_for, run_closed_loop
from model.nco import NCO_TABLE, nco_entry, quarter_lookup, quarter_table
from model.schedule import (HOST_LEVEL_LIMIT, PAIR_FIFO_DEPTH, PUSH_EARLY, EngineSchedule, access_taken,
                            pair_period, port_cycles, regular_arrivals, run_accesses, run_program)


# Rounding and saturation
def test_round_half_cases():
    assert rnd(12345, 0) == 12345
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(0x4000, 15) == 1
    assert rnd(0x3FFF, 15) == 0
    assert rnd(-0x4000, 15) == 0
    assert rnd(-0x4001, 15) == -1
    assert rnd(-(1 << 31), 15) == -65536


def test_saturation_limits():
    assert sat16(32768) == 32767
    assert sat16(-32769) == -32768
    assert sat16(-32768) == -32768
    assert sat32(1 << 31) == (1 << 31) - 1
    assert sat32(-(1 << 31) - 1) == -(1 << 31)


def test_pack_order():
    assert pack((-1, 1)) == 0x0001FFFF
    assert unpack(0x80007FFF) == (32767, -32768)


def test_coefficient_round_before_saturation():
    assert coefficient16((0x7FFFFFFF, -0x80000000)) == (32767, -32768)
    assert coefficient16((0x7FFF8000, 0x7FFF7FFF)) == (32767, 32767)
    assert coefficient16((0x8000, -0x8000)) == (1, 0)
    assert coefficient16((0x7FFF, -0x8001)) == (0, -1)


# Basis builder
def test_power_at_full_scale():
    assert magnitude_powers((-32768, -32768)) == (65536, 131071)
    assert magnitude_powers((32767, -32768)) == (65534, 131064)
    assert magnitude_powers((1, 0)) == (0, 0)
    assert magnitude_powers((128, 0)) == (1, 0)


def test_power2_saturates_only_at_the_corner():
    assert magnitude_powers((-32768, -32767)) == (65534, 131064)
    assert magnitude_powers((32767, 32767)) == (65532, 131056)
    assert magnitude_powers((-32768, 0)) == (32768, 32768)
    assert (65536 * 65536 + 16384) >> 15 == 131072


def test_basis_full_scale_and_gain():
    assert basis_self((-32768, -32768), 0, 0) == ((-32768, -32768), (-32768, -32768))
    assert basis_self((16384, 0), 0, 0) == ((4096, 0), (1024, 0))
    assert basis_self((16384, 0), 3, 15) == ((32767, 0), (32767, 0))
    assert basis_self((16384, 0), 2, 4) == ((16384, 0), (16384, 0))
    assert basis_self((-32768, -32768), 15, 15) == ((-32768, -32768), (-32768, -32768))


def test_basis_rounding_half():
    # p = 8192 so p * x / 2^15 = x / 4 with a half at x = 2
    sample = (16384, 0)
    assert basis_self(sample, 0, 0)[0] == (4096, 0)
    power, _ = magnitude_powers((16384, 2))
    assert power == 8192
    assert basis_self((16384, 2), 0, 0)[0] == (4096, 1)
    assert basis_self((16384, -2), 0, 0)[0] == (4096, 0)


def reference_round(value, shift):
    return sat16(math.floor(Fraction(value, 1 << shift) + Fraction(1, 2)))


def reference_basis(sample, gain0, gain1):
    real, imag = sample
    power = math.floor(Fraction(real * real + imag * imag, 1 << 15) + Fraction(1, 2))
    power2 = min(math.floor(Fraction(power * power, 1 << 15) + Fraction(1, 2)), 131071)
    return ((reference_round(power * real, 15 - gain0), reference_round(power * imag, 15 - gain0)),
            (reference_round(power2 * real, 15 - gain1), reference_round(power2 * imag, 15 - gain1)))


def reference_cross(source_a, source_c, phase, gain):
    squared = (reference_round(source_a[0] ** 2 - source_a[1] ** 2, 15),
               reference_round(2 * source_a[0] * source_a[1], 15))
    product = (reference_round(squared[0] * source_c[0] + squared[1] * source_c[1], 15),
               reference_round(squared[1] * source_c[0] - squared[0] * source_c[1], 15))
    angle = 2 * math.pi * (((phase >> 22) & 1023) + 0.5) / 1024
    nco = (round(32767 * math.cos(angle)), round(32767 * math.sin(angle)))
    raw = (nco[0] * product[0] - nco[1] * product[1], nco[0] * product[1] + nco[1] * product[0])
    return (reference_round(raw[0], 15 - gain), reference_round(raw[1], 15 - gain))


def edge_and_random_samples(count, seed):
    generator = random.Random(seed)
    values = [-32768, -32767, -16384, -2, -1, 0, 1, 2, 127, 128, 181, 16384, 23170, 32767]
    samples = [(real, imag) for real in values for imag in values]
    samples += [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(count)]
    return samples


def test_basis_against_fraction_reference():
    generator = random.Random(11)
    for sample in edge_and_random_samples(2000, 1):
        gains = (generator.randint(0, 15), generator.randint(0, 15))
        assert basis_self(sample, *gains) == reference_basis(sample, *gains)


def test_cross_term_against_fraction_reference():
    generator = random.Random(12)
    samples = edge_and_random_samples(1000, 2)
    for source_a in samples[::3]:
        source_c = generator.choice(samples)
        phase = generator.getrandbits(32)
        gain = generator.randint(0, 15)
        assert cross_term(source_a, source_c, phase, gain) == reference_cross(source_a, source_c, phase, gain)


# Crossband mixer
def test_square_and_product_at_full_scale():
    assert square((-32768, -32768)) == (0, 32767)
    assert square((-32768, 0)) == (32767, 0)
    assert product_conjugate((0, 32767), (-32768, -32768)) == (-32767, -32767)
    assert cross_term((-32768, -32768), (-32768, -32768), 0, 0) == (-32665, -32768)
    assert cross_term((-32768, -32768), (-32768, -32768), 0, 1) == (-32768, -32768)


def test_default_cross_sources():
    assert [default_sources(term) for term in range(8)] == [
        (0, 1), (1, 0), (1, 0), (0, 1), (2, 3), (3, 2), (3, 2), (2, 3)]


# NCO table
def test_nco_formula_all_indices():
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        for value, exact in zip(NCO_TABLE[index], (32767 * math.cos(angle), 32767 * math.sin(angle))):
            expected = int(math.floor(abs(exact) + 0.5)) * (1 if exact >= 0 else -1)
            assert value == expected
            # Keep clear of the half so every generator rounds the same way
            assert abs(abs(exact) - math.floor(abs(exact)) - 0.5) > 1e-6


def test_nco_quarter_wave_symmetry():
    quarter = quarter_table()
    assert len(quarter) == 256
    for index in range(1024):
        assert quarter_lookup(quarter, index) == NCO_TABLE[index]
        assert nco_entry(index) == NCO_TABLE[index]
    assert NCO_TABLE[0] == (32767, 101)
    assert NCO_TABLE[512] == (-32767, -101)


def test_nco_phase_accumulation_and_frequency_change():
    datapath = Datapath(2)
    datapath.set_xterm(0, 0, 0)
    datapath.set_nco_freq(0, 0x40000000)
    sample = [(5000, 1000), (0, 0), (0, 0), (0, 0)]
    seen = []
    for slot in range(6):
        if slot == 3:
            datapath.set_nco_freq(0, 0x00400000)
        _, basis = datapath.step(sample)
        seen.append(basis[0][2])
    phases = [0, 0x40000000, 0x80000000, 0xC0000000, 0xC0400000, 0xC0800000]
    assert seen == [cross_term(sample[0], sample[0], phase, 0) for phase in phases]
    assert datapath.phase[0] == 0xC0C00000


# Injector
def test_injector_taps_and_history():
    datapath = Datapath(2)
    coefficients = [[(0, 0), (0, 0)] for _ in range(4)]
    coefficients[0][0] = (16384, 0)
    coefficients[0][1] = (0, 16384)
    datapath.schedule_coefficients(0, coefficients)
    first = (16384, 0)
    outputs, basis = datapath.step([first, (0, 0), (0, 0), (0, 0)])
    assert basis[0][0] == (4096, 0)
    assert outputs[0] == (16384 + 2048, 0)
    outputs, _ = datapath.step([(0, 0)] * 4)
    assert outputs[0] == (0, 2048)


def test_injector_output_saturation():
    coefficients = [[(0, 0), (0, 0)] for _ in range(4)]
    datapath = Datapath(2)
    coefficients[0][0] = (32767, 0)
    datapath.schedule_coefficients(0, coefficients)
    outputs, basis = datapath.step([(32767, -32768), (0, 0), (0, 0), (0, 0)])
    assert basis[0][0] == (32767, -32768)
    assert outputs[0] == (32767, -32768)


def test_injector_exact_half():
    datapath = Datapath(2)
    coefficients = [[(0, 0), (0, 0)] for _ in range(4)]
    coefficients[0][0] = (16384, 0)
    datapath.schedule_coefficients(0, coefficients)
    datapath.set_term_gain(0, 0, 15)
    outputs, basis = datapath.step([(1, -1), (0, 0), (0, 0), (0, 0)])
    assert basis[0][0] == (0, 0)
    # acc = (16384, -16384) rounds to (1, 0)
    datapath = Datapath(2)
    coefficients[0][0] = (128, 0)
    datapath.schedule_coefficients(0, coefficients)
    datapath.set_term_gain(0, 0, 15)
    outputs, basis = datapath.step([(128, -128), (0, 0), (0, 0), (0, 0)])
    assert basis[0][0] == (128, -128)
    assert outputs[0] == (128 + 1, -128 + 0)


def test_coefficient_switch_from_sample():
    datapath = Datapath(3)
    new = [[(0, 0)] * 3 for _ in range(4)]
    new[0][0] = (32767, 0)
    datapath.schedule_coefficients(0, new, from_sample=3)
    sample = [(20000, 0), (0, 0), (0, 0), (0, 0)]
    outputs = [datapath.step(sample)[0][0] for _ in range(5)]
    assert outputs[:3] == [(20000, 0)] * 3
    assert outputs[3][0] > 20000


# Skip rule
def test_skip_rule_after_reset():
    assert not sample_valid(0, 0)
    assert sample_valid(0, 1)
    assert not sample_valid(1, 1)
    assert sample_valid(0, 128)
    assert not sample_valid(0, 129)
    assert sample_valid(1, 129)
    assert not sample_valid(0xFFFFFFFF, 5)


def test_skip_rule_at_wrap():
    written = (1 << 32) + 3
    assert sample_valid(2, written)
    assert sample_valid(0xFFFFFFFF, written)
    assert sample_valid((written - 128) & 0xFFFFFFFF, written)
    assert not sample_valid((written - 129) & 0xFFFFFFFF, written)
    assert not sample_valid(3, written)
    line = DelayLine()
    line.written = (1 << 32) - 2
    for value in range(4):
        line.write([(value, 0)] * 4)
    assert line.read(0xFFFFFFFE)[0] == (0, 0)
    assert line.read(1)[0] == (3, 0)
    assert line.read(2) is None


# LMS arithmetic
def test_rotation_and_gradient():
    assert rotate((32767, 0), (1, -1)) == (1, -1)
    assert rotate((-32768, 0), (-32768, -32768)) == (32767, 32767)
    assert rotate((0, -32768), (100, 200)) == (200, -100)
    assert rotate((32767, 0), (-32768, 32767)) == (-32767, 32766)
    assert gradient((3, 4), (5, -2)) == (3 * 5 + 4 * -2, 4 * 5 - 3 * -2)


def make_engine(taps=2):
    lines = [DelayLine() for _ in range(4)]
    engine = LmsEngine(0, taps, lines)
    engine.enabled = True
    return engine, lines


def test_update_rounding_and_saturation():
    engine, lines = make_engine()
    engine.mu = 1
    for _ in range(8):
        lines[0].write([(1, 0), (0, 0), (0, 0), (0, 0)])
        lines[1].write([(-32768, -32768)] * 4)
    engine.bank[bank_address(1, 1, 0, 0)] = (-0x7FFFFFF0, 0x7FFFFFF0)
    engine.process_pair(7, [(1, 0), (-32768, -32768)])
    # c32 -= rnd(1, 1) = 1 for carrier lo, term 0
    assert engine.bank[bank_address(1, 0, 0, 0)] == (-1, 0)
    # g = (2^31, 0), upd = 2^30: saturates low on I
    assert engine.bank[bank_address(1, 1, 0, 0)] == (-(1 << 31), 0x7FFFFFF0)
    engine.mu = 0
    engine.position = 0
    engine.process_pair(7, [(-1, 0), (0, 0)])
    assert engine.bank[bank_address(1, 0, 0, 0)] == (0, 0)


def test_sweep_order_and_pages():
    taps = 3
    engine, lines = make_engine(taps)
    engine.mu = 0
    for _ in range(20):
        lines[0].write([(1, 0), (2, 0), (3, 0), (4, 0)])
        lines[1].write([(10, 0), (20, 0), (30, 0), (40, 0)])
    touched = []
    for position in range(2 * taps):
        before = list(engine.bank)
        engine.process_pair(19, [(-1, 0), (-1, 0)])
        touched.append(sorted(address for address in range(128) if engine.bank[address] != before[address]))
    for position, addresses in enumerate(touched):
        word, tap = position % 2, position // 2
        expected = sorted(bank_address(1, carrier, term, tap) for carrier in range(2)
                          for term in (2 * word, 2 * word + 1))
        assert addresses == expected
    assert engine.sweep_count == 1
    assert engine.bank[bank_address(1, 1, 3, 2)] == (40, 0)


def test_loop_delay_and_taps_pairing():
    engine, lines = make_engine(2)
    engine.mu = 0
    engine.loop_delay = [5, 9]
    for sample in range(40):
        lines[0].write([(sample, 0)] * 4)
        lines[1].write([(100 + sample, 0)] * 4)
    for _ in range(4):
        engine.process_pair(30, [(-1, 0), (-1, 0)])
    assert engine.bank[bank_address(1, 0, 0, 0)][0] == 25
    assert engine.bank[bank_address(1, 0, 2, 1)][0] == 24
    assert engine.bank[bank_address(1, 1, 1, 0)][0] == 121
    assert engine.bank[bank_address(1, 1, 3, 1)][0] == 120


def test_skipped_carrier_only():
    engine, lines = make_engine(2)
    engine.mu = 0
    engine.loop_delay = [0, 127]
    for sample in range(200):
        lines[0].write([(1, 0)] * 4)
        lines[1].write([(1, 0)] * 4)
    engine.process_pair(199, [(-1, 0), (-1, 0)])
    engine.process_pair(199, [(-1, 0), (-1, 0)])
    engine.process_pair(199, [(-1, 0), (-1, 0)])
    assert engine.bank[bank_address(1, 0, 0, 1)] == (1, 0)
    assert engine.bank[bank_address(1, 1, 0, 0)] == (1, 0)
    assert engine.bank[bank_address(1, 1, 0, 1)] == (0, 0)
    assert engine.skipped == 1


def test_disabled_and_frozen_hold_position():
    engine, lines = make_engine(2)
    for _ in range(4):
        lines[0].write([(1, 0)] * 4)
        lines[1].write([(1, 0)] * 4)
    engine.process_pair(3, [(1, 0), (1, 0)], frozen=True)
    engine.enabled = False
    engine.process_pair(3, [(1, 0), (1, 0)])
    assert engine.position == 0 and engine.discarded == 2


def test_swap_copy_and_host_window():
    device = Device(2)
    engine = device.engines[1]
    device.write(BANK + 0x100 + bank_offset(0, 1, 2, 1, 0), 0x12345678)
    device.write(BANK + 0x100 + bank_offset(0, 1, 2, 1, 1), 0xFFFF8000)
    device.write(BANK + 0x100 + bank_offset(1, 1, 2, 1, 0), 0x5555)
    assert device.read(BANK + 0x100 + bank_offset(1, 1, 2, 1, 0)) == 0
    device.write(0x0002, 2)
    assert engine.active_page == 1
    for page in range(2):
        assert device.read(BANK + 0x100 + bank_offset(page, 1, 2, 1, 0)) == 0x12345678
        assert device.read(BANK + 0x100 + bank_offset(page, 1, 2, 1, 1)) == 0xFFFF8000
    assert device.read(0x0003) >> 9 & 1 and device.read(0x0003) >> 21 & 1
    assert device.datapath.pending[3][1][2][1] == (0x1234, 0)
    device.transmit([(0, 0)] * 4)
    assert device.datapath.coefficients(3)[2][1] == (0x1234, 0)


def test_host_swap_starts_at_any_sweep_position():
    engine, lines = make_engine(2)
    for _ in range(8):
        lines[0].write([(0, 0)] * 4)
        lines[1].write([(0, 0)] * 4)
    engine.process_pair(7, [(0, 0), (0, 0)])
    engine.bank[bank_address(1, 1, 2, 1)] = (0x12345678, -0x8000)
    assert engine.position == 1 and engine.sweep_count == 0

    # Swap at the next pair boundary, in mid-sweep
    stream = engine.request_swap()
    assert len(stream) == 16 and (0x31, 0x00001234) in stream
    assert engine.active_page == 1 and engine.position == 0 and engine.swap_done
    assert engine.bank[bank_address(0, 1, 2, 1)] == (0x12345678, -0x8000)

    # Count no unfinished sweep and start the next one at p = 0
    assert engine.sweep_count == 0 and engine.sweeps_since_swap == 0
    engine.process_pair(7, [(0, 0), (0, 0)])
    assert engine.position == 1


def test_automatic_swap_only_at_the_start_of_a_sweep():
    engine, lines = make_engine(2)
    engine.swap_sweeps = 1
    for _ in range(8):
        lines[0].write([(0, 0)] * 4)
        lines[1].write([(0, 0)] * 4)
    swaps = []
    for pair in range(40):
        # Restart the sweep count with a host swap in mid-sweep
        if pair == 22:
            assert engine.position == 1
            engine.request_swap()

        # Freeze in mid-sweep for five pairs
        position = engine.position
        streams = engine.process_pair(7, [(0, 0), (0, 0)], frozen=9 <= pair < 14)
        if streams:
            assert len(streams) == 1 and len(streams[0]) == 16 and engine.position == 0
            swaps.append((pair, position))

    # Swap after every two whole sweeps, 1 counting as 2
    assert swaps == [(7, 3), (20, 3), (29, 3), (37, 3)]
    assert engine.sweep_count == 8 and engine.position == 2 and engine.discarded == 5


def test_swap_while_disabled_restarts_the_sweep():
    engine, lines = make_engine(2)
    engine.swap_sweeps = 2
    for _ in range(8):
        lines[0].write([(0, 0)] * 4)
        lines[1].write([(0, 0)] * 4)

    # Stop one pair into the second sweep
    for _ in range(5):
        assert engine.process_pair(7, [(0, 0), (0, 0)]) == []
    assert engine.position == 1 and engine.sweep_count == 1
    engine.enabled = False
    stream = engine.request_swap()
    assert len(stream) == 16
    assert engine.active_page == 1 and engine.position == 0 and engine.sweeps_since_swap == 0
    assert engine.sweep_count == 1

    # Count two whole sweeps from the swap before the automatic one
    engine.enabled = True
    swaps = [len(engine.process_pair(7, [(0, 0), (0, 0)])) for _ in range(8)]
    assert swaps == [0] * 7 + [1]
    assert engine.active_page == 0 and engine.position == 0 and engine.sweep_count == 3


def test_second_swap_before_a_slot_replaces_the_first():
    device = Device(2)
    engine = device.engines[0]
    device.write(BANK + bank_offset(0, 0, 0, 0, 0), 0x00010000)
    device.write(COMMAND, 1)

    # Swap again before any slot has started
    device.write(BANK + bank_offset(0, 0, 0, 0, 0), 0x00020000)
    device.write(BANK + bank_offset(0, 1, 3, 1, 1), 0x00030000)
    device.write(COMMAND, 1)
    assert engine.active_page == 0
    device.transmit([(0, 0)] * 4)

    # Take every tap from the second swap
    for carrier in range(2):
        assert device.datapath.coefficients(carrier) == engine.active_coefficients(carrier)
    assert device.datapath.coefficients(0)[0][0] == (2, 0)
    assert device.datapath.coefficients(1)[3][1] == (0, 3)


LANE_SETS = [(20000, -15000), (-12000, 18000), (16000, 16000), (-21000, -9000)]


class Lanes:
    """Lane words that follow the transmit count, one word per two sets unless told otherwise."""

    def __init__(self, device, period):
        self.device = device
        self.period = period
        self.index = 0

    def send(self, words, sets=2):
        bases = []
        for _ in range(words):
            for _ in range(sets):
                self.device.transmit(LANE_SETS)
            marker = self.index % self.period == 0
            bases.append(self.device.pop_lanes([(200, 100), (-300, 50), (150, -250), (-100, -100)], marker))
            self.index += 1
        return bases


def running_device():
    """Device with both engines enabled, released at transmit count 42 with P = 32 (s_base 32, d0 10)."""
    device = Device(2)
    device.write(MARKER_LOG2, 5)
    device.write(MARKER_PHASE, 32)
    device.write(LMS_CFG, 0)
    device.write(CTRL, 3)
    for _ in range(40):
        device.transmit(LANE_SETS)
    lanes = Lanes(device, 32)
    assert lanes.send(1) == [32]
    assert device.deskew.offset == 10
    return device, lanes


def changed_words(engine, before):
    return sorted(address for address in range(128) if engine.bank[address] != before[address])


def test_host_swap_at_a_pair_boundary_while_enabled():
    device, lanes = running_device()
    engine = device.engines[0]
    lanes.send(2)
    assert engine.position == 3 and not device.frozen

    # Swap band 0 in mid-sweep with both bands running
    device.write(COMMAND, 1)
    assert engine.active_page == 1 and engine.position == 0 and engine.sweep_count == 0
    assert device.read(STATUS) >> 8 & 3 == 1
    assert device.engines[1].active_page == 0 and device.engines[1].position == 3
    assert device.datapath.pending[0] is not None and device.datapath.pending[2] is None

    # Restart the sweep at word 0, tap 0 of the new standby page
    before = list(engine.bank)
    lanes.send(1)
    assert changed_words(engine, before) == sorted(bank_address(0, carrier, term, 0)
                                                   for carrier in range(2) for term in (0, 1))
    lanes.send(3)
    assert engine.position == 0 and engine.sweep_count == 1
    assert device.engines[1].sweep_count == 1 and device.engines[1].position == 3


def test_host_swap_served_while_disabled_in_mid_sweep():
    device, lanes = running_device()
    engine = device.engines[0]
    lanes.send(2)
    assert engine.position == 3 and device.engines[1].position == 3

    # Disable both bands in mid-sweep and swap band 0
    device.write(CTRL, 0)
    device.write(COMMAND, 1)
    assert engine.active_page == 1 and engine.position == 0 and engine.sweep_count == 0
    assert device.read(STATUS) >> 8 & 3 == 1
    assert device.engines[1].active_page == 0 and device.engines[1].position == 3

    # Restart the sweep at word 0, tap 0
    device.write(CTRL, 3)
    before = list(engine.bank)
    lanes.send(1)
    assert changed_words(engine, before) == sorted(bank_address(0, carrier, term, 0)
                                                   for carrier in range(2) for term in (0, 1))
    assert engine.position == 1


def test_host_swap_served_while_frozen():
    device, lanes = running_device()
    engine = device.engines[1]
    lanes.send(1)
    device.write(COMMAND, 0x10)
    assert device.read(STATUS) >> 17 & 1
    device.write(COMMAND, 2)
    assert engine.active_page == 1 and engine.position == 0
    assert device.engines[0].active_page == 0 and device.engines[0].position == 2


# Pairing base and marker check
def test_pairing_base_rule():
    assert pairing_base(1000, 77, 64) == 973
    assert pairing_base(973, 77, 64) == 973
    assert pairing_base(1100, 77, 64) == 973
    assert pairing_base(1101, 77, 64) == 1101
    assert pairing_base(10, 77, 64) == (10 - 61) & 0xFFFFFFFF
    assert pairing_base(100, 8191, 32) % 64 == 63
    assert pairing_base(2, 0, 32) == 0
    assert pairing_base(0xFFFFFFFD, 0, 32) == 0xFFFFFFC0
    assert marker_period(5) == 32 and marker_period(12) == 4096 and marker_period(10) == 1024


def test_marker_log2_reads_back_clamped():
    device = Device(2)
    for data, stored in [(0, 5), (3, 5), (4, 5), (5, 5), (9, 9), (12, 12), (13, 12), (15, 12), (0x10, 5),
                         (0xFFFFFFFA, 10)]:
        assert marker_log2_field(data) == stored
        device.write(MARKER_LOG2, data)
        assert device.read(MARKER_LOG2) == stored and device.deskew.marker_log2 == stored

    # Run the next release with P = 32, the shortest period
    device.write(MARKER_LOG2, 4)
    lanes = Lanes(device, 32)
    lanes.send(33)
    assert device.deskew.aligned and device.deskew.period == 32 and not device.deskew.lost

    # Lose alignment on a PHY that still marks every 16 words
    device.write(COMMAND, 0x10)
    lanes = Lanes(device, 16)
    lanes.send(17)
    assert device.deskew.lost and not device.deskew.aligned


def run_markers(deskew, counts, period):
    """Pop P words per marker, word w at count + 2w; returns the result of every pop, by marker."""
    results = []
    for count in counts:
        results.append([deskew.pop((count + 2 * word) & MASK32, word == 0) for word in range(period)])
    return results


def marker_deskew(phase=5):
    deskew = Deskew()
    deskew.marker_log2 = 5
    deskew.marker_phase = phase
    return deskew


def test_marker_jitter_of_two_samples_never_trips():
    generator = random.Random(8)
    for release in (10, 0xFFFFFF00):
        deskew = marker_deskew()
        s_base = pairing_base(release, 5, 32)
        offsets = [0, -2, 2, -2, 2, 2, -2] + [generator.randint(-2, 2) for _ in range(300)]
        counts = [release + 64 * marker + offset for marker, offset in enumerate(offsets)]
        results = run_markers(deskew, counts, 32)
        assert [words[0] for words in results] == [((s_base + 64 * marker) & MASK32, False)
                                                  for marker in range(len(counts))]
        assert not any(frozen for words in results for _, frozen in words)
        assert not deskew.slip and deskew.s_base == s_base and deskew.releases == 1


def test_stall_freezes_at_first_marker_and_relatches_at_second():
    for stall in (3, 4, 17, 40, -3, -64):
        deskew = marker_deskew()
        counts = [10, 74] + [10 + 64 * marker - stall for marker in range(2, 6)]
        results = run_markers(deskew, counts, 32)
        assert deskew.offset == 5
        assert results[0][0] == (5, False) and results[1][0] == (69, False)

        # Freeze from the first mismatch, its own pair included
        assert [frozen for _, frozen in results[2]] == [True] * 32 and deskew.slip
        assert results[2][0][0] == 133

        # Re-latch at the second one with s_base = C - d0, r = 0 there
        relatched = 10 + 192 - stall - 5
        assert results[3][0] == (relatched, False)
        assert results[3][1] == (relatched + 2, False)
        assert results[4][0] == (relatched + 64, False) and results[5][0] == (relatched + 128, False)
        assert deskew.s_base == relatched and deskew.mismatches == 0


def test_isolated_mismatch_freezes_for_one_period():
    deskew = marker_deskew()
    counts = [10, 74, 138 + 3, 202, 266 - 3, 330, 394]
    results = run_markers(deskew, counts, 32)
    assert [words[0] for words in results] == [
        (5, False), (69, False), (133, True), (197, False), (261, True), (325, False), (389, False)]
    assert deskew.s_base == 5


def test_stall_of_two_samples_goes_undetected():
    deskew = marker_deskew()
    counts = [10, 74, 138 - 2, 202 - 2, 266 - 2]
    results = run_markers(deskew, counts, 32)
    assert [words[0] for words in results] == [(5 + 64 * marker, False) for marker in range(5)]
    assert not deskew.slip

    # A second stall of two adds to the first
    results = run_markers(deskew, [330 - 4], 32)
    assert results[0][0] == (325, True) and deskew.slip


def test_release_clears_the_mismatch_count():
    deskew = marker_deskew()
    run_markers(deskew, [10, 74 + 5], 32)
    assert deskew.frozen and deskew.mismatches == 1
    deskew.restart()
    results = run_markers(deskew, [138, 202 + 5, 266], 32)
    assert results[0][0] == (133, False)
    assert results[1][0] == (197, True)
    assert results[2][0] == (261, False) and deskew.s_base == 133


def test_marker_freeze_discards_pairs_and_relatch_resumes():
    device, lanes = running_device()
    lanes.send(30)

    # Stall the transmit count by three samples before marker 1
    lanes.send(1, sets=0)
    updates = [engine.updates for engine in device.engines]
    lanes.send(1, sets=1)
    assert device.deskew.frozen and device.read(STATUS) >> 10 & 1
    lanes.send(31)
    assert [engine.discarded for engine in device.engines] == [32, 32]
    assert [engine.updates for engine in device.engines] == updates

    # Re-latch at marker 2 and use its pair as r = 0
    base = lanes.send(1)[0]
    assert base == (device.tx_count - 10) & MASK32 == device.deskew.s_base
    assert not device.deskew.frozen
    assert [engine.updates - count for engine, count in zip(device.engines, updates)] == [4, 4]


def test_marker_out_of_place_loses_alignment():
    deskew = Deskew()
    deskew.marker_log2 = 5
    deskew.pop(0, True)
    assert deskew.pop(2, True) is None
    assert not deskew.aligned and deskew.lost
    assert deskew.pop(4, False) is None
    assert deskew.pop(6, True) == (0, False)


# Convergence
def test_lms_converges_to_the_linear_residual():
    generator = random.Random(5)
    taps = 2
    engine, lines = make_engine(taps)
    engine.mu = 1
    engine.loop_delay = [3, 7]
    gain = [cmath.rect(0.6, 1.1), cmath.rect(0.9, -2.5)]
    engine.rotation = [unpack(rotation_for(value)) for value in gain]
    target = [[[complex(generator.randint(-8000, 8000), generator.randint(-8000, 8000)) for _ in range(taps)]
               for _ in range(4)] for _ in range(2)]

    def coefficient(carrier, term, tap):
        value = coefficient16(engine.bank[bank_address(engine.standby_page, carrier, term, tap)])
        return complex(*value)

    history = []
    for sample in range(4000):
        basis = [[(generator.randint(-12000, 12000), generator.randint(-12000, 12000)) for _ in range(4)]
                 for _ in range(2)]
        history.append(basis)
        lines[0].write(basis[0])
        lines[1].write(basis[1])
        if sample < 10 or sample % 2:
            continue
        residuals = []
        for carrier in range(2):
            anchor = sample - engine.loop_delay[carrier]
            total = 0j
            for term in range(4):
                for tap in range(taps):
                    value = complex(*history[anchor - tap][carrier][term])
                    total += (target[carrier][term][tap] + coefficient(carrier, term, tap)) * value / 32768
            value = gain[carrier] * total
            residuals.append((sat16(round(value.real)), sat16(round(value.imag))))
        engine.process_pair(sample, residuals)

    for carrier in range(2):
        for term in range(4):
            for tap in range(taps):
                error = abs(coefficient(carrier, term, tap) + target[carrier][term][tap])
                assert error < 0.01 * abs(target[carrier][term][tap]) + 4


def test_closed_loop_residual_falls():
    generator = random.Random(3)
    pim = random_pim(generator, 2, 3000)
    gains = [cmath.rect(0.5, 2.0), cmath.rect(0.8, -1.0), cmath.rect(0.3, 3.0), cmath.rect(1.0, 0.3)]
    loop = PimLoop(gains, pim, [40, 41, 43, 38], noise=1.0, seed=1)
    device, _, powers = run_closed_loop(loop, taps=2, pairs=3000, block=500, mu=(2, 2),
                                     gains=[[3, 6, 3, 3]] * 4)
    for band in range(2):
        print(f"band {band} residual power per block (dB): {[round(value, 1) for value in powers[band]]}")
        assert powers[band][0] - powers[band][-1] > 12
    assert device.deskew.slip is False


# Case files
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// ") and "generated by model/gen_cases.py" in lines[0]
    return [int(line, 16) for line in lines[1:]]


def optional_hex(directory, name, suffix):
    path = directory / f"{name}_{suffix}.hex"
    return read_hex(path) if path.exists() else None


def loop_residuals(files, history, index, device):
    """Closed-loop residual words as the README defines them."""
    words = []
    s_base = files["origin"] - 4
    pim = files["pim"]
    for carrier in range(4):
        sample = s_base + 2 * index - device.read(0x0008 + carrier)
        real, imag = unpack(pim[4 * (index % (len(pim) // 4)) + carrier])
        gain = unpack(files["gain"][carrier])
        injected = (history[sample][1][carrier][0] - history[sample][0][carrier][0],
                    history[sample][1][carrier][1] - history[sample][0][carrier][1])
        real += rnd(gain[0] * injected[0] - gain[1] * injected[1], 15)
        imag += rnd(gain[0] * injected[1] + gain[1] * injected[0], 15)
        words.append((sat16(real), sat16(imag)))
    return words


def replay(directory, name, taps, lane_lag, jitter=0):
    """Run a case's program against a fresh model the way the testbench does."""
    device = Device(taps)
    generator = random.Random(lane_lag)
    program = read_hex(directory / f"{name}_program.hex")
    tx = read_hex(directory / f"{name}_tx.hex")
    expected = optional_hex(directory, name, "out")
    lanes = optional_hex(directory, name, "lanes") or []
    files = {"pim": optional_hex(directory, name, "pim"), "gain": optional_hex(directory, name, "gain")}
    history = []
    powers = []
    tx_index = 0
    lane_index = 0
    lane_count = 0
    origin = None
    closed = False
    checks = 0

    lags = {}

    def pop_due(late):
        nonlocal lane_index
        while origin is not None and lane_index < lane_count:
            if lane_index not in lags:
                lags[lane_index] = lane_lag + generator.randint(-jitter, jitter)
            if device.tx_count < origin + 2 * lane_index + (lags[lane_index] if late else 0):
                return
            if closed:
                words = loop_residuals(files, history, lane_index, device)
                powers.append(sum(value * value for word in words for value in word))
                device.pop_lanes(words, lane_index % marker_period(device.marker_log2) == 0)
            else:
                words = lanes[4 * lane_index:4 * lane_index + 4]
                assert len({word >> 32 for word in words}) == 1
                device.pop_lanes([unpack(word) for word in words], bool(words[0] >> 32))
            lane_index += 1

    for line in program:
        code, address, data = line >> 56, line >> 32 & 0xFFFF, line & 0xFFFFFFFF
        if code == 0:
            break
        if code == 1:
            device.write(address, data)
        elif code == 2:
            assert device.read(address) == data, f"read {address:#06x}"
            checks += 1
        elif code == 3:
            assert device.read(address) & data == data
        elif code in (5, 7):
            lane_count, origin, lane_index, closed = address, data, 0, code == 7
            files["origin"] = data
        elif code == 4:
            for _ in range(data):
                position = 4 * (tx_index % (len(tx) // 4))
                samples = [unpack(tx[position + carrier]) for carrier in range(4)]
                outputs = device.transmit(samples)
                history.append((samples, outputs))
                if expected is not None:
                    assert [pack(value) for value in outputs] == expected[4 * tx_index:4 * tx_index + 4]
                    checks += 1
                tx_index += 1
                pop_due(True)
            pop_due(False)
        elif code == 6:
            pass
        else:
            raise AssertionError(f"unknown operation {code}")
    assert lane_index == lane_count and not device.deskew.slip
    if expected is not None:
        assert tx_index * 4 == len(tx) == len(expected) and lane_index * 4 == len(lanes)
    return checks, powers


@pytest.mark.parametrize("name", ["datapath", "lms"])
@pytest.mark.parametrize("lane_lag, jitter", [(0, 0), (30, 0), (20, 1)])
def test_committed_cases_replay(name, lane_lag, jitter):
    checks, _ = replay(CASES, name, 2, lane_lag, jitter)
    print(f"{name}: {checks} checks passed with lane lag {lane_lag}, jitter {jitter}")
    assert checks > 100


@pytest.mark.parametrize("lane_lag, jitter", [(0, 0), (30, 0), (20, 1)])
def test_committed_closed_loop_converges(lane_lag, jitter):
    checks, powers = replay(CASES, "closed_loop", 2, lane_lag, jitter)
    block = 500
    first = 10 * math.log10(sum(powers[:block]) / (8 * block))
    last = 10 * math.log10(sum(powers[-block:]) / (8 * block))
    print(f"closed_loop: residual power {first:.1f} dB in the first block, {last:.1f} dB in the last")
    assert checks == 4 and first - last > 10


def test_generator_is_deterministic(tmp_path):
    script = Path(__file__).resolve().parent / "gen_cases.py"
    subprocess.run([sys.executable, str(script), "--outdir", str(tmp_path)], check=True)
    for path in sorted(tmp_path.glob("*.hex")):
        committed = CASES / path.name
        assert committed.exists(), f"{path.name} missing from tests/cases"
        assert path.read_text() == committed.read_text(), f"{path.name} differs from its generator"


# Host bank access schedule

PAIR_CYCLES = float(pair_period())


def test_pair_period_at_100_ppm():
    assert pair_period() == Fraction(10625, 10) / (Fraction(12288, 100) * Fraction(10001, 10000))
    assert round(PAIR_CYCLES, 4) == 8.6458
    assert round(float(pair_period(0)), 4) == 8.6466


def test_access_taken_at_the_limit():
    assert HOST_LEVEL_LIMIT == 1
    assert [access_taken(level) for level in range(PAIR_FIFO_DEPTH + 1)] == [True] * 2 + [False] * 7
    assert all(access_taken(level, None) for level in range(PAIR_FIFO_DEPTH + 1))


def test_idle_engine_serves_at_once():
    for write, wait in ((False, 6), (True, 4)):
        schedule = EngineSchedule()
        assert run_accesses(schedule, [], [10], 100, write=write) == [(10, 10 + wait)]
    assert port_cycles(6) == 7


def test_access_waits_after_the_last_pair_drains():
    # A pair starts with the take, and the next one 25 cycles later, after the read
    schedule = EngineSchedule()
    waits = run_accesses(schedule, [9, 12], [10], 100)
    assert schedule.starts == [10, 35]
    assert waits == [(10, 34)]


def test_waiting_access_lets_pairs_and_a_swap_go():
    schedule = EngineSchedule(swap_sweeps=2)
    schedule.fifo.extend([False] * 6)
    waits = run_accesses(schedule, regular_arrivals(240, PAIR_CYCLES, 0.0, 3), [2], 2000)
    taken = [(cycle, level) for cycle, kind, level in schedule.events if kind == "taken"]
    assert len(waits) == 1 and len(taken) == 1 and taken[0][1] <= HOST_LEVEL_LIMIT
    assert len([start for start in schedule.starts if start < taken[0][0]]) >= 9
    assert schedule.swaps and schedule.swaps[0] < taken[0][0]
    assert schedule.overflows == []


def test_swap_interval_written_to_a_stopped_engine_waits_for_a_sweep():
    # Adapt for many sweeps with automatic swaps off, stop in the middle of a sweep, then set the interval
    for stop in ("disabled", "frozen"):
        schedule = EngineSchedule(swap_sweeps=0)
        pushes = set(regular_arrivals(400, PAIR_CYCLES, 0.0, 0))
        cycle = 0
        while cycle < 3000 or schedule.position == 0:
            schedule.step(push=cycle in pushes)
            cycle += 1
        assert schedule.sweeps_since_swap >= 8 and schedule.swaps == []
        if stop == "disabled":
            schedule.enable = False
        else:
            schedule.frozen = True
        schedule.swap_sweeps = 2
        for _ in range(500):
            schedule.step()
        assert schedule.swaps == [], f"swap_sweeps 2 written to a {stop} engine started a swap"


def test_disabled_engine_takes_an_access_at_once():
    schedule = EngineSchedule(enable=False)
    waits = run_accesses(schedule, regular_arrivals(20, PAIR_CYCLES, 0.5, 0), [50], 200)
    assert waits == [(50, 56)] and schedule.level_peak <= 1


def back_to_back(limit, spread, seed=3, cycles=12000):
    generator = random.Random(seed)
    pushes = regular_arrivals(int(cycles / PAIR_CYCLES) + 4, PAIR_CYCLES, generator.random() * PAIR_CYCLES, 20)
    if spread:
        pushes = sorted(cycle + generator.randint(0, spread) for cycle in pushes)
    schedule = EngineSchedule(limit=limit, swap_sweeps=2)
    waits = run_accesses(schedule, pushes, [300], cycles, gap=40)
    return schedule, waits


def test_release_1_0_drops_pairs_under_back_to_back_reads():
    schedule, waits = back_to_back(None, 0)
    print(f"release 1.0: {len(waits)} reads, {len(schedule.overflows)} pairs dropped")
    assert schedule.overflows


def test_limit_keeps_every_pair_under_back_to_back_reads():
    for seed in range(4):
        schedule, waits = back_to_back(HOST_LEVEL_LIMIT, 6, seed)
        longest = max(ack - request for request, ack in waits)
        assert schedule.overflows == [] and len(waits) > 5 and longest <= 1416
        schedule, waits = back_to_back(2, 6, seed)
        assert schedule.overflows == [] and max(ack - request for request, ack in waits) <= 1416


def test_limit_of_three_drops_pairs_with_spread_arrivals():
    dropped = sum(len(back_to_back(3, 6, seed)[0].overflows) for seed in range(4))
    print(f"limit 3: {dropped} pairs dropped")
    assert dropped


def test_window_count_of_the_worst_take():
    assert window_count(61) == 8 and window_count(60) == 7
    assert level_rise(2, False) == (6, (54, [24, 30, 56, 62]))
    assert level_rise(2, False, early=PUSH_EARLY) == (7, (49, [24, 50, 56, 62]))


def test_derived_limit_and_waits():
    limit, rises = derived_limit()
    assert limit == 2
    assert rises[(0, False)][0][0] == 4
    assert wait_bound(2, False) == (1416, 1390, 26)
    assert wait_bound(2, True)[0] == 1278
    assert wait_bound(3, False)[0] == 172
    assert port_cycles(1416) == 173 and port_cycles(172) <= 32


def early_program(limit, program, seed, sweeps=2, cycles=30000, merge=None):
    schedule = EngineSchedule(limit=limit, swap_sweeps=sweeps, merge=merge)
    first = 300 + random.Random(seed).randint(0, 200)
    waits, delays = run_program(schedule, arrivals("early", seed, cycles), first, program, cycles, 40)
    return schedule, waits, delays


def test_limit_of_two_drops_pairs_with_early_words():
    dropped = sum(len(early_program(2, ("read",), seed)[0].overflows) for seed in range(6))
    kept = sum(len(early_program(HOST_LEVEL_LIMIT, ("read",), seed)[0].overflows) for seed in range(6))
    print(f"back-to-back reads with early words: limit 2 drops {dropped}, limit 1 drops {kept}")
    assert dropped and not kept


def test_command_waits_for_room():
    for limit, admitted in ((HOST_LEVEL_LIMIT, False), (None, True)):
        schedule = EngineSchedule(limit=limit)
        schedule.fifo.extend([False] * 6)
        schedule.step(swap_command=True)
        assert schedule.swap_commanded == admitted and schedule.command_waiting != admitted
    schedule = EngineSchedule()
    schedule.fifo.extend([False] * 6)
    run_accesses(schedule, regular_arrivals(4, 30.0, 0.0, 200), [], 120, swaps=[1])
    command = [(cycle, level) for cycle, kind, level in schedule.events if kind == "command"]
    assert len(command) == 1 and command[0][0] > 1 and command[0][1] <= HOST_LEVEL_LIMIT
    assert schedule.swaps and schedule.swaps[0] > command[0][0]


def command_at_due_swap(**options):
    # Command once while a due swap waits for the last pair of the sweep to drain
    schedule = EngineSchedule(swap_sweeps=2, **options)
    commanded = False
    for _ in range(400):
        while schedule.level < 4:
            schedule.fifo.append(False)
        due = schedule.swap_due and schedule.state == "RUN"
        schedule.step(swap_command=due and not commanded)
        commanded |= due
    return schedule.swaps[:3]


def test_command_meeting_a_due_swap():
    assert command_at_due_swap(limit=None) == [61, 82, 150]
    assert command_at_due_swap(limit=None, merge=True) == [61, 129, 197]


def commanded_swaps(commands, cycles=300):
    schedule = EngineSchedule(limit=None, merge=True)
    for cycle in range(cycles):
        while schedule.level < 4:
            schedule.fifo.append(False)
        schedule.step(swap_command=cycle in commands)
    return schedule.swaps


def test_merged_command_needs_a_swap_that_starts_after_it():
    first = commanded_swaps({50})
    assert len(first) == 1
    assert commanded_swaps({50, first[0] - 1}) == first
    for late in (first[0], first[0] + 5):
        swaps = commanded_swaps({50, late})
        assert len(swaps) == 2 and swaps[0] == first[0]


def test_single_and_paired_admissions():
    assert sequence_rise(2, "command", None, delays=[0])[0] == 5
    assert sequence_rise(2, "command", None, delays=[0], merge=False)[0] == 7
    assert sequence_rise(0, "command", None, delays=[0])[0] == 5
    assert sequence_rise(2, "read", "command", delays=[20, 40, 80])[0] == 7
    assert sequence_rise(2, "command", "read", delays=[0, 1, 2, 3])[0] == 6
    assert sequence_rise(2, "command", "read", delays=[0], merge=False)[0] == 8
    assert sequence_rise(0, "command", "read", delays=[0])[0] == 5


def test_merge_keeps_a_command_admitted_with_an_access():
    # A read and a waiting command admitted in one cycle before a due swap
    schedule, _, _ = early_program(HOST_LEVEL_LIMIT, ("read", "command"), 0)
    admitted = [cycle for cycle, kind, _ in schedule.events if kind == "command"]
    taken = {cycle for cycle, kind, _ in schedule.events if kind == "taken"}
    unmerged, _, _ = early_program(HOST_LEVEL_LIMIT, ("read", "command"), 0, merge=False)
    print(f"read with a waiting command: {len(schedule.overflows)} pairs dropped with the merge, "
          f"{len(unmerged.overflows)} without it")
    assert not schedule.overflows and any(cycle in taken for cycle in admitted)
    assert unmerged.overflows
    assert not early_program(0, ("read", "command"), 0, merge=False)[0].overflows


def test_waits_with_early_words():
    assert wait_bound(2, False, early=PUSH_EARLY) == (1688, 1662, 26)
    assert wait_bound(2, False, early=PUSH_EARLY, previous="command") == (873, 847, 26)
    assert wait_bound(2, False, early=PUSH_EARLY, previous="command", merge=False)[0] == 1979
    assert wait_bound(3, False, early=PUSH_EARLY)[0] <= 32 * 8 / 0.9411
    assert backlog_wait("frozen", False) == 112 and backlog_wait("link down", False) == 85
    assert backlog_wait("link down", False, limit=2) == 79
