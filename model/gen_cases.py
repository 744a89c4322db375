#!/usr/bin/env python3
# Testbench vector generator

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.deskew import marker_period, pairing_base  # noqa: E402
from model.device import (BANK, COMMAND, CTRL, ID, LMS_CFG, LOOP_DELAY, MARKER_LOG2,  # noqa: E402
                          MARKER_PHASE, NCO_FREQ, RES_ROT, S_BASE, STATUS, SWEEP_COUNT,
                          TERM_GAIN, TX_COUNT, XTERM, Device, bank_offset)
from model.fixed import MASK32, pack  # noqa: E402
from model.lms import sample_valid  # noqa: E402
from model.loop import PimLoop, closed_loop_settings, random_carrier_sample, random_pim, run_closed_loop  # noqa: E402

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_TX = 0x04
OP_LANES = 0x05
OP_WAIT = 0x06
OP_LOOP = 0x07

BANK_READY = 0x000C0000

# Spread of the written count at a pop that every lane case must tolerate
LANE_EARLY = 8
LANE_LATE = 40

SPECIAL_SAMPLES = [
    (-32768, -32768), (-32768, 32767), (32767, 32767), (32767, -32768),
    (-32768, 0), (0, -32768), (32767, 0), (0, 32767), (0, 0), (1, -1),
    (23170, 23170), (-23170, 23171), (-1, -1), (16384, -16384),
]


class Case:
    """Program, transmit, output and lane streams of one case, built against the model."""

    def __init__(self, name, taps, seed, title):
        self.name = name
        self.title = title
        self.random = random.Random(seed)
        self.device = Device(taps)
        self.taps = taps
        self.program = []
        self.tx_words = []
        self.out_words = []
        self.lane_words = []
        self.lane_plan = None
        self.extra_files = {}

    # Program operations
    def op(self, code, address, data):
        self.program.append((code << 56) | (address << 32) | (data & MASK32))

    def write(self, address, data):
        self.op(OP_WRITE, address, data)
        self.device.write(address, data)

    def read(self, address):
        self.op(OP_READ, address, self.device.read(address))

    def poll(self, address, mask):
        if self.device.read(address) & mask != mask:
            raise RuntimeError(f"{self.name}: poll of {address:#06x} would never end")
        self.op(OP_POLL, address, mask)

    def wait(self, cycles):
        self.op(OP_WAIT, 0, cycles)

    def start(self):
        self.poll(STATUS, BANK_READY)
        self.read(ID)

    def swap(self, bands=(0, 1)):
        mask = 0
        for band in bands:
            mask |= 1 << band
        self.write(COMMAND, mask)
        self.poll(STATUS, mask << 8)
        self.write(STATUS, mask << 8)

    def load_bank(self, band, words):
        """Write c32 words {(carrier_in_band, term, tap): (I, Q)} into the standby page."""
        for (carrier_in_band, term, tap), value in sorted(words.items()):
            for half in range(2):
                offset = bank_offset(0, carrier_in_band, term, tap, half)
                self.write(BANK + 0x100 * band + offset, value[half])

    def read_bank(self, band, page):
        for carrier_in_band in range(2):
            for term in range(4):
                for tap in range(self.taps):
                    for half in range(2):
                        self.read(BANK + 0x100 * band + bank_offset(page, carrier_in_band, term, tap, half))

    # Traffic
    def arm_lanes(self, residuals, origin):
        """Send residuals[r] = 4 (I, Q) words once the transmit count reaches origin + 2r."""
        self.op(OP_LANES, len(residuals), origin)
        self.lane_plan = {"residuals": residuals, "origin": origin, "next": 0}

    def transmit(self, sets):
        self.op(OP_TX, 0, len(sets))
        for samples in sets:
            outputs = self.device.transmit(samples)
            self.tx_words.extend(pack(sample) for sample in samples)
            self.out_words.extend(pack(sample) for sample in outputs)
            self.serve_lanes()

    def serve_lanes(self):
        plan = self.lane_plan
        if plan is None:
            return
        device = self.device
        while plan["next"] < len(plan["residuals"]):
            index = plan["next"]
            if device.tx_count < plan["origin"] + 2 * index:
                return
            period = marker_period(device.marker_log2)
            marker = index % period == 0
            words = plan["residuals"][index]
            self.lane_words.extend((marker << 32) | pack(word) for word in words)
            pair_base = device.pop_lanes(words, marker)
            if pair_base is None:
                raise RuntimeError(f"{self.name}: lane word {index} dropped")
            self.check_window(pair_base, marker)
            plan["next"] += 1

    def check_window(self, pair_base, marker):
        # Require the same result for every pop time the README allows
        device = self.device
        written = device.delay_lines[0].written
        for engine in device.engines:
            if not engine.enabled:
                continue
            for delay in engine.loop_delay:
                for tap in range(self.taps):
                    sample = (pair_base - delay - tap) & MASK32
                    for spread in (-LANE_EARLY, LANE_LATE):
                        if not sample_valid(sample, written + spread):
                            raise RuntimeError(f"{self.name}: pair {pair_base:#x} outside the delay line")
        deskew = device.deskew
        if marker and deskew.index == 0 and \
                pairing_base(device.tx_count + LANE_LATE, deskew.phase, deskew.period) != pair_base:
            raise RuntimeError(f"{self.name}: a late release at {pair_base:#x} would move s_base")

        # Keep the whole arrival tolerance for the lane path's jitter
        if marker and device.tx_count != deskew.expected_count():
            raise RuntimeError(f"{self.name}: marker at {pair_base:#x} pops off its expected count")
        if deskew.frozen or deskew.slip:
            raise RuntimeError(f"{self.name}: marker check froze the engines")

    # Output files
    def save(self, directory):
        self.op(OP_END, 0, 0)
        header = f"// {self.title}, generated by model/gen_cases.py, do not edit"
        files = {"program": (self.program, 16), "tx": (self.tx_words, 8),
                 "out": (self.out_words, 8), "lanes": (self.lane_words, 9)}
        files.update(self.extra_files)
        for suffix, (values, digits) in files.items():
            if not values:
                continue
            path = directory / f"{self.name}_{suffix}.hex"
            lines = [header] + [f"{value:0{digits}x}" for value in values]
            path.write_text("\n".join(lines) + "\n")
            print(f"  wrote {path} ({len(values)} values)")


