# Register-level device model

from .datapath import CARRIERS, Datapath, zero_coefficients
from .deskew import Deskew, marker_log2_field
from .fixed import MASK32, signed, unpack
from .lms import DelayLine, LmsEngine

ID = 0x0000
CTRL = 0x0001
COMMAND = 0x0002
STATUS = 0x0003
IRQ_MASK = 0x0004
LMS_CFG = 0x0005
MARKER_LOG2 = 0x0006
MARKER_PHASE = 0x0007
LOOP_DELAY = 0x0008
RES_ROT = 0x000C
TERM_GAIN = 0x0010
XTERM = 0x0020
NCO_FREQ = 0x0028
TX_COUNT = 0x0030
S_BASE = 0x0031
RELEASE_CYCLE = 0x0032
SWEEP_COUNT = 0x0033
BANK = 0x1000
CAPTURE = 0x2000

STATUS_SWAP_DONE = 8
STATUS_SLIP = 10
STATUS_ALIGNED = 16
STATUS_FROZEN = 17
STATUS_BANK_READY = 18
STATUS_ACTIVE_PAGE = 20


def bank_offset(page, carrier_in_band, term, tap, half):
    return (page << 7) | (carrier_in_band << 6) | (term << 4) | (tap << 1) | half


class Device:
    """Registers, datapath, delay lines, deskew and both LMS engines.

    Time advances by transmit slots (transmit) and lane pops (pop_lanes). Every
    pair is processed at once, with the delay lines as written so far.
    """

    def __init__(self, taps=2):
        self.taps = taps
        self.datapath = Datapath(taps)
        self.delay_lines = [DelayLine() for _ in range(CARRIERS)]
        self.engines = [LmsEngine(band, taps, self.delay_lines) for band in range(2)]
        self.deskew = Deskew()
        self.reset()

    def reset(self):
        self.datapath.reset()
        for line in self.delay_lines:
            line.reset()
        for engine in self.engines:
            engine.reset()
        self.deskew.reset()
        self.irq_mask = 0
        self.loop_delay = [0] * CARRIERS
        self.rotation_words = [0x7FFF] * CARRIERS
        self.marker_log2 = 10
        self.marker_phase = 0

    @property
    def tx_count(self):
        return self.datapath.count

    @property
    def frozen(self):
        return self.deskew.frozen or not self.deskew.aligned

    # Traffic
    def transmit(self, samples):
        outputs, basis = self.datapath.step(samples)
        for carrier in range(CARRIERS):
            self.delay_lines[carrier].write(basis[carrier])
        return outputs

    def pop_lanes(self, residuals, marker):
        """Pop one word of every lane; residuals[k] = (I, Q). Returns the pair base or None."""
        released = self.deskew.pop(self.tx_count, marker)
        if released is None:
            return None
        pair_base, frozen = released
        for band, engine in enumerate(self.engines):
            pair = (residuals[2 * band], residuals[2 * band + 1])
            for stream in engine.process_pair(pair_base, pair, frozen):
                self.apply_swap(band, stream)
        return pair_base

    def apply_swap(self, band, stream):
        # Fill shadow taps from the streamed words
        shadow = [zero_coefficients(self.taps) for _ in range(2)]
        for address, data in stream:
            shadow[address >> 5 & 1][address >> 3 & 3][address & 7] = unpack(data)

        # Drop a switch still pending, so a slot never takes taps of two swaps
        for carrier_in_band in range(2):
            self.datapath.schedule_coefficients(2 * band + carrier_in_band, shadow[carrier_in_band])

    def swap(self, band):
        self.apply_swap(band, self.engines[band].request_swap())

    # Register writes
    def write(self, address, data):
        data &= MASK32
        datapath = self.datapath
        if address == CTRL:
            for band in range(2):
                self.engines[band].enabled = bool(data >> band & 1)
        elif address == COMMAND:
            for band in range(2):
                if data >> band & 1:
                    self.swap(band)
            if data >> 4 & 1:
                self.deskew.restart()
        elif address == STATUS:
            for band in range(2):
                if data >> (STATUS_SWAP_DONE + band) & 1:
                    self.engines[band].swap_done = False
            if data >> STATUS_SLIP & 1:
                self.deskew.slip = False
        elif address == IRQ_MASK:
            self.irq_mask = data
        elif address == LMS_CFG:
            for band in range(2):
                self.engines[band].mu = data >> (8 * band) & 0x1F
                self.engines[band].swap_sweeps = data >> (16 + 8 * band) & 0xFF
        elif address == MARKER_LOG2:
            self.marker_log2 = marker_log2_field(data)
            self.deskew.marker_log2 = self.marker_log2
        elif address == MARKER_PHASE:
            self.marker_phase = data & 0x1FFF
            self.deskew.marker_phase = self.marker_phase
        elif LOOP_DELAY <= address < LOOP_DELAY + 4:
            carrier = address - LOOP_DELAY
            self.loop_delay[carrier] = data & 0x7F
            self.engines[carrier // 2].loop_delay[carrier % 2] = data & 0x7F
        elif RES_ROT <= address < RES_ROT + 4:
            carrier = address - RES_ROT
            self.rotation_words[carrier] = data
            self.engines[carrier // 2].rotation[carrier % 2] = (signed(data, 16), signed(data >> 16, 16))
        elif TERM_GAIN <= address < TERM_GAIN + 16:
            carrier, term = divmod(address - TERM_GAIN, 4)
            datapath.set_term_gain(carrier, term, data)
        elif XTERM <= address < XTERM + 8:
            datapath.set_xterm(address - XTERM, data & 3, data >> 4 & 3)
        elif NCO_FREQ <= address < NCO_FREQ + 8:
            datapath.set_nco_freq(address - NCO_FREQ, data)
        elif BANK <= address < BANK + 0x200:
            band, offset = divmod(address - BANK, 0x100)
            self.engines[band].host_write(offset, data)

    # Register reads
    def status(self):
        value = 0
        for band, engine in enumerate(self.engines):
            value |= engine.swap_done << (STATUS_SWAP_DONE + band)
            value |= 1 << (STATUS_BANK_READY + band)
            value |= engine.active_page << (STATUS_ACTIVE_PAGE + band)
        value |= self.deskew.slip << STATUS_SLIP
        value |= self.deskew.aligned << STATUS_ALIGNED
        value |= self.frozen << STATUS_FROZEN
        return value

    def read(self, address):
        datapath = self.datapath
        if address == ID:
            return 0x4B440100 | self.taps
        if address == CTRL:
            return self.engines[0].enabled | self.engines[1].enabled << 1
        if address == STATUS:
            return self.status()
        if address == IRQ_MASK:
            return self.irq_mask
        if address == LMS_CFG:
            value = 0
            for band, engine in enumerate(self.engines):
                value |= engine.mu << (8 * band) | engine.swap_sweeps << (16 + 8 * band)
            return value
        if address == MARKER_LOG2:
            return self.marker_log2
        if address == MARKER_PHASE:
            return self.marker_phase
        if LOOP_DELAY <= address < LOOP_DELAY + 4:
            return self.loop_delay[address - LOOP_DELAY]
        if RES_ROT <= address < RES_ROT + 4:
            return self.rotation_words[address - RES_ROT]
        if TERM_GAIN <= address < TERM_GAIN + 16:
            carrier, term = divmod(address - TERM_GAIN, 4)
            return datapath.term_gain[carrier][term]
        if XTERM <= address < XTERM + 8:
            term = address - XTERM
            return datapath.source_a[term] | datapath.source_c[term] << 4
        if NCO_FREQ <= address < NCO_FREQ + 8:
            return datapath.nco_freq[address - NCO_FREQ]
        if address == TX_COUNT:
            return self.tx_count
        if address == S_BASE:
            return self.deskew.s_base
        if SWEEP_COUNT <= address < SWEEP_COUNT + 2:
            return self.engines[address - SWEEP_COUNT].sweep_count
        if BANK <= address < BANK + 0x200:
            band, offset = divmod(address - BANK, 0x100)
            return self.engines[band].host_read(offset)
        return 0
