# Delay lines and LMS engines

from .fixed import MASK32, pack, rnd, sat16, sat32, signed

DEPTH = 128
BANK_WORDS = 128


def sample_valid(sample, written):
    return ((written - 1 - sample) & MASK32) < min(DEPTH, written)


class DelayLine:
    """Basis history of one carrier, 128 samples deep."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = [None] * DEPTH
        self.written = 0

    def write(self, basis):
        self.words[self.written % DEPTH] = tuple(basis)
        self.written += 1

    def read(self, sample):
        if not sample_valid(sample, self.written):
            return None
        return self.words[sample % DEPTH]


def bank_address(page, carrier_in_band, term, tap):
    return (page << 6) | (carrier_in_band << 5) | (term << 3) | tap


def coefficient16(word):
    return (sat16(rnd(word[0], 16)), sat16(rnd(word[1], 16)))


def rotate(rotation, residual):
    real = rotation[0] * residual[0] - rotation[1] * residual[1]
    imag = rotation[0] * residual[1] + rotation[1] * residual[0]
    return (sat16(rnd(real, 15)), sat16(rnd(imag, 15)))


def gradient(residual, basis):
    return (residual[0] * basis[0] + residual[1] * basis[1],
            residual[1] * basis[0] - residual[0] * basis[1])


class LmsEngine:
    """Coefficient bank and update schedule of one band."""

    def __init__(self, band, taps, delay_lines):
        self.band = band
        self.taps = taps
        self.delay_lines = delay_lines
        self.reset()

    def reset(self):
        self.bank = [(0, 0)] * BANK_WORDS
        self.active_page = 0
        self.position = 0
        self.sweep_count = 0
        self.sweeps_since_swap = 0
        self.mu = 16
        self.swap_sweeps = 0
        self.rotation = [(32767, 0), (32767, 0)]
        self.loop_delay = [0, 0]
        self.enabled = False
        self.swap_done = False
        self.updates = 0
        self.skipped = 0
        self.discarded = 0

    @property
    def standby_page(self):
        return self.active_page ^ 1

    @property
    def sweep_length(self):
        return 2 * self.taps

    def carriers(self):
        return (2 * self.band, 2 * self.band + 1)

    def process_pair(self, pair_base, residuals, frozen=False):
        """Use one residual pair (e_lo, e_hi) whose base is s_base + 2r; returns the swaps it caused."""
        if not self.enabled or frozen:
            self.discarded += 1
            return []

        # Update four words of this sweep position
        word = self.position % 2
        tap = self.position // 2
        for carrier_in_band, carrier in enumerate(self.carriers()):
            sample = (pair_base - self.loop_delay[carrier_in_band] - tap) & MASK32
            basis = self.delay_lines[carrier].read(sample)
            if basis is None:
                self.skipped += 1
                continue
            residual = rotate(self.rotation[carrier_in_band], residuals[carrier_in_band])
            for term in (2 * word, 2 * word + 1):
                address = bank_address(self.standby_page, carrier_in_band, term, tap)
                step = gradient(residual, basis[term])
                old = self.bank[address]
                self.bank[address] = (sat32(old[0] - rnd(step[0], self.mu)),
                                      sat32(old[1] - rnd(step[1], self.mu)))
                self.updates += 1

        # Close the sweep
        self.position += 1
        if self.position < self.sweep_length:
            return []
        self.position = 0
        self.sweep_count = (self.sweep_count + 1) & MASK32
        self.sweeps_since_swap += 1
        if self.swap_sweeps and self.sweeps_since_swap >= max(2, self.swap_sweeps):
            return [self.swap()]
        return []

    def request_swap(self):
        """Host swap command; returns the streamed words.

        A commanded swap starts at the next pair boundary whatever p is, and the
        model always works between pairs, so it runs at once.
        """
        return self.swap()

    def swap(self):
        """Flip pages and restart the sweep; returns the streamed (coef_addr, coef_data) words."""
        self.active_page ^= 1
        stream = []
        for carrier_in_band in range(2):
            for term in range(4):
                for tap in range(self.taps):
                    source = bank_address(self.active_page, carrier_in_band, term, tap)
                    target = bank_address(self.standby_page, carrier_in_band, term, tap)
                    self.bank[target] = self.bank[source]
                    address = (carrier_in_band << 5) | (term << 3) | tap
                    stream.append((address, pack(coefficient16(self.bank[source]))))
        self.position = 0
        self.sweeps_since_swap = 0
        self.swap_done = True
        return stream

    def active_coefficients(self, carrier_in_band):
        """c16 of the active page as [term][tap] = (I, Q)."""
        return [[coefficient16(self.bank[bank_address(self.active_page, carrier_in_band, term, tap)])
                 for tap in range(self.taps)] for term in range(4)]

    # Host window
    def window_word(self, offset):
        page = self.active_page if offset >> 7 & 1 else self.standby_page
        return (page << 6) | ((offset >> 1) & 0x3F), offset & 1

    def host_read(self, offset):
        address, half = self.window_word(offset)
        return self.bank[address][half] & MASK32

    def host_write(self, offset, data):
        if offset >> 7 & 1:
            return
        address, half = self.window_word(offset)
        word = list(self.bank[address])
        word[half] = signed(data, 32)
        self.bank[address] = tuple(word)