# Random stimulus
def random_sample(generator, style):
    if style == "special":
        return generator.choice(SPECIAL_SAMPLES)
    if style == "full":
        return (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
    sigma = {"large": 12000, "medium": 5000, "small": 600}[style]
    return tuple(max(-32768, min(32767, round(generator.gauss(0, sigma)))) for _ in range(2))


def random_sets(generator, count, styles):
    sets = []
    for _ in range(count):
        if generator.random() < 0.03:
            sets.append([(-32768, -32768)] * 4)
            continue
        sets.append([random_sample(generator, generator.choice(styles)) for _ in range(4)])
    return sets


def quiet_sets(count):
    return [[(0, 0)] * 4 for _ in range(count)]


def random_c32(generator, style):
    if style == "special":
        return generator.choice([0x7FFFFFFF, -0x80000000, 0x7FFF8000, 0x7FFF7FFF, 0x8000, -0x8000,
                                 0x17FFF, 0x18000, -0x18000, -0x7FFF8001, 0, -1])
    if style == "full":
        return generator.randint(-0x80000000, 0x7FFFFFFF)
    limit = {"large": 0x3FFFFFFF, "small": 0x07FFFFFF}[style]
    return generator.randint(-limit, limit)


def random_bank(generator, taps, styles):
    words = {}
    for carrier_in_band in range(2):
        for term in range(4):
            for tap in range(taps):
                words[(carrier_in_band, term, tap)] = (
                    random_c32(generator, generator.choice(styles)) & MASK32,
                    random_c32(generator, generator.choice(styles)) & MASK32)
    return words


def write_datapath_config(case, gains, sources, freqs):
    for carrier in range(4):
        for term in range(4):
            case.write(TERM_GAIN + 4 * carrier + term, gains[carrier][term])
    for term in range(8):
        case.write(XTERM + term, sources[term][0] | sources[term][1] << 4)
        case.write(NCO_FREQ + term, freqs[term])


def default_xterms():
    return [(carrier, carrier ^ 1) if slot == 0 else (carrier ^ 1, carrier)
            for carrier in range(4) for slot in range(2)]


# Case: datapath
def case_datapath(args):
    case = Case("datapath", args.taps, args.seed, f"Datapath case, TAPS = {args.taps}")
    generator = case.random
    case.start()

    segments = [
        ([[0] * 4 for _ in range(4)], default_xterms(), [0] * 8,
         ["small"], ["small", "medium", "special"]),
        ([[generator.randint(0, 8) for _ in range(4)] for _ in range(4)],
         [(generator.randint(0, 3), generator.randint(0, 3)) for _ in range(8)],
         [generator.getrandbits(32) for _ in range(8)],
         ["small", "large"], ["medium", "large", "full"]),
        ([[15] * 4 for _ in range(4)], default_xterms(),
         [0x00400000, 0x80000000, 0xFFC00000, 0x00000001, 0x3FFFFFFF, 0x40000000, 0xFFFFFFFF, 0x12345678],
         ["special", "large"], ["special", "full", "small"]),
        ([[generator.randint(0, 15) for _ in range(4)] for _ in range(4)],
         [(term % 4, term % 4) if term < 2 else (generator.randint(0, 3), generator.randint(0, 3))
          for term in range(8)],
         [generator.getrandbits(32) for _ in range(8)],
         ["full", "special"], ["small", "medium", "large", "full", "special"]),
    ]

    for index, (gains, sources, freqs, bank_styles, sample_styles) in enumerate(segments):
        print(f"  datapath segment {index}")
        write_datapath_config(case, gains, sources, freqs)
        for band in range(2):
            case.load_bank(band, random_bank(generator, args.taps, bank_styles))
        case.swap()
        case.read_bank(0, 1)
        case.transmit(quiet_sets(4) + random_sets(generator, args.sets, sample_styles) + quiet_sets(4))
    case.read(TX_COUNT)
    return case


# Case: open-loop LMS
def case_lms(args):
    case = Case("lms", args.taps, args.seed + 1, f"Open-loop LMS case, TAPS = {args.taps}")
    generator = case.random
    marker_log2 = 6
    marker_phase = 77
    delays = [40, 41, 43, 38]
    rotations = [(32767, 0), (-32768, 0), (23170, 23170), (0, -32768)]
    mu = (0, 11)
    pairs = args.pairs
    case.start()

    # Configure datapath and loop
    gains = [[4, 9, 6, 3], [0, 2, 12, 15], [7, 7, 1, 0], [3, 11, 5, 8]]
    write_datapath_config(case, gains, default_xterms(), [generator.getrandbits(32) for _ in range(8)])
    case.write(MARKER_LOG2, marker_log2)
    case.write(MARKER_PHASE, marker_phase)
    for carrier in range(4):
        case.write(LOOP_DELAY + carrier, delays[carrier])
        case.write(RES_ROT + carrier, pack(rotations[carrier]))
    case.write(LMS_CFG, mu[0] | mu[1] << 8)

    # Preload the standby pages
    for band in range(2):
        case.load_bank(band, random_bank(generator, args.taps, ["small", "special"]))
        case.read_bank(band, 0)
    case.write(CTRL, 3)

    # Adapt in open loop
    period = 1 << marker_log2
    origin = marker_phase + 4
    residuals = []
    for _ in range(pairs):
        words = [random_sample(generator, generator.choice(["medium", "large", "special"])) for _ in range(4)]
        residuals.append(words)
    case.arm_lanes(residuals, origin)
    active = origin + 2 * pairs
    case.transmit(random_sets(generator, active, ["small", "medium", "large"]) + quiet_sets(4))
    if case.lane_plan["next"] != pairs:
        raise RuntimeError("lms: lane words left over")
    case.wait(400)
    case.read(S_BASE)
    case.read(SWEEP_COUNT)
    case.read(SWEEP_COUNT + 1)
    case.read(TX_COUNT)
    for band in range(2):
        case.read_bank(band, 0)
        case.read_bank(band, 1)
    print(f"  lms: s_base {case.device.deskew.s_base}, {pairs} pairs, period {period}, "
          f"updates {[engine.updates for engine in case.device.engines]}")

    # Swap and inject the adapted set
    case.swap()
    for band in range(2):
        case.read_bank(band, 0)
        case.read_bank(band, 1)
    case.transmit(quiet_sets(4) + random_sets(generator, 64, ["small", "medium", "special"]) + quiet_sets(4))
    case.read(STATUS)
    return case


# Case: closed loop
def case_closed_loop(args):
    case = Case("closed_loop", args.taps, args.seed + 2, f"Closed-loop case, TAPS = {args.taps}")
    generator = case.random
    length = 512
    pairs = args.loop_pairs or 2000 * args.taps
    block = 500

    # Build a periodic stimulus and the loop
    tx = [[random_carrier_sample(generator, 6000) for _ in range(4)] for _ in range(length)]
    freqs = [generator.randrange(512) << 23 for _ in range(8)]
    pim = random_pim(generator, args.taps, 3000)
    gains = [complex(0.45, 0.25), complex(-0.5, -0.6), complex(0.3, -0.4), complex(-0.95, 0.3)]
    loop = PimLoop(gains, pim, [40, 41, 43, 38])
    settings = dict(gains=[[3, 6, 3, 3]] * 4, mu=(2, 2), swap_sweeps=2, marker_log2=8, marker_phase=77,
                    freqs=freqs)
    device, marker_sample, powers = run_closed_loop(loop, taps=args.taps, pairs=pairs, block=block,
                                                    source=lambda count: tx[count % length], **settings)
    for band in range(2):
        print(f"  closed_loop band {band} residual power per {block} words (dB): "
              f"{' '.join(f'{value:.1f}' for value in powers[band])}")
        if powers[band][0] - powers[band][-1] < 10:
            raise RuntimeError(f"closed_loop: band {band} does not converge by 10 dB in the model")

    # Write the program
    case.start()
    for address, data in closed_loop_settings(loop, **settings):
        case.op(OP_WRITE, address, data)
    origin = marker_sample + 4
    sets = device.tx_count
    case.op(OP_LOOP, pairs, origin)
    case.op(OP_TX, 0, sets)
    case.wait(400)
    case.op(OP_READ, S_BASE, marker_sample)
    case.op(OP_READ, SWEEP_COUNT, pairs // (2 * args.taps))
    case.op(OP_READ, SWEEP_COUNT + 1, pairs // (2 * args.taps))

    # Keep one period of transmit samples and PIM words
    period_words = length // 2
    pim_words = []
    for index in range(period_words):
        for carrier in range(4):
            word = loop.pim_word(carrier, marker_sample + 2 * index - loop.delays[carrier])
            later = loop.pim_word(carrier, marker_sample + 2 * (index + period_words) - loop.delays[carrier])
            if word != later:
                raise RuntimeError("closed_loop: PIM words are not periodic")
            pim_words.append(pack(word))
    case.tx_words = [pack(sample) for samples in tx for sample in samples]
    case.extra_files = {"pim": (pim_words, 8), "gain": ([pack(word) for word in loop.gain_words], 8)}
    print(f"  closed_loop: s_base {marker_sample}, origin {origin}, {sets} sets, {pairs} pairs")
    return case


CASES = {"datapath": case_datapath, "lms": case_lms, "closed_loop": case_closed_loop}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default: all)")
    parser.add_argument("--taps", type=int, default=2, help="TAPS of the design (2 to 4)")
    parser.add_argument("--seed", type=int, default=1, help="base random seed")
    parser.add_argument("--sets", type=int, default=120, help="random sets per datapath segment")
    parser.add_argument("--pairs", type=int, default=400, help="residual pairs of the LMS case")
    parser.add_argument("--loop-pairs", type=int, default=0,
                        help="residual pairs of the closed-loop case (default: 2000 per tap)")
    parser.add_argument("--outdir", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()

    args.outdir.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}; known: {', '.join(CASES)}")
        print(f"case {name}")
        CASES[name](args).save(args.outdir)


if __name__ == "__main__":
    main()
