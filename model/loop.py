# Closed-loop PIM model

import cmath
import math
import random

from .deskew import marker_period
from .device import (CTRL, LMS_CFG, LOOP_DELAY, MARKER_LOG2, MARKER_PHASE, NCO_FREQ, RES_ROT, TERM_GAIN,
                     Device)
from .fixed import complex_multiply, pack, rnd, sat16


def quantize(value):
    return (sat16(round(value.real)), sat16(round(value.imag)))


def rotation_for(gain):
    """RES_ROT word near conj(G)/|G|."""
    unit = gain.conjugate() / abs(gain)
    return pack((sat16(round(32768 * unit.real)), sat16(round(32768 * unit.imag))))


class PimLoop:
    """Air loop: residual = G * PIM + G * injected term, delayed by the loop.

    The PIM of carrier k is sum over terms b and taps t of h[k][b][t] * basis_b[s - t] / 2^15,
    so the ideal c16 coefficients are -h. G is applied in Q15 to the injected term, so a
    testbench can form the same residual from the outputs with integers:
    e = sat16(pim_word + rnd(G * (y - x), 15)) per component.
    """

    def __init__(self, gains, pim, delays, noise=0.0, seed=0):
        self.gains = gains
        self.gain_words = [(sat16(round(32768 * gain.real)), sat16(round(32768 * gain.imag))) for gain in gains]
        self.pim = pim
        self.delays = delays
        self.noise = noise
        self.random = random.Random(seed)
        self.basis = [[] for _ in range(4)]
        self.injected = [[] for _ in range(4)]

    def record(self, samples, outputs, basis):
        for carrier in range(4):
            self.basis[carrier].append(basis[carrier])
            self.injected[carrier].append((outputs[carrier][0] - samples[carrier][0],
                                           outputs[carrier][1] - samples[carrier][1]))

    def pim_only(self, carrier, sample):
        total = 0j
        for term, taps in enumerate(self.pim[carrier]):
            for tap, coefficient in enumerate(taps):
                if sample - tap >= 0:
                    total += coefficient * complex(*self.basis[carrier][sample - tap][term]) / 32768
        return total

    def pim_word(self, carrier, sample):
        value = self.gains[carrier] * self.pim_only(carrier, sample)
        if self.noise:
            value += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        return quantize(value)

    def residual(self, carrier, sample):
        pim = self.pim_word(carrier, sample)
        through = complex_multiply(self.gain_words[carrier], self.injected[carrier][sample])
        return (sat16(pim[0] + rnd(through[0], 15)), sat16(pim[1] + rnd(through[1], 15)))


def random_carrier_sample(generator, sigma):
    return tuple(max(-32768, min(32767, round(generator.gauss(0, sigma)))) for _ in range(2))


def closed_loop_settings(loop, gains=None, mu=(0, 0), swap_sweeps=2, marker_log2=8, marker_phase=77,
                         freqs=None):
    """Register writes (address, data) of a closed-loop run."""
    writes = []
    for carrier in range(4):
        for term in range(4):
            writes.append((TERM_GAIN + 4 * carrier + term, gains[carrier][term] if gains else 2))
    for term in range(8):
        writes.append((NCO_FREQ + term, freqs[term] if freqs else 0))
    for carrier in range(4):
        writes.append((LOOP_DELAY + carrier, loop.delays[carrier]))
        writes.append((RES_ROT + carrier, rotation_for(loop.gains[carrier])))
    writes.append((MARKER_LOG2, marker_log2))
    writes.append((MARKER_PHASE, marker_phase))
    writes.append((LMS_CFG, mu[0] | mu[1] << 8 | swap_sweeps << 16 | swap_sweeps << 24))
    writes.append((CTRL, 3))
    return writes


def run_closed_loop(loop, taps=2, pairs=4000, block=200, sigma=6000, seed=0, source=None, **settings):
    """Run the device against the loop; returns (device, marker sample, residual power per block in dB per band)."""
    generator = random.Random(seed)
    device = Device(taps)
    for address, data in closed_loop_settings(loop, **settings):
        device.write(address, data)
    marker_phase = device.read(MARKER_PHASE)
    period = marker_period(device.read(MARKER_LOG2))

    def transmit_one():
        if source is None:
            samples = [random_carrier_sample(generator, sigma) for _ in range(4)]
        else:
            samples = source(device.tx_count)
        outputs, basis = device.datapath.step(samples)
        for carrier in range(4):
            device.delay_lines[carrier].write(basis[carrier])
        loop.record(samples, outputs, basis)

    # Place the marker sample after the longest loop delay
    marker_sample = marker_phase % (2 * period)
    while marker_sample < max(loop.delays) + taps:
        marker_sample += 2 * period

    # Pair residual words with the transmit stream
    powers = [[], []]
    sums = [0.0, 0.0]
    for index in range(pairs):
        while device.tx_count < marker_sample + 2 * index + 4:
            transmit_one()
        residuals = [loop.residual(carrier, marker_sample + 2 * index - loop.delays[carrier])
                     for carrier in range(4)]
        for band in range(2):
            sums[band] += sum(value * value for carrier in (2 * band, 2 * band + 1)
                              for value in residuals[carrier])
        device.pop_lanes(residuals, index % period == 0)
        if device.deskew.s_base != marker_sample:
            raise RuntimeError("closed loop: pairing base differs from the marker sample")
        if (index + 1) % block == 0:
            for band in range(2):
                powers[band].append(10 * math.log10(max(sums[band], 1.0) / (2 * block)))
            sums = [0.0, 0.0]
    return device, marker_sample, powers


def random_pim(generator, taps, scale):
    pim = []
    for _ in range(4):
        carrier = []
        for _ in range(4):
            carrier.append([scale * cmath.rect(generator.uniform(0.2, 1.0), generator.uniform(-math.pi, math.pi))
                            / (tap + 1) for tap in range(taps)])
        pim.append(carrier)
    return pim
