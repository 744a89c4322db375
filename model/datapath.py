# Carrier datapath model

from .fixed import MASK32, complex_multiply, rnd, round_saturate, sat16
from .nco import nco_value

CARRIERS = 4
TERMS = 4
CROSS_TERMS = 8


def magnitude_powers(sample):
    real, imag = sample
    magnitude = real * real + imag * imag
    power = (magnitude + (1 << 14)) >> 15
    power2 = min((power * power + (1 << 14)) >> 15, (1 << 17) - 1)
    return power, power2


def basis_self(sample, gain0, gain1):
    real, imag = sample
    power, power2 = magnitude_powers(sample)
    b0 = round_saturate((power * real, power * imag), 15 - gain0)
    b1 = round_saturate((power2 * real, power2 * imag), 15 - gain1)
    return b0, b1


def square(sample):
    real, imag = sample
    return round_saturate((real * real - imag * imag, 2 * real * imag), 15)


def product_conjugate(first, second):
    return round_saturate((first[0] * second[0] + first[1] * second[1],
                           first[1] * second[0] - first[0] * second[1]), 15)


def cross_term(source_a, source_c, phase, gain):
    product = product_conjugate(square(source_a), source_c)
    raw = complex_multiply(nco_value(phase), product)
    return round_saturate(raw, 15 - gain)


def default_sources(term):
    carrier, slot = divmod(term, 2)
    if slot == 0:
        return carrier, carrier ^ 1
    return carrier ^ 1, carrier


def injector_sum(coefficients, history):
    real = 0
    imag = 0
    for tap, basis in enumerate(history):
        for term in range(TERMS):
            product = complex_multiply(coefficients[term][tap], basis[term])
            real += product[0]
            imag += product[1]
    return real, imag


def zero_coefficients(taps):
    return [[(0, 0)] * taps for _ in range(TERMS)]


class Datapath:
    """Basis builders, crossband mixer and injectors, one call per slot."""

    def __init__(self, taps=2):
        if not 2 <= taps <= 4:
            raise ValueError("TAPS must be 2 to 4")
        self.taps = taps
        self.reset()

    def reset(self):
        self.term_gain = [[0] * TERMS for _ in range(CARRIERS)]
        self.source_a = [default_sources(term)[0] for term in range(CROSS_TERMS)]
        self.source_c = [default_sources(term)[1] for term in range(CROSS_TERMS)]
        self.nco_freq = [0] * CROSS_TERMS
        self.phase = [0] * CROSS_TERMS
        self.count = 0
        zero_basis = ((0, 0),) * TERMS
        self.history = [[zero_basis] * self.taps for _ in range(CARRIERS)]
        self.active = [zero_coefficients(self.taps) for _ in range(CARRIERS)]
        self.pending = [None] * CARRIERS

    # Configuration
    def set_term_gain(self, carrier, term, gain):
        self.term_gain[carrier][term] = gain & 0xF

    def set_xterm(self, term, source_a, source_c):
        self.source_a[term] = source_a & 3
        self.source_c[term] = source_c & 3

    def set_nco_freq(self, term, freq):
        self.nco_freq[term] = freq & MASK32

    def schedule_coefficients(self, carrier, coefficients, from_sample=None):
        """Use coefficients[term][tap] = (I, Q) c16 from slot from_sample on (next slot if None)."""
        start = self.count if from_sample is None else from_sample
        self.pending[carrier] = (start, [list(row) for row in coefficients])

    def coefficients(self, carrier):
        return [list(row) for row in self.active[carrier]]

    def step(self, samples):
        """Run one slot: samples[k] = (I, Q); returns outputs y[k] and basis[k] = (b0, b1, b2, b3)."""
        # Switch pending coefficient sets
        for carrier in range(CARRIERS):
            pending = self.pending[carrier]
            if pending is not None and pending[0] <= self.count:
                self.active[carrier] = pending[1]
                self.pending[carrier] = None

        # Form cross terms and advance the NCOs
        cross = []
        for term in range(CROSS_TERMS):
            carrier, slot = divmod(term, 2)
            gain = self.term_gain[carrier][2 + slot]
            cross.append(cross_term(samples[self.source_a[term]], samples[self.source_c[term]],
                                    self.phase[term], gain))
            self.phase[term] = (self.phase[term] + self.nco_freq[term]) & MASK32

        # Build basis and inject
        outputs = []
        basis_set = []
        for carrier in range(CARRIERS):
            gains = self.term_gain[carrier]
            b0, b1 = basis_self(samples[carrier], gains[0], gains[1])
            basis = (b0, b1, cross[2 * carrier], cross[2 * carrier + 1])
            history = [basis] + self.history[carrier][:self.taps - 1]
            self.history[carrier] = history
            total = injector_sum(self.active[carrier], history)
            real, imag = samples[carrier]
            outputs.append((sat16(real + rnd(total[0], 15)), sat16(imag + rnd(total[1], 15))))
            basis_set.append(basis)

        self.count = (self.count + 1) & MASK32
        return outputs, basis_set
