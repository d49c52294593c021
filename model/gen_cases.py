#!/usr/bin/env python3
"""Writes every test case under tests/cases/ from fixed seeds."""

import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import dataclass, field

# No bytecode cache beside the committed sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import evm_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

AMPLITUDE = 8000.0
# Just past full scale, so that most training tones clip at the FFT output in every symbol
FULL_SCALE = 1.02 * 32767
RESET_CFG = 0x151

ADDR_CTRL = 0x004
ADDR_TRACE = 0x01C
ADDR_TM_ADDR = 0x020
ADDR_TM_DATA = 0x024
ADDR_PORT_CFG = 0x040

CTRL_ENABLE = 1
CTRL_SYM_REC = 2
CTRL_TRACE = 4

SEGMENT_CENTRES = (512, 1536, 2560, 3584)
PILOTS_PER_RU = {26: 2, 52: 4, 78: 6, 106: 4, 242: 8, 484: 16, 726: 24, 996: 16}


def segment_tones(centre):
    """The 996 tones of an 80 MHz segment: 498 on each side of a 5-tone centre null."""
    return list(range(centre - 500, centre - 2)) + list(range(centre + 3, centre + 501))


# Tone map

class ToneMap:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.entries = [0] * model.TONES
        self.rus = {}

    def place(self, ru, pieces, code, pilot_count=None, pilots=None):
        tones = [tone for piece in pieces for tone in piece]
        if pilots is None:
            if pilot_count is None:
                pilot_count = PILOTS_PER_RU[len(tones)]
            pilot_slots = {int((index + 0.5) * len(tones) / pilot_count) for index in range(pilot_count)}
            pilots = [tones[slot] for slot in pilot_slots]
        pilots = sorted(pilots)
        for tone in tones:
            if self.entries[tone]:
                raise ValueError(f"tone {tone} placed twice")
            kind = model.TYPE_DATA
            if tone in pilots:
                kind = model.TYPE_LAST_PILOT if tone == pilots[-1] else model.TYPE_PILOT
            sign = self.rng.getrandbits(1)
            self.entries[tone] = ru | (kind << 8) | (code << 11) | (sign << 15)
        self.rus[ru] = {"code": code, "tones": tones, "pilots": pilots}

    def add_tone(self, ru, tone):
        """One more data tone of an RU that is already placed, away from its main piece."""
        code = self.rus[ru]["code"]
        sign = self.rng.getrandbits(1)
        self.entries[tone] = ru | (model.TYPE_DATA << 8) | (code << 11) | (sign << 15)
        self.rus[ru]["tones"].append(tone)

    def place_run(self, tones, layout, gap=0):
        """Places (ru, size, code) in order over a tone list, gap tones apart; returns the rest."""
        position = 0
        for ru, size, code in layout:
            self.place(ru, [tones[position:position + size]], code)
            position += size + gap
        return tones[position:]

    def ru_of(self, tone):
        return self.entries[tone] & 0xFF

    def kind(self, tone):
        return (self.entries[tone] >> 8) & 7

    def code(self, tone):
        return (self.entries[tone] >> 11) & 0xF

    def sign(self, tone):
        return 1 - 2 * ((self.entries[tone] >> 15) & 1)

    def occupied(self, tone):
        return self.kind(tone) in (model.TYPE_DATA, model.TYPE_PILOT, model.TYPE_LAST_PILOT)

    def summary(self):
        lines = []
        for ru in sorted(self.rus):
            info = self.rus[ru]
            tones = info["tones"]
            pieces = []
            start = tones[0]
            previous = tones[0]
            for tone in tones[1:] + [None]:
                if tone is None or tone != previous + 1:
                    pieces.append(f"{start}-{previous}" if previous != start else f"{start}")
                    start = tone
                if tone is not None:
                    previous = tone
            data = len(tones) - len(info["pilots"])
            code = info["code"]
            name = model.MODULATION_NAMES[code] if code < 7 else f"code {code} (BPSK)"
            lines.append(f"  RU {ru}: {len(tones)} tones ({data} data, {len(info['pilots'])} pilots) "
                         f"at {', '.join(pieces)}, {name}")
        return lines


# Channel and noise

class Source:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def gauss_complex(self, sigma):
        return complex(self.rng.gauss(0.0, sigma), self.rng.gauss(0.0, sigma))

    def phase(self, spread):
        return self.rng.uniform(-spread, spread)


def multipath(source, max_delay=24.0):
    """Per-tone channel of a line-of-sight tap and three weaker echoes, mean power 1."""
    taps = [(0.0, cmath.exp(1j * source.rng.uniform(-math.pi, math.pi)))]
    for level in (0.35, 0.2, 0.1):
        delay = source.rng.uniform(1.0, max_delay)
        taps.append((delay, level * cmath.exp(1j * source.rng.uniform(-math.pi, math.pi))))
    response = []
    for tone in range(model.TONES):
        value = 0j
        for delay, gain in taps:
            value += gain * cmath.exp(-2j * math.pi * (tone - 2048) * delay / model.TONES)
        response.append(value)
    scale = math.sqrt(sum(abs(value) ** 2 for value in response) / model.TONES)
    return [value / scale for value in response]


def axis_channel(source):
    """Unit-magnitude channel close to the axes, so training tones reach full scale on one axis."""
    response = []
    quarter = source.rng.randrange(4)
    for tone in range(model.TONES):
        if tone % 512 == 0:
            quarter = source.rng.randrange(4)
        angle = quarter * math.pi / 2 + 0.03 * math.sin(2 * math.pi * tone / 700.0)
        response.append(cmath.exp(1j * angle))
    return response


def quantize(value):
    def clip(component):
        return min(max(int(round(component)), -32768), 32767)
    return clip(value.real), clip(value.imag)


def random_point(rng, code):
    levels, _, average = model.modulation(code)
    point_i = 2 * rng.randrange(levels) - (levels - 1)
    point_q = 0 if model.is_bpsk(code) else 2 * rng.randrange(levels) - (levels - 1)
    return point_i, point_q, complex(point_i, point_q) / math.sqrt(average)


# Frames

@dataclass
class FrameSpec:
    port: int
    data_symbols: int
    seed: int
    snr_db: float = 40.0
    ru_snr_db: dict = field(default_factory=dict)
    amplitude: float = AMPLITUDE
    full_scale: bool = False
    phase_spread: float = 0.25
    ru_phases: dict = None
    ru_gains: dict = None
    legacy_phases: list = None
    per_tone_snr: bool = False
    leakage_tones: tuple = ()
    label: str = ""


def port_config(value):
    return model.PortConfig.decode(value)


def build_frame(spec, config, tone_map):
    """Beats of one complete frame and what was sent on each sliced tone."""
    source = Source(spec.seed)
    rng = source.rng
    channel = axis_channel(source) if spec.full_scale else multipath(source)
    amplitude = FULL_SCALE if spec.full_scale else spec.amplitude

    # Noise level per tone
    sigma = []
    for tone in range(model.TONES):
        snr = spec.snr_db
        if tone_map.occupied(tone):
            snr = spec.ru_snr_db.get(tone_map.ru_of(tone), snr)
        if snr is None:
            sigma.append(0.0)
            continue
        level = amplitude * 10 ** (-snr / 20) / math.sqrt(2)
        if spec.per_tone_snr:
            level *= abs(channel[tone])
        sigma.append(level)

    # Leakage into an unallocated RU falls off away from its occupied neighbours
    leakage = {}
    leak_set = set(spec.leakage_tones)
    for tone in spec.leakage_tones:
        distance = 1
        while (tone - distance in leak_set or tone - distance < 0) and \
                (tone + distance in leak_set or tone + distance >= model.TONES):
            distance += 1
        leakage[tone] = amplitude * (0.05 * math.exp(-(distance - 1) / 4.0) + 0.003)

    sent = {"legacy": [], "data": [], "channel": channel, "amplitude": amplitude,
            "legacy_phases": [], "ru_phases": [], "pilot_parts": []}
    symbols = []

    def receive(values, phase_of=None, leak=False, gain_of=None, pilot_parts=None):
        tones = []
        for tone in range(model.TONES):
            value = values.get(tone)
            if value is None:
                tones.append((0, 0))
                continue
            rotation = cmath.exp(1j * phase_of(tone)) if phase_of else 1.0
            received = amplitude * channel[tone] * value * rotation
            if gain_of:
                received *= gain_of(tone)
            if leak and tone in leakage:
                received += leakage[tone] * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
            noise = source.gauss_complex(sigma[tone])
            # Pilot signal and noise apart, so that a gain search can rebuild the pilot sums
            if pilot_parts is not None and tone_map.kind(tone) in (model.TYPE_PILOT, model.TYPE_LAST_PILOT):
                pilot_parts[tone] = (received, noise)
            received += noise
            tones.append(quantize(received))
        return tones

    legacy_values = {tone: 0.0 for tone in range(0, model.TONES, 4)}

    # L-LTF
    for _ in range(config.lltf_symbols):
        values = dict(legacy_values)
        for tone in model.LEGACY_TRAINED:
            values[tone] = model.LLTF_SEQUENCE[model.legacy_position(tone)[1]]
        symbols.append(receive(values))

    # Legacy fields
    lsig_bits = {tone: rng.choice((-1, 1)) for tone in range(model.TONES)
                 if model.LEGACY_PLAN[tone] == model.LEG_DATA}
    # The extra tones are trained in L-SIG and RL-SIG with those symbols' own phase, which nothing
    # removes later, so the legacy fields keep to the small residual drift left after the L-LTF
    drift = rng.uniform(-0.02, 0.02)
    for index in range(config.legacy_symbols):
        if spec.legacy_phases is not None:
            angle = spec.legacy_phases[index]
        else:
            angle = drift * (index + 1) + source.phase(0.01)
        polarity = model.POLARITY[index % 127]
        code = 0 if index < 4 else config.sig_modulation
        values = dict(legacy_values)
        points = {}
        for tone in range(0, model.TONES, 4):
            kind = model.LEGACY_PLAN[tone]
            offset = model.legacy_position(tone)[1]
            if kind == model.LEG_PILOT:
                values[tone] = polarity * (-1 if offset == 21 else 1)
            elif kind == model.LEG_EXTRA and index < 2:
                values[tone] = model.EXTRA_SEQUENCE[offset]
            elif kind == model.LEG_DATA and index < 2:
                values[tone] = lsig_bits[tone]
                points[tone] = (lsig_bits[tone], 0)
            elif kind in (model.LEG_DATA, model.LEG_EXTRA):
                point_i, point_q, value = random_point(rng, code)
                values[tone] = value
                points[tone] = (point_i, point_q)
        sent["legacy"].append(points)
        sent["legacy_phases"].append(angle)
        symbols.append(receive(values, lambda tone, angle=angle: angle))

    # EHT-LTF
    for index in range(config.ltf_symbols):
        values = {}
        for tone in range(model.TONES):
            if tone_map.occupied(tone) and not (config.ltf_2x and tone % 2):
                values[tone] = model.P_ROW[index] * tone_map.sign(tone)
            else:
                values[tone] = 0.0
        symbols.append(receive(values, leak=True))

    # Data field, each RU with its own phase
    ru_base = {ru: rng.uniform(-math.pi, math.pi) for ru in tone_map.rus}
    ru_drift = {ru: rng.uniform(-0.08, 0.08) for ru in tone_map.rus}
    for index in range(spec.data_symbols):
        polarity = model.POLARITY[(config.legacy_symbols + index) % 127]
        if spec.ru_phases is not None:
            phases = {ru: spec.ru_phases[ru][index] for ru in tone_map.rus}
        else:
            common = source.phase(spec.phase_spread)
            phases = {ru: common + 0.3 * ru_base[ru] + ru_drift[ru] * index for ru in tone_map.rus}
        values = {}
        points = {}
        for tone in range(model.TONES):
            kind = tone_map.kind(tone)
            if kind == model.TYPE_DATA:
                point_i, point_q, value = random_point(rng, tone_map.code(tone))
                values[tone] = value
                points[tone] = (point_i, point_q)
            elif kind in (model.TYPE_PILOT, model.TYPE_LAST_PILOT):
                values[tone] = tone_map.sign(tone) * polarity
            else:
                values[tone] = 0.0
        sent["data"].append(points)
        sent["ru_phases"].append(phases)
        gains = {ru: spec.ru_gains.get((index, ru), 1.0) for ru in tone_map.rus} if spec.ru_gains else None
        parts = {}
        sent["pilot_parts"].append(parts)
        symbols.append(receive(values, lambda tone, phases=phases: phases.get(tone_map.ru_of(tone), 0.0), leak=True,
                               gain_of=(lambda tone, gains=gains: gains.get(tone_map.ru_of(tone), 1.0)) if gains else None,
                               pilot_parts=parts))

    return pack_symbols(symbols, spec.port), sent


def pack_symbols(symbols, port):
    """Beats of a whole frame from its symbols' tones, with the markers of a clean frame."""
    beats = []
    last_symbol = len(symbols) - 1
    for number, tones in enumerate(symbols):
        for pair in range(model.BEATS_PER_SYMBOL):
            data = (model.pack_tone(*tones[2 * pair])
                    | (model.pack_tone(*tones[2 * pair + 1]) << 32))
            beats.append(model.Beat(
                port=port,
                sym_start=int(pair == 0),
                frame_start=int(number == 0 and pair == 0),
                frame_end=int(number == last_symbol and pair == model.BEATS_PER_SYMBOL - 1),
                data=data))
    return beats


def unpack_symbols(beats):
    """Tones of each symbol of a whole frame, as (I, Q) pairs."""
    symbols = []
    for start in range(0, len(beats), model.BEATS_PER_SYMBOL):
        tones = []
        for beat in beats[start:start + model.BEATS_PER_SYMBOL]:
            tones.append(model.unpack_tone(beat.data & model.MASK32))
            tones.append(model.unpack_tone(beat.data >> 32))
        symbols.append(tones)
    return symbols


def near_integer_quotient(root, margin=32):
    """True when (2^30 - 1) / root lies within margin / root of an integer."""
    remainder = ((1 << 30) - 1) % root
    return remainder < margin or root - remainder <= margin


def phasor_root(pilot_sum):
    largest = max(abs(pilot_sum[0]), abs(pilot_sum[1]))
    if largest == 0:
        return 0
    bits = largest.bit_length()
    if bits < 15:
        norm = [value << (15 - bits) for value in pilot_sum]
    else:
        norm = [value >> (bits - 15) for value in pilot_sum]
    return math.isqrt(norm[0] ** 2 + norm[1] ** 2)


def tune_pilot_gains(spec, config, tone_map, registers, step=1e-5, reach=20000):
    """Per-RU gains of the data symbols, each moved from a random start until the RU's phasor divides by a
    root r whose reciprocal has a remainder near 0 or r, where a division step error shows."""
    rng = random.Random(spec.seed + 50000)
    beats, sent = build_frame(spec, config, tone_map)
    estimate = model.EvmSlice(registers)
    estimate.run(beats)
    gains = {}
    for index in range(spec.data_symbols):
        polarity = model.POLARITY[(config.legacy_symbols + index) % 127]
        parts = sent["pilot_parts"][index]
        for ru in sorted(tone_map.rus):
            pilots = [(parts[tone], estimate.channel(tone), polarity * tone_map.sign(tone) < 0)
                      for tone in tone_map.rus[ru]["pilots"]]
            start = rng.uniform(0.9, 1.1)
            gains[(index, ru)] = start
            for offset in range(reach):
                gain = start + (offset // 2 + 1) * step * (1 if offset % 2 else -1)
                total_i = 0
                total_q = 0
                for (signal, noise), channel, negate in pilots:
                    received = signal
                    received *= gain
                    received += noise
                    product = model.pilot_product(quantize(received), channel, negate)
                    total_i += product[0]
                    total_q += product[1]
                root = phasor_root((total_i, total_q))
                if root and near_integer_quotient(root):
                    gains[(index, ru)] = gain
                    break
    return gains


def frame_beats(case, frame):
    """Number of beats of a case up to the end of one of its frames."""
    starts = [index for index, beat in enumerate(case.beats) if beat.frame_start and beat.sym_start]
    return starts[frame + 1] if frame + 1 < len(starts) else len(case.beats)


def symbol_offset(config, field_kind, index):
    offsets = {model.LLTF: 0,
               model.LEGACY: config.lltf_symbols,
               model.EHTLTF: config.lltf_symbols + config.legacy_symbols,
               model.DATA: config.lltf_symbols + config.legacy_symbols + config.ltf_symbols}
    return (offsets[field_kind] + index) * model.BEATS_PER_SYMBOL


def loose_beats(port, count, seed, **markers):
    rng = random.Random(seed)
    return [model.Beat(port=port, sym_start=markers.get("sym_start", 0),
                       frame_start=markers.get("frame_start", 0), frame_end=markers.get("frame_end", 0),
                       data=rng.getrandbits(64)) for _ in range(count)]


# Tone maps of the cases

def workload_map(seed, unallocated=()):
    """Mixed RUs over the four 80 MHz segments; RUs in `unallocated` stay unused tones."""
    tone_map = ToneMap(seed)

    def place(ru, tones, code):
        if ru in unallocated:
            return
        tone_map.place(ru, [tones], code)

    segment = segment_tones(SEGMENT_CENTRES[0])
    place(0, segment, 6)

    segment = segment_tones(SEGMENT_CENTRES[1])
    place(1, segment[0:484], 4)
    place(2, segment[512:996], 3)

    segment = segment_tones(SEGMENT_CENTRES[2])
    for number, code in enumerate((2, 1, 5, 0)):
        place(3 + number, segment[number * 249:number * 249 + 242], code)

    segment = segment_tones(SEGMENT_CENTRES[3])
    position = 0
    for ru, size, code in ((7, 106, 3), (8, 106, 4), (9, 52, 2), (10, 52, 1), (11, 26, 0),
                           (12, 26, 6), (13, 26, 5), (14, 26, 3), (15, 242, 6), (16, 242, 4)):
        place(ru, segment[position:position + size], code)
        position += size + 2
    return tone_map


def ofdma_map(seed):
    tone_map = ToneMap(seed)

    # Segment 0: 26-tone RUs, every modulation and one code above 6
    segment = segment_tones(SEGMENT_CENTRES[0])
    codes = (0, 1, 2, 3, 4, 5, 6, 12)
    for number in range(36):
        start = number * 27
        tone_map.place(number, [segment[start:start + 26]], codes[number % len(codes)])

    # Segment 1: a 484+242 MRU split around another 242-tone RU
    segment = segment_tones(SEGMENT_CENTRES[1])
    tone_map.place(41, [segment[256:498]], 2)
    tone_map.place(40, [segment[0:242], segment[512:996]], 5)

    # Segment 2: four RUs of two 106-tone pieces each, all four open at once
    segment = segment_tones(SEGMENT_CENTRES[2])
    pieces = [segment[number * 110:number * 110 + 106] for number in range(8)]
    for number, code in enumerate((3, 4, 6, 1)):
        tone_map.place(50 + number, [pieces[number], pieces[number + 4]], code, pilot_count=8)
    tone_map.place(54, [segment[890:942], segment[942:968]], 0)

    # Segment 3: 106-tone RUs of every modulation and a 242-tone RU
    segment = segment_tones(SEGMENT_CENTRES[3])
    for number in range(7):
        start = number * 107
        tone_map.place(60 + number, [segment[start:start + 106]], number)
    tone_map.place(67, [segment[750:992]], 6)
    return tone_map


def ltf_map(seed):
    tone_map = ToneMap(seed)
    tone_map.place(0, [segment_tones(SEGMENT_CENTRES[0])], 1)
    segment = segment_tones(SEGMENT_CENTRES[1])
    tone_map.place(1, [segment[0:484]], 2)
    tone_map.place(2, [segment[500:984]], 0)
    segment = segment_tones(SEGMENT_CENTRES[2])
    for number, code in enumerate((1, 2, 0, 1)):
        tone_map.place(3 + number, [segment[number * 249:number * 249 + 242]], code)
    segment = segment_tones(SEGMENT_CENTRES[3])
    tone_map.place_run(segment, [(7, 106, 2), (8, 106, 1), (9, 52, 0), (10, 52, 2), (11, 26, 1),
                                 (12, 26, 0), (13, 242, 2), (14, 242, 1)], gap=3)
    return tone_map


def ltf2x_map(seed):
    """Returns the map and the two odd tones that have no neighbour of their own RU."""
    tone_map = ToneMap(seed)

    # Segment 0: one 996-tone RU; the centre null leaves odd edge tones with one neighbour
    tone_map.place(0, [segment_tones(SEGMENT_CENTRES[0])], 2)

    # Segment 1: 26-tone RUs back to back (odd edge next to another RU), then some one tone apart
    segment = segment_tones(SEGMENT_CENTRES[1])
    position = 0
    for number in range(16):
        tone_map.place(10 + number, [segment[position:position + 26]], (1, 3, 2, 4)[number % 4])
        position += 26
    for number in range(8):
        position += 1
        tone_map.place(30 + number, [segment[position:position + 26]], (0, 5, 2, 3)[number % 4])
        position += 26

    # An odd tone between two other RUs, and one between unused tones
    between = next(tone for tone in range(1, model.TONES, 2)
                   if not tone_map.occupied(tone) and tone_map.occupied(tone - 1) and tone_map.occupied(tone + 1)
                   and tone_map.ru_of(tone - 1) >= 30)
    tone_map.add_tone(11, between)
    alone = next(tone for tone in range(segment[position] + 2, model.TONES)
                 if tone % 2 and not any(tone_map.occupied(other) for other in (tone - 1, tone, tone + 1)))
    tone_map.add_tone(10, alone)

    # Segment 2: 242-tone RUs starting on odd tones
    segment = segment_tones(SEGMENT_CENTRES[2])
    for number, code in enumerate((1, 3, 4, 2)):
        tone_map.place(40 + number, [segment[number * 249 + 1:number * 249 + 243]], code)

    # Segment 3: a 484-tone RU and a split 106+26 MRU around a 26-tone RU
    segment = segment_tones(SEGMENT_CENTRES[3])
    tone_map.place(50, [segment[1:485]], 3)
    tone_map.place(51, [segment[501:607], segment[641:667]], 2, pilot_count=6)
    tone_map.place(52, [segment[607:633]], 1)
    return tone_map, (alone, between)


def markers_map(seed):
    tone_map = workload_map(seed, unallocated=(3, 4, 5, 6))

    # Segment 2: four RUs open at once, and a fifth whose pilots all fall inside that window
    segment = segment_tones(SEGMENT_CENTRES[2])
    starts = (0, 110, 220, 330, 470, 580, 690, 800)
    pieces = [segment[start:start + 106] for start in starts]
    for number, code in enumerate((1, 2, 3, 4)):
        tone_map.place(50 + number, [pieces[number], pieces[number + 4]], code, pilot_count=8)
    tone_map.place(55, [segment[440:466]], 1)
    return tone_map


def unused_map(seed):
    """The workload map with RUs 4 and 12 unallocated; returns the map and their tones."""
    unallocated = (4, 12)
    tone_map = workload_map(seed, unallocated=unallocated)
    full = workload_map(seed)
    free = tuple(tone for ru in unallocated for tone in full.rus[ru]["tones"])
    return tone_map, free


def latency_edges_map(seed):
    """RU 0 closes early in every symbol and RU 4 in its last beat, so RU 0's close of the next symbol lands
    a few beats after RU 4's."""
    tone_map = ToneMap(seed)
    tone_map.place(0, [range(4, 30)], 2, pilots=(4, 7))
    tone_map.place(1, [range(36, 520)], 4)
    tone_map.place(2, [segment_tones(SEGMENT_CENTRES[1])], 5)
    tone_map.place(3, [segment_tones(SEGMENT_CENTRES[2])], 3)
    tail = list(range(3854, model.TONES))
    tone_map.place(4, [tail], 6, pilots=[tail[(index + 1) * 30 + 1] for index in range(7)] + [tail[-1]])
    return tone_map


def interlock_map(seed):
    """RU 0 starts at tone 1, so the odd tones of the first CE words of the EHT-LTF are data tones."""
    tone_map = ToneMap(seed)
    tone_map.place(0, [range(1, 243)], 6)
    tone_map.place(1, [segment_tones(SEGMENT_CENTRES[2])[0:242]], 4)
    return tone_map


def latency_gap_map(seed):
    """The latency map with segment 0 cut into smaller RUs and its lowest 26-tone RU left unallocated."""
    tone_map = workload_map(seed, unallocated=(0,))
    segment = segment_tones(SEGMENT_CENTRES[0])
    for number, code in enumerate((2, 0, 1, 3, 4, 5, 6, 1)):
        start = 26 * (number + 1)
        tone_map.place(20 + number, [segment[start:start + 26]], code)
    tone_map.place(0, [segment[256:498]], 6)
    tone_map.place(28, [segment[505:989]], 4)
    return tone_map


def latency_mid_map(seed):
    """A single 242-tone RU just above the channel centre, with every other tone unused."""
    tone_map = ToneMap(seed)
    tone_map.place(0, [segment_tones(SEGMENT_CENTRES[2])[0:242]], 4)
    return tone_map


def latency_full_map(seed):
    """One RU over every tone, with 64 pilots spread as place() would and the last one moved to tone 4095."""
    tone_map = ToneMap(seed)
    tones = list(range(model.TONES))
    pilots = [int((index + 0.5) * model.TONES / 64) for index in range(63)] + [model.TONES - 1]
    tone_map.place(0, [tones], 6, pilots=pilots)
    return tone_map


def ru_overflow_map(seed):
    """Five blocks of four RUs open at once, each block also opening a fifth RU whose pilots are left out."""
    tone_map = ToneMap(seed)
    for block in range(5):
        base = 100 + 320 * block
        fifth = 100 + block
        data = [tone for tone in range(base + 16, base + 112) if tone != base + 18]
        starts = (0, 23, 47, 71, 95)
        for number in range(4):
            ru = 10 + 5 * block + number
            first = base + 4 * number
            last = base + 112 + 9 * number
            tones = [first] + data[starts[number]:starts[number + 1]] + [last]
            tone_map.place(ru, [tones], (2, 4, 6, 3)[number], pilots=(first, last))
        last = 2400 + 120 * block
        tones = [base + 18, last] + list(range(last + 10, last + 30))
        tone_map.place(fifth, [tones], (3, 4, 5, 6, 2)[block], pilots=(base + 18, last))
    return tone_map


def ru_overflow_random_map(seed):
    """Runs of 16 to 48 tones over tones 2560 to 3583, each given to one RU of a pool of ten that changes as RUs
    close, so that many more than four RUs are open at once somewhere in the symbol."""
    tone_map = ToneMap(seed)
    rng = random.Random(seed)
    indices = rng.sample([index for index in range(255)], 40)
    chunks = []
    position = 2560
    while position < 3584 - 16:
        size = min(rng.randint(16, 48), 3584 - position)
        chunks.append(list(range(position, position + size)))
        position += size
    pool = []
    owners = {}
    for number, chunk in enumerate(chunks):
        remaining = len(chunks) - number
        while len(pool) < 10 and indices and remaining > len(pool):
            pool.append(indices.pop())
        ru = rng.choice(pool)
        owners.setdefault(ru, []).append(chunk)
        if len(owners[ru]) >= rng.randint(2, 5) or remaining <= len(pool):
            pool.remove(ru)
    for ru, pieces in owners.items():
        tones = [tone for piece in pieces for tone in piece]
        pilots = [pieces[0][len(pieces[0]) // 2], pieces[-1][len(pieces[-1]) // 2]]
        if len(pieces) > 2:
            middle = pieces[len(pieces) // 2]
            pilots.insert(1, middle[len(middle) // 2])
        if len(pieces) == 1:
            pilots = [pieces[0][len(pieces[0]) // 2]]
        tone_map.place(ru, pieces, rng.randrange(7), pilots=pilots)
    return tone_map


def unused_filler_map(seed):
    """Data tones on every odd tone from 3, twelve to an RU and each RU closed by a last pilot on the even tone
    after its twelfth, up to tone 4091."""
    tone_map = ToneMap(seed)
    for ru in range(171):
        first = 3 + 24 * ru
        data = [tone for tone in range(first, min(first + 23, 4090), 2)]
        last = min(first + 23, 4091)
        tone_map.place(ru, [data + [last]], 0, pilots=(last,))
    return tone_map


def unused_filler_dense_map(seed):
    """The map of case latency_full with its last pilot moved to tone 4091 and tones 4092 to 4095 unused."""
    tone_map = latency_full_map(seed)
    tone_map.entries[4091] = (tone_map.entries[4091] & ~0x700) | (model.TYPE_LAST_PILOT << 8)
    for tone in range(4092, model.TONES):
        tone_map.entries[tone] = 0
    info = tone_map.rus[0]
    info["tones"] = list(range(4092))
    info["pilots"] = info["pilots"][:-1] + [4091]
    return tone_map


def phasor_stall_map(seed, run_start):
    """RU 1 with pilots at tones 10 and 20 and 40 data tones from run_start, and RU 2 with data tones from 300 below
    RU 1's run up to 2 below it, a pilot 200 below it and its last pilot just below it."""
    tone_map = ToneMap(seed)
    tone_map.place(1, [[10, 20] + list(range(run_start, run_start + 40))], 4, pilots=(10, 20))
    tone_map.place(2, [list(range(run_start - 300, run_start))], 6, pilots=(run_start - 200, run_start - 1))
    return tone_map


def pilot_burst_map(seed, extra_pilots):
    """The map of case latency_full with more pilots of RU 0 at the given tones."""
    tone_map = latency_full_map(seed)
    for tone in extra_pilots:
        tone_map.entries[tone] = (tone_map.entries[tone] & ~0x700) | (model.TYPE_PILOT << 8)
    tone_map.rus[0]["pilots"] = sorted(set(tone_map.rus[0]["pilots"]) | set(extra_pilots))
    return tone_map



def phasor_queue_map(seed, closes):
    """RU 1 with a pilot at tone 500, its last pilot at tone 2990 and data tones 3000 to 4095, and RUs 10, 11, ... with
    their only pilots at the given tones and runs of 40 data tones from tone 100 up."""
    tone_map = ToneMap(seed)
    tone_map.place(1, [[500, 2990] + list(range(3000, model.TONES))], 4, pilots=(500, 2990))
    for number, tone in enumerate(closes):
        start = 100 + 40 * number
        tone_map.place(10 + number, [[tone] + list(range(start, start + 40))], (2, 6, 3, 5, 4)[number % 5],
                       pilots=(tone,))
    return tone_map


# Closes of the burst map at base b: one, four on consecutive tones 8 tones later, then one every 8 tones
PHASOR_BURST_BASES = (0, 128, 256, 384)
PHASOR_BURST_OFFSETS = (0, 8, 9, 10, 11, 19, 27)


def phasor_burst_map(seed):
    """One-pilot RUs 10 to 37 closing in bursts at each base, with runs of 17 data tones over tones 3620 to 4095 in
    the reverse order of their closes."""
    tone_map = ToneMap(seed)
    closes = [base + offset for base in PHASOR_BURST_BASES for offset in PHASOR_BURST_OFFSETS]
    for number, tone in enumerate(closes):
        start = model.TONES - 17 * (number + 1)
        tone_map.place(10 + number, [[tone] + list(range(start, start + 17))], (2, 4, 6, 3, 5, 1, 0)[number % 7],
                       pilots=(tone,))
    return tone_map


# Blocks of one-tone runs inside RU 1, every 512 tones
RUN_SINGLE_BASES = tuple(range(128, 3713, 512))


def run_singles_map(seed, singles, gap):
    """RU 1 over tones 16 to 4047 with pilots at 14 and 4060, and for each base b, one-pilot RUs with last pilots at
    b - 16, b - 24, ... and their single data tones at b, b + gap, ..., inside RU 1."""
    tone_map = ToneMap(seed)
    small = {}
    for base in RUN_SINGLE_BASES:
        for number in range(singles):
            small[2 + len(small)] = [base - 16 - 8 * number, base + gap * number]
    taken = {tone for tones in small.values() for tone in tones}
    wide = [14] + [tone for tone in range(16, 4048) if tone not in taken] + [4060]
    tone_map.place(1, [wide], 4, pilots=[14, 4060])
    for ru, tones in small.items():
        tone_map.place(ru, [tones], 2, pilots=[tones[0]])

    # Training signs of case run_ends, so that the testbench loads only the pairs that differ from its map
    signs = run_ends_map(11001)
    for tone in range(model.TONES):
        tone_map.entries[tone] = (tone_map.entries[tone] & 0x7FFF) | (signs.entries[tone] & 0x8000)
    return tone_map


# Tone-map rules

# The pilot queue is checked at two lanes, where a beat arrives in every cycle, and beat by beat. Closes and runs are
# checked as queues that drain at the tracker's and the RU sums' pace: four closes may wait, one leaving every
# 4 x LANES tones, and four runs may wait behind the one being added, one leaving every 8 x LANES tones.
PILOT_QUEUE = 4
CLOSE_QUEUE = 4
CLOSE_TONES = 4
RUN_QUEUE = 4 + 1
RUN_TONES = 8


def queue_faults(arrivals, period, depth, service, what):
    """Arrivals (tones) at a queue that holds depth entries and lets one leave every service tones, over two
    periods, so that a burst at the end meets the next period's start."""
    finishes = []
    free = 0
    for tone in sorted(arrivals) + [tone + period for tone in sorted(arrivals)]:
        free = max(free, tone) + service
        finishes = [finish for finish in finishes if finish > tone] + [free]
        if len(finishes) > depth:
            return [f"{len(finishes)} {what} wait at tone {tone % period}, over {depth}"]
    return []


def map_rule_faults(tone_map, lanes=2):
    """Every way in which a map breaks the interface's tone-map rules at a lane count; empty for a legal map."""
    faults = []
    rus = {}
    for tone in range(model.TONES):
        if not tone_map.occupied(tone):
            continue
        ru = tone_map.ru_of(tone)
        if ru == model.LEGACY_RU:
            faults.append(f"tone {tone} uses RU {model.LEGACY_RU}, which the legacy fields own")
        rus.setdefault(ru, {model.TYPE_DATA: [], model.TYPE_PILOT: [], model.TYPE_LAST_PILOT: []})
        rus[ru][tone_map.kind(tone)].append(tone)

    # One last pilot per RU, after its other pilots
    spans = []
    for ru, tones in sorted(rus.items()):
        last = tones[model.TYPE_LAST_PILOT]
        if len(last) != 1:
            faults.append(f"RU {ru} has {len(last)} last pilots")
            continue
        pilots = tones[model.TYPE_PILOT]
        if pilots and max(pilots) > last[0]:
            faults.append(f"RU {ru} has a pilot at tone {max(pilots)}, after its last pilot at {last[0]}")
        spans.append((min(pilots + last), last[0], ru))

    # Open pilot sums
    for tone in range(model.TONES):
        open_rus = [ru for first, last, ru in spans if first <= tone <= last]
        if len(open_rus) > model.OPEN_RU_LIMIT:
            faults.append(f"RUs {open_rus} are open together at tone {tone}")
            break

    # Pilot queue, over two symbols so that a burst at the end meets the next symbol's start
    pilot_beats = [0] * model.BEATS_PER_SYMBOL
    for tones in rus.values():
        for tone in tones[model.TYPE_PILOT] + tones[model.TYPE_LAST_PILOT]:
            pilot_beats[tone // 2] += 1
    waiting = 0
    for beat in pilot_beats * 2:
        waiting += beat
        if waiting > PILOT_QUEUE:
            faults.append(f"{waiting} pilots wait for the tracker")
            break
        waiting = max(waiting - 1, 0)

    # Closes and runs
    faults += queue_faults([last for _, last, _ in spans], model.TONES, CLOSE_QUEUE, CLOSE_TONES * lanes,
                           "last pilots")
    run_starts = []
    previous = None
    for tone in range(model.TONES):
        if tone_map.kind(tone) == model.TYPE_DATA:
            if tone_map.ru_of(tone) != previous:
                run_starts.append(tone)
            previous = tone_map.ru_of(tone)
    faults += queue_faults(run_starts, model.TONES, RUN_QUEUE, RUN_TONES * lanes, "runs")
    return faults


# Case files

@dataclass
class Case:
    name: str
    summary: str
    registers: model.Registers
    beats: list
    frames: list
    tone_map: ToneMap
    notes: list = field(default_factory=list)
    bounds: list = field(default_factory=list)
    frame_ctrl: list = None


def config_operations(registers, probe_tone):
    operations = [(0, ADDR_TM_ADDR, 0)]
    for pair in range(model.TONES // 2):
        operations.append((0, ADDR_TM_DATA, registers.tone_map[2 * pair] | (registers.tone_map[2 * pair + 1] << 16)))
    operations.append((1, ADDR_TM_ADDR, 0))
    operations.append((0, ADDR_TM_ADDR, probe_tone))
    operations.append((1, ADDR_TM_DATA, registers.tone_map[probe_tone] | (registers.tone_map[probe_tone + 1] << 16)))
    operations.append((1, ADDR_TM_ADDR, (probe_tone + 2) % model.TONES))
    for port in range(4):
        operations.append((0, ADDR_PORT_CFG + 4 * port, registers.port_cfg[port]))
    operations.append((0, ADDR_TRACE, registers.trace))
    operations.append((0, ADDR_CTRL, registers.ctrl))
    operations.append((1, ADDR_CTRL, registers.ctrl))
    for port in range(4):
        operations.append((1, ADDR_PORT_CFG + 4 * port, registers.port_cfg[port]))
    operations.append((1, ADDR_TRACE, registers.trace))
    return operations


def describe_config(value):
    config = port_config(value)
    text = (f"{config.lltf_symbols} L-LTF, N_LEG {config.legacy_symbols}, N_E {config.ltf_symbols} "
            f"{'2x' if config.ltf_2x else '4x'}, EHT-SIG {model.MODULATION_NAMES[config.sig_modulation]}")
    if not config.valid():
        text += " (configuration error)"
    return text


def write_case(case, results, model_state):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    registers = case.registers

    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        for beat in case.beats:
            word = ((beat.port << 67) | (beat.frame_end << 66) | (beat.frame_start << 65)
                    | (beat.sym_start << 64) | beat.data)
            handle.write(f"{word:018x}\n")

    probe = next(tone for tone in range(0, model.TONES, 2) if case.tone_map.occupied(tone))
    operations = config_operations(registers, probe)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for operation, address, data in operations:
            handle.write(f"{(operation << 44) | (address << 32) | data:012x}\n")

    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for last, data in results:
            handle.write(f"{(last << 64) | data:017x}\n")

    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write(f"{len(case.beats):08x}\n{len(operations):08x}\n{len(results):08x}\n")

    # Error-power bounds per symbol record: frame, symbol number, lowest and highest sum
    if case.bounds:
        with open(os.path.join(folder, "bounds.hex"), "w") as handle:
            for frame, symbol, low, high in case.bounds:
                handle.write(f"{frame:02x}{symbol:02x}{low:016x}{high:016x}\n")

    record_types = {}
    position = 0
    while position < len(results):
        kind = results[position][1] >> 60
        length = {1: model.FRAME_RECORD_BEATS, 2: 2, 3: 1}[kind]
        record_types[kind] = record_types.get(kind, 0) + 1
        position += length

    ctrl = registers.ctrl
    lines = [f"Case {case.name}, written by model/gen_cases.py from fixed seeds; do not edit.",
             "", case.summary, ""]
    lines.append(f"CTRL 0x{ctrl:08x}: symbol records {'on' if ctrl & CTRL_SYM_REC else 'off'}, "
                 f"trace {'on' if ctrl & CTRL_TRACE else 'off'}"
                 + (f" for tones {registers.trace & 0xFFF} to {registers.trace >> 16}" if ctrl & CTRL_TRACE else ""))
    for port in range(4):
        lines.append(f"PORT_CFG[{port}] 0x{registers.port_cfg[port]:08x}: {describe_config(registers.port_cfg[port])}")
    lines.append("")
    lines.append("Frames in stream order:")
    for text in case.frames:
        lines.append(f"  {text}")
    lines.append("")
    lines.append("Frame records:")
    for record in model_state.records:
        lines.append(f"  {record}")
    lines.append("")
    occupied = sum(1 for tone in range(model.TONES) if case.tone_map.occupied(tone))
    lines.append(f"Tone map: {occupied} occupied tones; RU layout modelled on 802.11be tone counts, "
                 "positions chosen for the test, not the standard's.")
    lines.extend(case.tone_map.summary())
    if case.notes:
        lines.append("")
        lines.extend(case.notes)
    lines.append("")
    lines.append(f"Files: {len(case.beats)} beats, {len(operations)} configuration operations "
                 f"(tone-map load first), {len(results)} expected beats "
                 f"({record_types.get(1, 0)} frame records, {record_types.get(2, 0)} symbol records, "
                 f"{record_types.get(3, 0)} trace beats).")
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


class RecordingSlice(model.EvmSlice):
    """The model, keeping a one-line summary of each frame record for case.txt."""

    def __init__(self, registers, frame_ctrl=None):
        super().__init__(registers)
        self.records = []
        self.frame_ctrl = frame_ctrl

    def start_frame(self, beat):
        # A case may write CTRL between frames, while the slice is idle
        if self.frame_ctrl is not None:
            ctrl = self.frame_ctrl[self.frame_number]
            self.sym_rec_en = bool(ctrl & CTRL_SYM_REC)
            self.trace_en = bool(ctrl & CTRL_TRACE)
        super().start_frame(beat)

    def finish_frame(self, status):
        frame = self.frame
        status |= frame.status
        flags = [name for bit, name in ((model.STATUS_ABORTED, "aborted"), (model.STATUS_MARKER, "marker"),
                                        (model.STATUS_CONFIG, "config"), (model.STATUS_SATURATION, "saturation"),
                                        (model.STATUS_ZERO, "zero channel"),
                                        (model.STATUS_RU_OVERFLOW, "RU overflow")) if status & bit]
        self.records.append(f"frame {frame.number}, port {frame.port}: {frame.symbol} symbols analyzed, "
                            f"D = {frame.data_symbols}, status 0x{status:02x}"
                            + (f" ({', '.join(flags)})" if flags else ""))
        super().finish_frame(status)


def add_frame(case, spec, tone_map):
    config = port_config(case.registers.port_cfg[spec.port])
    beats, _ = build_frame(spec, config, tone_map)
    case.beats.extend(beats)
    case.frames.append(frame_text(spec, config))
    return beats


def frame_text(spec, config, extra=""):
    snr = "no noise" if spec.snr_db is None else f"SNR {spec.snr_db:g} dB"
    if spec.ru_snr_db:
        snr += " (" + ", ".join(f"RU {ru} {value:g} dB" for ru, value in sorted(spec.ru_snr_db.items())) + ")"
    scale = "full-scale training, unit channel near the axes" if spec.full_scale else \
        f"amplitude {spec.amplitude:g}, multipath channel"
    text = (f"port {spec.port}: {config.lltf_symbols} L-LTF, {config.legacy_symbols} legacy, "
            f"{config.ltf_symbols} EHT-LTF ({'2x' if config.ltf_2x else '4x'}), {spec.data_symbols} data; "
            f"{snr}, {scale}, seed {spec.seed}")
    if spec.label:
        text += f"; {spec.label}"
    return text + extra


def cfg(lltf=1, legacy=5, ltf=2, ltf_2x=False, sig=0):
    return model.PortConfig(lltf, legacy, ltf, ltf_2x, sig).encode()


def new_case(name, summary, tone_map, port_cfg, ctrl, trace=0):
    registers = model.Registers(ctrl=ctrl, trace=trace, port_cfg=list(port_cfg), tone_map=list(tone_map.entries))
    return Case(name=name, summary=summary, registers=registers, beats=[], frames=[], tone_map=tone_map)


def case_workload():
    tone_map = workload_map(101)
    case = new_case("workload",
                    "Three back-to-back frames on ports 0, 1 and 2 with one tone map of mixed RUs and "
                    "modulations, trace and symbol records off. This is the throughput and power run.",
                    tone_map, [cfg(1, 5, 2, sig=1), cfg(2, 5, 4, sig=0), cfg(1, 5, 1, sig=2), RESET_CFG],
                    CTRL_ENABLE)
    strong = {0: 46.0, 5: 44.0, 12: 46.0, 13: 44.0, 15: 46.0}
    add_frame(case, FrameSpec(port=0, data_symbols=3, seed=1001, snr_db=38.0, ru_snr_db=strong), tone_map)
    add_frame(case, FrameSpec(port=1, data_symbols=4, seed=1002, snr_db=36.0, ru_snr_db=strong), tone_map)
    add_frame(case, FrameSpec(port=2, data_symbols=2, seed=1003, snr_db=40.0, ru_snr_db=strong), tone_map)
    return case


def latency_map(seed):
    """The workload map with RU 0 four tones shorter at its low edge, so the first data tone is tone 16."""
    tone_map = workload_map(seed, unallocated=(0,))
    tone_map.place(0, [segment_tones(SEGMENT_CENTRES[0])[4:]], 6, pilot_count=16)
    return tone_map


def case_latency():
    tone_map = latency_map(101)
    case = new_case("latency",
                    "One frame of four data symbols with symbol records on and the trace on tones 8 to 40, a "
                    "short window that holds the first sliced tone of every legacy and data symbol (tone 24 in "
                    "L-SIG and RL-SIG, the extra tone 16 in U-SIG and EHT-SIG, tone 16 in the data field). "
                    "RU 0 starts at tone 16 rather than 12, because the lanes reach the first data tone later "
                    "when more tones precede it.",
                    tone_map, [cfg(1, 5, 2, sig=1), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(40 << 16) | 8)
    add_frame(case, FrameSpec(port=0, data_symbols=4, seed=2001, snr_db=40.0, ru_snr_db={0: 46.0}), tone_map)
    return case


def case_latency_edges():
    tone_map = latency_edges_map(2101)
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"latency_edges map: {faults}")

    # One RU closes in a symbol's last beat and another early in the next, while the first data tone stays low
    closes = sorted(info["pilots"][-1] // 2 for info in tone_map.rus.values())
    first_data = min(tone for tone in range(model.TONES) if tone_map.kind(tone) == model.TYPE_DATA)
    if closes[-1] != model.BEATS_PER_SYMBOL - 1 or not 3 <= closes[0] <= 10 or first_data > 8:
        raise ValueError(f"latency_edges map: closes in beats {closes}, first data tone {first_data}")

    case = new_case("latency_edges",
                    "One frame of two data symbols, symbol records on and the trace on tones 0 to 24, which hold "
                    f"the first sliced tone of every symbol (tone 24 in L-SIG and RL-SIG, tone {first_data} in the "
                    "data field). RU 4 has its last pilot at tone 4095, in the symbol's last beat, and RU 0, which "
                    "holds the first data tone, has its last pilot at tone 7, in beat 3 of the next symbol. So "
                    "data symbol 0 ends with one RU's pilot sum closing in its last beat and another closing "
                    "three beats into data symbol 1, and its first trace beat must still meet the latency bound.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(24 << 16) | 0)
    add_frame(case, FrameSpec(port=0, data_symbols=2, seed=2101, snr_db=40.0, ru_snr_db={0: 46.0}), tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes: one last pilot per RU after its "
                      "other pilots, no RU 255, at most one RU open, at most one pilot per beat, last pilots at "
                      "least 4 beats apart (RU 4 in beat 2047 and RU 0 in beat 3 of the next symbol) and runs at "
                      "least 16 tones apart.")
    return case


def case_ofdma():
    tone_map = ofdma_map(301)
    case = new_case("ofdma",
                    "Two OFDMA frames: 26-tone RUs of every modulation (and modulation code 12, sliced "
                    "as BPSK), a 484+242 MRU split around another 242-tone RU (RU 40 around RU 41), four "
                    "RUs of two pieces each that are open at once (RUs 50 to 53), a 52+26 MRU and "
                    "106-tone RUs of BPSK to 4096-QAM. Every RU has its own phase and gain in every data "
                    "symbol. Symbol records on.",
                    tone_map, [cfg(1, 5, 2, sig=1), cfg(2, 5, 4, sig=0), RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC)
    for port, data_symbols, seed, snr in ((0, 3, 3001, 46.0), (1, 2, 3002, 42.0)):
        spec = FrameSpec(port=port, data_symbols=data_symbols, seed=seed, snr_db=snr, phase_spread=0.6)
        spec.ru_gains = tune_pilot_gains(spec, port_config(case.registers.port_cfg[port]), tone_map, case.registers)
        spec.label = "every RU with its own gain in each data symbol"
        add_frame(case, spec, tone_map)
    case.notes.append("Each RU's gain in each data symbol (0.9 to 1.1) is moved in steps of 1e-5 until the "
                      "root r of its phasor leaves (2^30 - 1) / r within 32 / r of an integer, so the "
                      "phasor's reciprocal is exercised where its last division steps decide the quotient.")
    return case


def case_ltf():
    tone_map = ltf_map(401)
    case = new_case("ltf",
                    "Back-to-back frames with N_E = 2, 4, 6 and 8 on ports 0 to 3, then full-scale "
                    "training tones (components at 32767 and -32768) with N_E = 2 and 8, where the "
                    "averaged estimate must saturate at 16 bits. At that level the 16-QAM corner points "
                    "of the data field clip at the input too, so the 16-QAM RUs of the last two frames "
                    "read a far larger error than the others. Symbol records on.",
                    tone_map, [cfg(1, 5, 2, sig=1), cfg(1, 5, 4), cfg(2, 5, 6), cfg(1, 5, 8, sig=2)],
                    CTRL_ENABLE | CTRL_SYM_REC)
    for port, seed in ((0, 4001), (1, 4002), (2, 4003), (3, 4004)):
        add_frame(case, FrameSpec(port=port, data_symbols=2, seed=seed, snr_db=32.0), tone_map)
    add_frame(case, FrameSpec(port=0, data_symbols=2, seed=4005, snr_db=36.0, full_scale=True), tone_map)
    add_frame(case, FrameSpec(port=3, data_symbols=2, seed=4006, snr_db=36.0, full_scale=True), tone_map)
    return case


def case_ltf2x():
    tone_map, (alone, between) = ltf2x_map(501)
    case = new_case("ltf2x",
                    "Two frames with a 2x EHT-LTF (N_E = 2 and 1). Odd tones are filled from their "
                    "even neighbours: RU edges at the centre nulls and between back-to-back 26-tone RUs "
                    "(one neighbour of the same RU), RUs starting on odd tones, and two odd tones with no "
                    f"neighbour of their RU (tone {alone} of RU 10 between unused tones, tone {between} of "
                    f"RU 11 between RUs {tone_map.ru_of(between - 1)} and {tone_map.ru_of(between + 1)}), "
                    "which get H = 0 and are skipped. Symbol records on.",
                    tone_map, [cfg(1, 5, 2, ltf_2x=True, sig=1), cfg(2, 5, 1, ltf_2x=True), RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC)
    add_frame(case, FrameSpec(port=0, data_symbols=3, seed=5001, snr_db=40.0), tone_map)
    add_frame(case, FrameSpec(port=1, data_symbols=2, seed=5002, snr_db=36.0), tone_map)
    return case


def case_legacy():
    tone_map = workload_map(101)
    case = new_case("legacy",
                    "Two frames with U-SIG and EHT-SIG symbols: two L-LTF and N_LEG = 7 with QPSK EHT-SIG, "
                    "then one L-LTF and N_LEG = 5 with BPSK EHT-SIG. The trace covers tones 228 to 284, "
                    "which hold the extra tones 236 and 240 (subchannel 0, r = 27 and 28) and 272 and 276 "
                    "(subchannel 1, r = -28 and -27). Symbol records on.",
                    tone_map, [cfg(2, 7, 2, sig=1), cfg(1, 5, 1, sig=0), RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(284 << 16) | 228)
    add_frame(case, FrameSpec(port=0, data_symbols=2, seed=6001, snr_db=30.0), tone_map)
    add_frame(case, FrameSpec(port=1, data_symbols=2, seed=6002, snr_db=26.0), tone_map)
    return case


def case_unused():
    tone_map, leak = unused_map(101)
    case = new_case("unused",
                    "One frame in which RU 4 (a 242-tone slot) and RU 12 (a 26-tone slot) are left "
                    "unallocated: their tones are unused and carry only leakage from the neighbouring RUs "
                    "and noise, so the unused-tone power must read far below the occupied tones. "
                    "Symbol records on.",
                    tone_map, [cfg(1, 5, 2, sig=1), RESET_CFG, RESET_CFG, RESET_CFG], CTRL_ENABLE | CTRL_SYM_REC)
    spec = FrameSpec(port=0, data_symbols=3, seed=7001, snr_db=38.0, leakage_tones=leak,
                     label=f"leakage on {len(leak)} tones of the unallocated RUs")
    add_frame(case, spec, tone_map)
    return case


def case_markers():
    tone_map = markers_map(801)
    port_cfg = [cfg(1, 5, 1, sig=1), cfg(1, 2, 2), cfg(1, 5, 3), cfg(1, 1, 2)]
    case = new_case("markers",
                    "Marker errors of every kind, each aborting or dropping as specified, and two "
                    "configuration errors (N_E = 3 on port 2, N_LEG = 1 on port 3). The tone map also "
                    "opens a fifth RU (RU 55) while four are open, so every frame with a data symbol "
                    "reports an RU table overflow. At the end, five frames are cut in beats 0 to 4 of their first "
                    "data symbol, each in its own way and each after a frame of other flatness, and every one must "
                    "report the flatness of its own final EHT-LTF estimate. Symbol records on.",
                    tone_map, port_cfg, CTRL_ENABLE | CTRL_SYM_REC)
    configs = [port_config(value) for value in port_cfg]

    def frame(spec):
        beats, _ = build_frame(spec, configs[spec.port], tone_map)
        return beats

    def note(spec, text):
        case.frames.append(frame_text(spec, configs[spec.port], f"; {text}"))

    # Start of a symbol inside a symbol
    spec = FrameSpec(port=0, data_symbols=2, seed=8001)
    beats = frame(spec)
    cut = symbol_offset(configs[0], model.DATA, 1) + 1000
    beats[cut] = beats[cut]._replace(sym_start=1)
    case.beats.extend(beats[:cut + 200])
    note(spec, "tone_sym_start high on beat 1000 of data symbol 1 (aborted, D = 1), 199 more beats dropped")
    case.beats.extend(loose_beats(0, 3, 8101, frame_start=1))
    case.beats.extend(loose_beats(1, 2, 8102, sym_start=1))
    case.beats.extend(loose_beats(1, 20, 8103))
    case.frames.append("3 beats with tone_frame_start and no tone_sym_start, 2 with tone_sym_start alone, "
                       "20 with no marker: all dropped, no frame starts")

    # No start of symbol on beat 0
    spec = FrameSpec(port=1, data_symbols=1, seed=8002)
    beats = frame(spec)
    cut = symbol_offset(configs[1], model.LEGACY, 1)
    beats[cut] = beats[cut]._replace(sym_start=0)
    case.beats.extend(beats[:cut + 100])
    note(spec, "tone_sym_start low on beat 0 of RL-SIG (aborted after L-SIG), 99 more beats dropped")

    # End of frame inside a data symbol
    spec = FrameSpec(port=0, data_symbols=1, seed=8003)
    beats = frame(spec)
    cut = symbol_offset(configs[0], model.DATA, 0) + 100
    beats[cut] = beats[cut]._replace(frame_end=1)
    case.beats.extend(beats[:cut + 1])
    note(spec, "tone_frame_end on beat 100 of data symbol 0 (aborted, D = 0, flatness valid)")

    # End of frame on beat 2047 of the last EHT-LTF symbol
    spec = FrameSpec(port=1, data_symbols=1, seed=8004)
    beats = frame(spec)
    cut = symbol_offset(configs[1], model.DATA, 0) - 1
    beats[cut] = beats[cut]._replace(frame_end=1)
    case.beats.extend(beats[:cut + 1])
    note(spec, "tone_frame_end on beat 2047 of the last EHT-LTF symbol (aborted with that symbol "
               "discarded, so no final estimate and no flatness)")

    # Start of frame inside a frame, which then starts the next frame
    spec = FrameSpec(port=0, data_symbols=1, seed=8005)
    beats = frame(spec)
    cut = symbol_offset(configs[0], model.LEGACY, 3) + 500
    case.beats.extend(beats[:cut])
    note(spec, "cut at beat 500 of U-SIG 2 by the next frame's first beat (aborted after U-SIG 1)")
    spec = FrameSpec(port=1, data_symbols=2, seed=8006)
    case.beats.extend(frame(spec))
    note(spec, "starts inside the frame before it, then runs to its end normally")

    # Configuration errors
    spec = FrameSpec(port=2, data_symbols=1, seed=8007)
    case.beats.extend(frame(spec)[:50])
    note(spec, "PORT_CFG N_E = 3: configuration error at the first beat, the other 49 beats dropped")
    spec = FrameSpec(port=3, data_symbols=1, seed=8008)
    case.beats.extend(frame(spec)[:10])
    note(spec, "PORT_CFG N_LEG = 1: configuration error at the first beat, the other 9 beats dropped")

    # End of frame on the first beat
    spec = FrameSpec(port=0, data_symbols=1, seed=8009)
    beats = frame(spec)
    beats[0] = beats[0]._replace(frame_end=1)
    case.beats.extend(beats[:5])
    note(spec, "tone_frame_end on its first beat: aborted with no symbols, 4 more beats dropped")

    # A clean frame to close
    spec = FrameSpec(port=0, data_symbols=2, seed=8010)
    case.beats.extend(frame(spec))
    note(spec, "complete")

    # Cuts in the first beats of the first data symbol, each after a frame with other flatness
    first_data = symbol_offset(configs[1], model.DATA, 0)
    spec = FrameSpec(port=1, data_symbols=1, seed=8011, amplitude=6000.0)
    beats = frame(spec)
    beats[first_data] = beats[first_data]._replace(sym_start=0)
    case.beats.extend(beats[:first_data + 20])
    note(spec, "tone_sym_start low on beat 0 of data symbol 0 (aborted, D = 0, flatness valid), 19 more beats "
               "dropped")
    spec = FrameSpec(port=1, data_symbols=1, seed=8012, amplitude=10000.0)
    beats = frame(spec)
    beats[first_data + 1] = beats[first_data + 1]._replace(frame_start=1)
    case.beats.extend(beats[:first_data + 20])
    note(spec, "tone_frame_start without tone_sym_start on beat 1 of data symbol 0 (aborted, D = 0, flatness "
               "valid), that beat and 18 more dropped")
    spec = FrameSpec(port=1, data_symbols=1, seed=8013, amplitude=7000.0)
    beats = frame(spec)
    beats[first_data + 2] = beats[first_data + 2]._replace(sym_start=1)
    case.beats.extend(beats[:first_data + 20])
    note(spec, "tone_sym_start high on beat 2 of data symbol 0 (aborted, D = 0, flatness valid), 17 more beats "
               "dropped")
    spec = FrameSpec(port=1, data_symbols=1, seed=8014, amplitude=9000.0)
    beats = frame(spec)
    beats[first_data + 4] = beats[first_data + 4]._replace(frame_end=1)
    case.beats.extend(beats[:first_data + 5])
    note(spec, "tone_frame_end on beat 4 of data symbol 0 (aborted, D = 0, flatness valid)")
    spec = FrameSpec(port=1, data_symbols=1, seed=8015, amplitude=6500.0)
    case.beats.extend(frame(spec)[:first_data + 3])
    note(spec, "cut at beat 3 of data symbol 0 by the next frame's first beat (aborted, D = 0, flatness valid)")
    spec = FrameSpec(port=1, data_symbols=1, seed=8016)
    case.beats.extend(frame(spec))
    note(spec, "starts inside the frame before it, then runs to its end normally")
    return case


def case_interlock():
    tone_map = interlock_map(901)
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"interlock map: {faults}")
    case = new_case("interlock",
                    "One frame with L-SIG and RL-SIG as its only legacy fields and a 4x EHT-LTF of two symbols, "
                    "trace on tones 3968 to 4095 and symbol records off, so that RL-SIG's top subchannel is "
                    "the only source of results before the data field. The testbench holds res_ready low from "
                    "the first EHT-LTF beat, which stops the lanes with four CE words of RL-SIG unread, and "
                    "pauses the tone source after the first two words of the second EHT-LTF symbol. The "
                    "estimator's write queue then holds the four interlocked words of the first symbol and, "
                    "behind them, the two words of the second that carry tones 1 to 7 of RU 0, which the data "
                    "symbol is equalized with.",
                    tone_map, [cfg(1, 2, 2, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_TRACE, trace=(4095 << 16) | 3968)
    add_frame(case, FrameSpec(port=0, data_symbols=1, seed=9025, snr_db=40.0, amplitude=2000.0), tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes. The stall and the pause are "
                      "placed by the testbench at beats 6144 and 8196, and the pause outlasts the stall, so the "
                      "queue of seven words never fills.")
    case.notes.append("The testbench then plays the frame again with the same stall and no pause, the source "
                      "offering a beat whenever tone_ready allows. The queue then fills and the slice must stop "
                      "the input. The expected records are the same for both plays, because they do not depend "
                      "on the timing of either stream.")
    return case


def case_full_rate():
    tone_map = workload_map(101)
    case = new_case("full_rate",
                    "Four frames of one L-LTF, L-SIG, RL-SIG, one EHT-LTF and one data symbol on the tone map of "
                    "case workload (RUs of standard sizes, tones 0 to 11 and the DC tones unused), trace and "
                    "symbol records off. The testbench writes the map's last pair again and offers the next frame "
                    "1 to 8 cycles after that write ends. It plays the four frames one by one, each after its own "
                    "write, and back to back after one write, each way once with a beat offered whenever "
                    "tone_ready allows and once with the source idle in about a quarter of the cycles, in gaps of "
                    "1 to 10 cycles. With the DMA ready none of the causes of a low "
                    "tone_ready applies, so with two lanes it must stay high throughout each frame. The testbench "
                    "plays this case with two lanes only.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG], CTRL_ENABLE)
    for seed in (10001, 10002, 10003, 10004):
        add_frame(case, FrameSpec(port=0, data_symbols=1, seed=seed, snr_db=36.0), tone_map)
    case.notes.append("The map is that of cases workload and legacy, so case legacy keeps the pairs that this case "
                      "loaded.")
    return case


# Run ends in bursts: four runs end within nine tones every 512 tones
RUN_END_BASES = tuple(range(32, 3617, 512))


def run_ends_map(seed):
    """RU 1 over tones 16 to 4047 with pilots at 14 and 4060, and for each base b a one-pilot RU with its last
    pilot at b - 3 and data tones at b and b + 8, inside RU 1."""
    tone_map = ToneMap(seed)
    small = {}
    for number, base in enumerate(RUN_END_BASES):
        small[2 + number] = [base - 3, base, base + 8]
    taken = {tone for tones in small.values() for tone in tones}
    wide = [14] + [tone for tone in range(16, 4048) if tone not in taken] + [4060]
    tone_map.place(1, [wide], 4, pilots=[14, 4060])
    for ru, tones in small.items():
        tone_map.place(ru, [tones], 2, pilots=[tones[0]])
    return tone_map


def case_run_ends():
    tone_map = run_ends_map(11001)
    data_rus = [tone_map.ru_of(tone) for tone in range(model.TONES) if tone_map.kind(tone) == model.TYPE_DATA]
    run_starts = sum(1 for index, ru in enumerate(data_rus) if index == 0 or ru != data_rus[index - 1])
    case = new_case("run_ends",
                    "Three back-to-back frames of one L-LTF, L-SIG, RL-SIG, one EHT-LTF and six data symbols, "
                    "trace and symbol records off, on a map where four runs end within nine tones every 512 "
                    "tones. RU 1 covers tones 16 to 4047 with a pilot at tone 14 and its last pilot at tone "
                    "4060. For each b = 32, 544, ..., 3616, a one-pilot RU has its last pilot at b - 3 and its "
                    "two data tones at b and b + 8, so runs of RU 1 end at b - 1 and b + 7 and runs of the small "
                    f"RU at b and b + 8. The map has {run_starts} runs, which start {model.TONES / run_starts:.0f} "
                    "tones apart on average, far more than 8 x LANES. The testbench offers a beat whenever "
                    "tone_ready allows with the DMA ready and requires one symbol every 4,096 / LANES cycles from "
                    "the first accepted beat to the last.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG], CTRL_ENABLE)
    for seed in (11001, 11002, 11003):
        add_frame(case, FrameSpec(port=0, data_symbols=6, seed=seed, snr_db=36.0), tone_map)
    case.notes.append("The map keeps the tone-map rules on average but not beat by beat: runs start 1 and 7 tones "
                      "apart around each b.")
    return case


def first_data_tone(tone_map):
    return min(tone for tone in range(model.TONES) if tone_map.kind(tone) == model.TYPE_DATA)


def high_tone_latency_case(name, tone_map, layout, seed):
    """A latency case whose first data tone lies far above tone 16; the trace reaches 8 tones past it."""
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"{name} map: {faults}")
    first = first_data_tone(tone_map)
    case = new_case(name,
                    f"One frame of two data symbols, symbol records on and the trace on tones 8 to {first + 8}, "
                    "which hold the first sliced tone of every symbol (tone 24 in L-SIG and RL-SIG, tone "
                    f"{first} in the data field). {layout} The specification's latency bound covers every "
                    "legal tone map, so it applies here too.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=((first + 8) << 16) | 8)
    add_frame(case, FrameSpec(port=0, data_symbols=2, seed=seed, snr_db=40.0), tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes. The testbench loads only the "
                      "tone-map pairs that differ from the map it loaded last.")
    return case


def case_latency_gap():
    return high_tone_latency_case(
        "latency_gap", latency_gap_map(101),
        "Segment 0 holds eight 26-tone RUs, a 242-tone RU and a 484-tone RU, and its lowest 26-tone RU "
        "(tones 12 to 37) is unallocated. The other segments are those of case latency.", 2201)


def case_latency_mid():
    return high_tone_latency_case(
        "latency_mid", latency_mid_map(2202),
        "The map holds a single 242-tone RU, the lowest of segment 2 (tones 2060 to 2301), and every other "
        "tone is unused.", 2202)


def case_latency_full():
    tone_map = latency_full_map(2401)
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"latency_full map: {faults}")

    # No word to read ahead and the first data tone's RU closing in the last beat
    closes = [info["pilots"][-1] // 2 for info in tone_map.rus.values()]
    bare_words = [word for word in range(model.TONES // 4)
                  if not any(tone_map.kind(tone) == model.TYPE_DATA for tone in range(4 * word, 4 * word + 4))]
    if closes != [model.BEATS_PER_SYMBOL - 1] or bare_words or first_data_tone(tone_map) != 0:
        raise ValueError(f"latency_full map: closes in beats {closes}, words without a data tone {bare_words}")

    case = new_case("latency_full",
                    "One frame of three data symbols, symbol records on and the trace on tones 0 to 24, which hold "
                    "the first sliced tone of every symbol (tone 24 in L-SIG and RL-SIG, tone 0 in the data "
                    "field). A single 4096-QAM RU covers every tone and has its last pilot at tone 4095, in the "
                    "symbol's last beat. Every CB word holds a data tone, so the lanes read no word ahead of the "
                    "first sliced tone, and that tone's phasor is the one formed from the last beat. This is the "
                    "map with the least latency margin.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(24 << 16) | 0)
    add_frame(case, FrameSpec(port=0, data_symbols=3, seed=2401, snr_db=40.0), tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes. Its 64 pilots lie 64 tones "
                      "apart from tone 32 up to tone 4000, and the last one is at tone 4095.")
    return case


def legacy_error_bounds(beats, sent, config, frame, margin_db):
    """Bounds on the error power of every legacy symbol record, from the tones as sent.

    We estimate the legacy channel from the L-LTF as received and the extra tones from L-SIG and RL-SIG as
    received, each turned back by the phase that the generator gave that symbol. Every sliced tone is then
    equalized with that estimate and its own symbol's phase, scaled to the slicer's Q8 grid and decided on it,
    so E is what an ideal receiver reads from the noise of this frame alone. Nothing here uses the model.
    """
    symbols = [[complex(*tone) for tone in tones] for tones in unpack_symbols(beats)]
    lltf = symbols[:config.lltf_symbols]
    legacy = symbols[config.lltf_symbols:config.lltf_symbols + config.legacy_symbols]
    phases = sent["legacy_phases"]
    estimate = {}
    for tone in model.LEGACY_TRAINED:
        sign = model.LLTF_SEQUENCE[model.legacy_position(tone)[1]]
        estimate[tone] = sign * sum(symbol[tone] for symbol in lltf) / len(lltf)
    for tone in model.LEGACY_EXTRAS:
        sign = model.EXTRA_SEQUENCE[model.legacy_position(tone)[1]]
        estimate[tone] = sign * sum(legacy[index][tone] * cmath.exp(-1j * phases[index]) for index in (0, 1)) / 2

    bounds = []
    lines = []
    for index in range(config.legacy_symbols):
        code = 0 if index < 4 else config.sig_modulation
        levels, _, average = model.modulation(code)
        sliced = (model.LEG_DATA,) if index < 2 else (model.LEG_DATA, model.LEG_EXTRA)
        total = 0.0
        for tone in range(model.TONES):
            if model.LEGACY_PLAN[tone] not in sliced:
                continue
            grid = legacy[index][tone] * cmath.exp(-1j * phases[index]) / estimate[tone] * math.sqrt(average) * 256
            point_i = min(max(2 * math.floor(grid.real / 512) + 1, -(levels - 1)), levels - 1)
            point_q = 0 if model.is_bpsk(code) else min(max(2 * math.floor(grid.imag / 512) + 1, -(levels - 1)),
                                                          levels - 1)
            total += (grid.real - 256 * point_i) ** 2 + (grid.imag - 256 * point_q) ** 2
        symbol = config.lltf_symbols + index
        low = math.floor(total * 10 ** (-margin_db / 10))
        high = math.ceil(total * 10 ** (margin_db / 10))
        bounds.append((frame, symbol, low, high))
        lines.append(f"  frame {frame} symbol {symbol}: reference {total:.0f}, bounds {low} to {high}")
    return bounds, lines


def case_legacy_phase():
    tone_map = workload_map(101)
    margin_db = 1.0
    case = new_case("legacy_phase",
                    "Two frames whose legacy symbols each have their own common phase, drawn at random over a "
                    "full turn as in a real capture: one L-LTF and N_LEG = 6 with QPSK EHT-SIG, then two "
                    "L-LTF and N_LEG = 5 with BPSK EHT-SIG. Symbol records on. Besides the exact records, the "
                    f"testbench holds each legacy symbol record's error power to within {margin_db:g} dB of the "
                    "error power that the frame's own noise gives an ideal receiver (bounds.hex).",
                    tone_map, [cfg(1, 6, 1, sig=1), cfg(2, 5, 1, sig=0), RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC)
    lines = []
    for frame, (port, seed, snr) in enumerate(((0, 6101, 30.0), (1, 6102, 28.0))):
        config = port_config(case.registers.port_cfg[port])
        rng = random.Random(seed + 100)
        phases = [rng.uniform(-math.pi, math.pi) for _ in range(config.legacy_symbols)]
        spec = FrameSpec(port=port, data_symbols=1, seed=seed, snr_db=snr, legacy_phases=phases,
                         label="legacy phases " + ", ".join(f"{angle:.3f}" for angle in phases) + " rad")
        beats, sent = build_frame(spec, config, tone_map)
        case.beats.extend(beats)
        case.frames.append(frame_text(spec, config))
        bounds, text = legacy_error_bounds(beats, sent, config, frame, margin_db)
        case.bounds.extend(bounds)
        lines.extend(text)
    case.notes.append("Each bound is the error power of an ideal receiver on the tones as sent: the legacy "
                      "estimate from the L-LTF, the extra tones from L-SIG and RL-SIG turned back by each "
                      "symbol's own phase, every sliced tone equalized, turned back by its symbol's phase and "
                      "decided on the Q8 grid. The bound is that sum less and more "
                      f"{margin_db:g} dB. Records whose error power lies outside it fail the run:")
    case.notes.extend(lines)
    return case


# Radix-4 Booth digit of each window of bits 2k+1, 2k and 2k-1
BOOTH_DIGIT = (0, 1, 1, 2, -2, -1, -1, 0)


def booth_digits(value):
    """The eight radix-4 Booth digits of a 16-bit signed value, lowest first."""
    recoded = (value & 0xFFFF) << 1
    return [BOOTH_DIGIT[(recoded >> (2 * k)) & 7] for k in range(8)]


# Every digit of a phasor component at +-1 and +-2 where it can take them. The lowest digit has no +2, since the bit
# below it is 0, and the top digit would need abs(F) of about 24,576 for +-2, far beyond a Q14 unit phasor.
PHASOR_DIGIT_TARGETS = frozenset((component, k, value) for component in (0, 1) for k in range(8)
                                 for value in (-2, -1, 1, 2)
                                 if not (k == 0 and value == 2) and not (k == 7 and abs(value) == 2))


class DerotationRecorder(model.EvmSlice):
    """The model, keeping the phasor and the extra-tone samples of every derotation of L-SIG and RL-SIG."""

    def __init__(self, registers):
        super().__init__(registers)
        self.passes = []

    def train_extras(self, tones, index, rotation):
        self.passes.append((index, rotation, [tones[tone] for tone in model.LEGACY_EXTRAS]))
        super().train_extras(tones, index, rotation)


def operand_bits_complete(samples):
    """True when every bit of both components takes both values among the samples."""
    for component in (0, 1):
        ones = 0
        zeros = 0
        for sample in samples:
            ones |= sample[component] & 0xFFFF
            zeros |= ~sample[component] & 0xFFFF
        if ones != 0xFFFF or zeros != 0xFFFF:
            return False
    return True


def digits_reached(phasor):
    return {(component, k, value) for component in (0, 1)
            for k, value in enumerate(booth_digits(phasor[component])) if value}


def derotation_passes(beats, registers):
    recorder = DerotationRecorder(registers)
    recorder.run(beats)
    return recorder.passes


def case_legacy_digits():
    tone_map = workload_map(101)
    port_cfg = [cfg(1, 3, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG]
    config = port_config(port_cfg[0])
    amplitude = 16000.0
    candidates = 32
    frame_limit = 4
    case = new_case("legacy_digits",
                    "Short frames (one L-LTF, L-SIG, RL-SIG, one U-SIG symbol, one EHT-LTF and one data symbol) "
                    "whose L-SIG and RL-SIG phases are chosen so that, over the case, every radix-4 Booth digit "
                    "of both components of the legacy phasor F takes the values -2, -1, +1 and +2 in the "
                    "derotation of the extra tones (the lowest digit has no +2, and the top digit takes only -1 "
                    "and +1). The amplitude is 16000, twice the usual, so that in every derotation each bit of "
                    "both components of the samples is seen at 0 and at 1. The extra tones are sliced in U-SIG. "
                    "Symbol records on.",
                    tone_map, port_cfg, CTRL_ENABLE | CTRL_SYM_REC)
    registers = case.registers
    rng = random.Random(6301)
    reached = set()
    lines = []

    # Each frame takes the L-SIG phase and the RL-SIG phase that reach the most digits not yet reached, each from
    # its own set of random draws. A symbol's phasor and samples depend on its own phase alone for a given seed.
    while reached != PHASOR_DIGIT_TARGETS:
        if len(case.frames) == frame_limit:
            raise ValueError(f"legacy_digits: phasor digits {sorted(PHASOR_DIGIT_TARGETS - reached)} not reached "
                             f"in {frame_limit} frames")
        seed = 6301 + len(case.frames)
        options = {0: [], 1: []}
        for _ in range(candidates):
            phases = [rng.uniform(-math.pi, math.pi) for _ in range(config.legacy_symbols)]
            spec = FrameSpec(port=0, data_symbols=1, seed=seed, snr_db=30.0, amplitude=amplitude,
                             legacy_phases=phases)
            beats, _ = build_frame(spec, config, tone_map)
            for index, phasor, samples in derotation_passes(beats, registers):
                if operand_bits_complete(samples):
                    options[index].append((phases[index], phasor))
        chosen = []
        for index in (0, 1):
            if not options[index]:
                raise ValueError(f"legacy_digits: no draw of symbol {index} sets every sample bit both ways")
            angle, phasor = max(options[index], key=lambda option: len(digits_reached(option[1]) - reached))
            reached |= digits_reached(phasor)
            chosen.append((angle, phasor))
        phases = [chosen[0][0], chosen[1][0], rng.uniform(-math.pi, math.pi)]
        spec = FrameSpec(port=0, data_symbols=1, seed=seed, snr_db=30.0, amplitude=amplitude, legacy_phases=phases,
                         label="legacy phases " + ", ".join(f"{angle:.3f}" for angle in phases) + " rad")
        beats, _ = build_frame(spec, config, tone_map)
        passes = derotation_passes(beats, registers)
        if [phasor for _, phasor, _ in passes] != [phasor for _, phasor in chosen] \
                or not all(operand_bits_complete(samples) for _, _, samples in passes):
            raise ValueError("legacy_digits: a frame's derotations changed when its phases were combined")
        case.beats.extend(beats)
        case.frames.append(frame_text(spec, config))
        for (_, phasor, _), name in zip(passes, ("L-SIG", "RL-SIG")):
            lines.append(f"  frame {len(case.frames) - 1} {name}: F = {phasor}, digits of F_I "
                         f"{booth_digits(phasor[0])}, of F_Q {booth_digits(phasor[1])} (lowest first)")

    case.notes.append(f"Each frame's two phases are the best of {candidates} random draws for the digits still "
                      "missing, among draws whose extra-tone samples set every bit of I and Q both ways. The "
                      "generator stops once every digit is reached and fails beyond "
                      f"{frame_limit} frames. Phasors of L-SIG and RL-SIG:")
    case.notes.extend(lines)
    return case


def extreme_component(positive, weight):
    """Input component whose weighted value is +32,768 (or +32,767 where the weight is +1) when positive, and
    -32,768 (or -32,767 where the weight is -1) when not."""
    if positive:
        return -32768 if weight < 0 else 32767
    return -32768 if weight > 0 else 32767


def limit_training(beats, config, tone_map, seed):
    """Replaces the EHT-LTF of a frame by training tones at the limits of the weighted value, and its data
    symbols by tones sent through the channel that this training describes."""
    rng = random.Random(seed)
    symbols = unpack_symbols(beats)
    first_ltf = config.lltf_symbols + config.legacy_symbols
    channel = {}
    for tone in range(model.TONES):
        if not tone_map.occupied(tone):
            continue
        positive_i = tone % 4 in (0, 1)
        positive_q = tone % 4 in (0, 2)
        channel[tone] = complex(32767 if positive_i else -32768, 32767 if positive_q else -32768)
        for index in range(config.ltf_symbols):
            if config.ltf_2x and tone % 2:
                continue
            weight = model.P_ROW[index] * tone_map.sign(tone)
            symbols[first_ltf + index][tone] = (extreme_component(positive_i, weight),
                                                extreme_component(positive_q, weight))

    first_data = first_ltf + config.ltf_symbols
    for index in range(first_data, len(symbols)):
        polarity = model.POLARITY[(config.legacy_symbols + index - first_data) % 127]
        rotation = cmath.exp(1j * rng.uniform(-0.3, 0.3))
        for tone, gain in channel.items():
            kind = tone_map.kind(tone)
            if kind == model.TYPE_DATA:
                value = random_point(rng, tone_map.code(tone))[2]
            else:
                value = tone_map.sign(tone) * polarity
            noise = complex(rng.gauss(0.0, 40.0), rng.gauss(0.0, 40.0))
            symbols[index][tone] = quantize(0.25 * gain * value * rotation + noise)
    return pack_symbols(symbols, beats[0].port)


def case_ltf_limits():
    tone_map = ltf_map(401)
    port_cfg = [cfg(1, 2, 1), cfg(1, 2, 2), cfg(1, 2, 4), cfg(1, 2, 8)]
    case = new_case("ltf_limits",
                    "Four frames with N_E = 1, 2, 4 and 8 on ports 0 to 3 whose EHT-LTF tones sit at the limits "
                    "of the weighted value c Y. On tones 4j and 4j+1 the I component is -32768 where c = -1 "
                    "and 32767 where c = +1, so every term is the largest positive one and the average reaches "
                    "+32768, which sat16 holds at 32767. On tones 4j+2 and 4j+3 it is -32768 where c = +1 and "
                    "32767 where c = -1, so every term is the most negative one and the average reaches -32768, "
                    "which needs no saturation (-32767 for N = 2, whose terms are -16384 and -16383). Q takes "
                    "the positive pattern on even tones and the negative one on odd tones. The data symbol is "
                    "sent through the channel that this training describes, at a quarter of its gain. Symbol "
                    "records on.",
                    tone_map, port_cfg, CTRL_ENABLE | CTRL_SYM_REC)
    for port, seed in enumerate((4101, 4102, 4103, 4104)):
        config = port_config(port_cfg[port])
        spec = FrameSpec(port=port, data_symbols=1, seed=seed, snr_db=40.0,
                         label="EHT-LTF at the limits of the weighted value")
        beats, _ = build_frame(spec, config, tone_map)
        case.beats.extend(limit_training(beats, config, tone_map, seed + 100))
        case.frames.append(frame_text(spec, config))
    case.notes.append("With 16-bit inputs the weighted value c Y reaches +32768 only where c = -1. Each term "
                      "rnd(c Y K_N, 16) is then 65536 / N, and so is the term of +32767 for N = 2, 4 and 8, so "
                      "the last add of every positive tone gives +32768. For N = 1 the first write is sat16 "
                      "of +32768 on tones with a training sign of -1.")
    return case


def case_flatness_stall():
    tone_map = workload_map(101)
    case = new_case("flatness_stall",
                    "Two frames of one L-LTF, L-SIG, RL-SIG, one EHT-LTF and one data symbol, at amplitudes "
                    "8000 and 5000 so that their flatness differs, symbol records and trace off. The testbench "
                    "holds res_ready low from 1,000 beats before the first frame's last beat until the second "
                    "frame's EHT-LTF has been taken in, while the source offers a beat whenever tone_ready "
                    "allows. The first frame's record, flatness included, must still be its own.",
                    tone_map, [cfg(1, 2, 1, sig=0), cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG], CTRL_ENABLE)
    add_frame(case, FrameSpec(port=0, data_symbols=1, seed=6201, snr_db=36.0, amplitude=8000.0), tone_map)
    add_frame(case, FrameSpec(port=1, data_symbols=1, seed=6202, snr_db=36.0, amplitude=5000.0), tone_map)
    return case


def case_resets_frame():
    tone_map = latency_map(101)
    case = new_case("resets_frame",
                    "One short frame (one L-LTF, L-SIG, RL-SIG, two EHT-LTF and one data symbol) with symbol "
                    "records on and the trace on tones 8 to 40, on the tone map of case latency. The resets "
                    "run plays it after every core reset that it applies with the units caught busy or left "
                    "idle, and its records must match exactly.",
                    tone_map, [cfg(1, 2, 2, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(40 << 16) | 8)
    add_frame(case, FrameSpec(port=0, data_symbols=1, seed=2301, snr_db=40.0), tone_map)
    return case


def case_resets_abort():
    tone_map = latency_map(101)
    case = new_case("resets_abort",
                    "The frame of case resets_frame, cut by tone_sym_start on beat 300 of its data symbol, so "
                    "that the pilot sum of RU 0 is open and the partial symbol lies in the circular buffer "
                    "when the frame is aborted. The resets run lets its record go out and the units fall idle "
                    "before it applies a core reset.",
                    tone_map, [cfg(1, 2, 2, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(40 << 16) | 8)
    config = port_config(case.registers.port_cfg[0])
    spec = FrameSpec(port=0, data_symbols=1, seed=2302, snr_db=40.0)
    beats, _ = build_frame(spec, config, tone_map)
    cut = symbol_offset(config, model.DATA, 0) + 300
    beats[cut] = beats[cut]._replace(sym_start=1)
    case.beats.extend(beats[:cut + 1])
    case.frames.append(frame_text(spec, config, "; tone_sym_start high on beat 300 of data symbol 0 (aborted, "
                                                "D = 0, flatness valid)"))
    return case


def legal_apart_from_overflow(name, tone_map):
    """Faults of a map that opens more than four RUs on purpose, which the specification allows."""
    faults = [fault for fault in map_rule_faults(tone_map) if "open together" not in fault]
    if faults:
        raise ValueError(f"{name} map: {faults}")


def left_out_rus(tone_map):
    """RUs whose pilots are left out, in the order in which they are left out."""
    open_rus = set()
    left_out = []
    for tone in range(model.TONES):
        if tone_map.kind(tone) not in (model.TYPE_PILOT, model.TYPE_LAST_PILOT):
            continue
        ru = tone_map.ru_of(tone)
        if ru not in open_rus and ru not in left_out:
            if len(open_rus) >= model.OPEN_RU_LIMIT:
                left_out.append(ru)
            else:
                open_rus.add(ru)
        if tone_map.kind(tone) == model.TYPE_LAST_PILOT:
            open_rus.discard(ru)
    return left_out


def case_ru_overflow():
    tone_map = ru_overflow_map(1101)
    legal_apart_from_overflow("ru_overflow", tone_map)
    left_out = left_out_rus(tone_map)
    if left_out != [100, 101, 102, 103, 104]:
        raise ValueError(f"ru_overflow map: RUs {left_out} left out")
    case = new_case("ru_overflow",
                    "One frame of two data symbols in which five RUs are left out of the pilot sums in each symbol. "
                    "For g = 0 to 4, block g at base = 100 + 320 g holds four RUs 10 + 5g to 13 + 5g with first "
                    "pilots at base, base + 4, base + 8 and base + 12, 95 data tones from base + 16 in four runs, "
                    "and last pilots at base + 112, + 121, + 130 and + 139. The first pilot of RU 100 + g lies at "
                    "base + 18, while the four are open, so RU 100 + g is a fifth open RU. After the blocks, RU "
                    "100 + g has its last pilot at tone 2400 + 120 g and 20 data tones from 2410 + 120 g. Each of "
                    "RUs 100 to 104 must take the phasor (16384, 0) for the whole symbol. Trace on all tones, "
                    "symbol records on.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(4095 << 16) | 0)
    add_frame(case, FrameSpec(port=0, data_symbols=2, seed=1101, snr_db=40.0), tone_map)
    case.notes.append("Apart from the open RUs, the map keeps the tone-map rules beat by beat at two lanes. Tone "
                      "base + 18 is RU 100 + g's pilot, so the block's first RU has 23 data tones and the other "
                      "three 24.")
    return case


def case_ru_overflow_random():
    tone_map = ru_overflow_random_map(1211)
    legal_apart_from_overflow("ru_overflow_random", tone_map)
    left_out = left_out_rus(tone_map)
    if len(left_out) < 8:
        raise ValueError(f"ru_overflow_random map: only RUs {left_out} left out")
    case = new_case("ru_overflow_random",
                    "One frame of one data symbol on a random map over tones 2560 to 3583: runs of 16 to 48 "
                    "tones, each given to one RU of a pool of ten that is refilled as RUs close, with first "
                    "pilots in their RU's first run and last pilots in its last. More than four RUs are open at "
                    f"once in many places, and {len(left_out)} RUs are left out of the pilot sums in the symbol, "
                    f"in this order: {', '.join(str(ru) for ru in left_out)}. Each of them must take the phasor "
                    "(16384, 0). Symbol records on, trace off.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG], CTRL_ENABLE | CTRL_SYM_REC)
    add_frame(case, FrameSpec(port=0, data_symbols=1, seed=1211, snr_db=40.0), tone_map)
    case.notes.append("Apart from the open RUs, the map keeps the tone-map rules beat by beat at two lanes.")
    return case


# Data symbols of the frames of the unused-tone cases
UNUSED_FILLER_SYMBOLS = (1, 1, 2, 2)
UNUSED_FILLER_DENSE_SYMBOLS = (1, 1, 2, 2, 3, 3, 4, 4)


def filler_word(tone_map):
    """The lowest CB word without a data tone."""
    return next(word for word in range(model.TONES // 4)
                if not any(tone_map.kind(tone) == model.TYPE_DATA for tone in range(4 * word, 4 * word + 4)))


def filler_case(name, tone_map, summary, seed, frames):
    if filler_word(tone_map) != 1023 or tone_map.kind(3) != model.TYPE_DATA:
        raise ValueError(f"{name} map: filler word {filler_word(tone_map)}")
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"{name} map: {faults}")
    base = CTRL_ENABLE | CTRL_SYM_REC
    case = new_case(name, summary, tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG], base,
                    trace=(4095 << 16) | 0)
    # The testbench writes CTRL before each frame, with the trace off in even frames and on in odd ones
    case.frame_ctrl = [base | (CTRL_TRACE if number % 2 else 0) for number in range(len(frames))]
    for number, data_symbols in enumerate(frames):
        spec = FrameSpec(port=0, data_symbols=data_symbols, seed=seed + number, snr_db=36.0,
                         label="trace on" if number % 2 else "trace off")
        add_frame(case, spec, tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes. Word 0 holds a data tone and "
                      "word 1023 (tones 4092 to 4095) is the lowest word without one, so it is the word that lead "
                      "order reads first, and the symbol's last word that the input writes.")
    case.notes.append("The testbench offers each frame once the record of the frame before it has been taken, and "
                      "writes CTRL before each frame, with the trace off in even frames and on in odd ones. Symbol "
                      "records stay on.")
    return case


def case_unused_filler():
    tone_map = unused_filler_map(1301)
    unused = sum(1 for tone in range(model.TONES) if not tone_map.occupied(tone))
    return filler_case("unused_filler", tone_map,
                       "Four frames of 1, 1, 2 and 2 data symbols on a map with BPSK data tones on every "
                       "odd tone from tone 3, in RUs of twelve data tones, each closed by its last pilot on the "
                       "even tone after its twelfth data tone. RUs 0 to 169 follow in turn, and RU 170 takes the "
                       "four data tones left (4083 to 4089) and closes at tone 4091. Tones 0 to 2, the other even "
                       "tones and tones 4090 and 4092 to 4095 are unused, so every data symbol adds the power of "
                       f"{unused:,} unused tones to the frame record's unused-tone sum.", 1301,
                       UNUSED_FILLER_SYMBOLS)


def case_unused_filler_dense():
    case = filler_case("unused_filler_dense", unused_filler_dense_map(2401),
                       "Eight frames of 1, 1, 2, 2, 3, 3, 4 and 4 data symbols on a map with data tones in every "
                       "word but the last: the map of case latency_full (one 4096-QAM RU, pilots 64 tones apart "
                       "from tone 32) with its last pilot moved to tone 4091 and tones 4092 to 4095 unused. The "
                       "testbench plays it with two lanes only.", 1401, UNUSED_FILLER_DENSE_SYMBOLS)
    case.notes.append("It follows case latency_full in its run and loads only the tone-map pairs that differ.")
    return case


def phasor_stall_case(name, run_start, seed):
    tone_map = phasor_stall_map(seed, run_start)
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"{name} map: {faults}")
    first = run_start - 300
    last = run_start + 39
    case = new_case(name,
                    f"One frame of four data symbols, each with its own common phase. RU 1 has its pilot at tone 10, "
                    f"its last pilot at tone 20 and one run of 40 data tones at {run_start} to {last}, far after "
                    f"its last pilot. RU 2 has data tones from {first} to {run_start - 2}, a pilot at tone "
                    f"{run_start - 200} and its last pilot at tone {run_start - 1}. The testbench holds res_ready "
                    "low for 30,000 cycles from the first accepted beat of the first data symbol, while the "
                    "source offers a beat in every cycle that tone_ready allows. The input then runs as far "
                    "ahead of the lanes as the circular buffer allows, and RU 1's tones must still take RU 1's "
                    f"phasor of their own symbol. Trace on tones {first} to {last}, symbol records on.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(last << 16) | first)
    add_frame(case, FrameSpec(port=0, data_symbols=4, seed=seed, snr_db=40.0, phase_spread=0.6), tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes. Four data symbols give two of "
                      "each polarity parity.")
    return case


def case_phasor_stall():
    return phasor_stall_case("phasor_stall", 4000, 1501)


def case_phasor_stall_mid():
    return phasor_stall_case("phasor_stall_mid", 3300, 1502)


def pilot_burst_case(name, extra_pilots, summary, frames):
    tone_map = pilot_burst_map(2401, extra_pilots)
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"{name} map: {faults}")
    port_cfg = [cfg(*settings[:3], sig=0) for settings in frames] + [RESET_CFG] * (4 - len(frames))
    case = new_case(name, summary, tone_map, port_cfg[:4], CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE,
                    trace=(4093 << 16) | 4086)
    for port, (lltf, legacy, ltf, data_symbols, seed) in enumerate(frames):
        add_frame(case, FrameSpec(port=port % 4, data_symbols=data_symbols, seed=seed, snr_db=40.0), tone_map)
    case.notes.append("The map keeps the tone-map rules beat by beat at two lanes, with a pilot burst that just "
                      "fills the tracker's queue of four. The testbench plays it with two lanes only, where a "
                      "beat can arrive in every cycle.")
    return case


def case_pilot_burst():
    case = pilot_burst_case(
        "pilot_burst", range(6),
        "Three frames on the map of case latency_full (one 4096-QAM RU over every tone, pilots 64 tones apart "
        "from tone 32 to 4000, last pilot at tone 4095) with tones 0 to 5 also pilots of RU 0. With two lanes "
        "and a beat in every cycle, the last beat of a data symbol carries the last pilot and ends the symbol, "
        "and beats 0, 1 and 2 of the next symbol follow with two pilots each. Every phasor must still be formed "
        "from all of its symbol's pilots. Trace on tones 4086 to 4093, symbol records on.",
        ((1, 2, 1, 2, 2501), (2, 3, 2, 3, 2502), (1, 4, 1, 4, 2503)))
    case.notes.append("It follows case latency_full in its run and loads only the tone-map pairs that differ.")
    return case


def case_pilot_burst_end():
    case = pilot_burst_case(
        "pilot_burst_end", range(4090, 4095),
        "Four frames on the map of case latency_full with tones 4090 to 4094 also pilots of RU 0, so that the "
        "last three beats of every symbol carry six pilots and the last of them ends the symbol. At most one RU "
        "is ever open, so no frame may report an RU table overflow. Trace on tones 4086 to 4093, symbol records "
        "on.",
        ((1, 2, 1, 1, 2601), (2, 3, 2, 2, 2602), (1, 4, 1, 3, 2603), (2, 2, 2, 1, 2604)))
    case.notes.append("It follows case ru_overflow_random in its run, with only a core reset between them, so that "
                      "the data symbol just before it reported an RU table overflow. Its first data symbol is the "
                      "third sliced symbol after the reset, as ru_overflow_random's data symbol was.")
    return case



def phasor_queue_case(name, tone_map, summary, data_symbols, seed, trace):
    faults = map_rule_faults(tone_map)
    if faults:
        raise ValueError(f"{name} map: {faults}")
    case = new_case(name, summary, tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG],
                    CTRL_ENABLE | CTRL_SYM_REC | CTRL_TRACE, trace=(trace[1] << 16) | trace[0])
    add_frame(case, FrameSpec(port=0, data_symbols=data_symbols, seed=seed, snr_db=40.0, phase_spread=0.6),
              tone_map)
    case.notes.append("The map keeps the tone-map rules at two lanes, so at one lane too. Last pilots are checked "
                      "as a queue of four that drains one every 8 tones, the pace of two lanes.")
    return case


def case_phasor_queue_stall():
    return phasor_queue_case(
        "phasor_queue_stall", phasor_queue_map(2701, (0, 40, 41, 42, 43)),
        "One frame of five data symbols, each with its own common phase, on a map with every tone unused except "
        "these. RUs 10 to 14 each have one pilot, their last, at tones 0, 40, 41, 42 and 43, and one run of 40 data "
        "tones, RU 10 at tones 100 to 139, RU 11 at 140 to 179 and so on up to RU 14 at 260 to 299. RU 1 has a "
        "pilot at tone 500, its last pilot at tone 2990 and data tones 3000 to 4095. The testbench holds res_ready "
        "low for 30,000 cycles from the first accepted beat of the first data symbol, while the source offers a "
        "beat whenever tone_ready allows. The trace fills the result path, so the lanes stop near tone 3600 of data "
        "symbol s while the input runs on into symbol s + 2, where all five RUs close within its first 44 tones "
        "while the lanes still hold symbol s. Every record must match the model with either lane count. Trace on "
        "tones 3600 to 4095, symbol records on.",
        5, 2701, (3600, 4095))


def case_phasor_queue_full_rate():
    return phasor_queue_case(
        "phasor_queue_full_rate", phasor_queue_map(2701, (0, 1, 2)),
        "The frame of case phasor_queue_stall on its map with RUs 13 and 14 left out and the only pilots of RUs 10, "
        "11 and 12 at tones 0, 1 and 2, with the DMA always ready. With two lanes the testbench requires tone_ready "
        "to stay high from the frame's first beat offered to its last beat accepted, because none of the "
        "interface's causes of a low tone_ready applies. With one lane tone_ready may be low only in the cycle after "
        "an accepted beat. Every record must match the model with either lane count. Trace on tones 3600 to 3603, "
        "symbol records on.",
        5, 2702, (3600, 3603))


def case_phasor_queue_bursts():
    closes = ", ".join(str(base) for base in PHASOR_BURST_BASES)
    return phasor_queue_case(
        "phasor_queue_bursts", phasor_burst_map(2703),
        "One frame of six data symbols, each with its own common phase, on a map of 28 one-pilot RUs (10 to 37) and "
        f"no other occupied tone. At each base b = {closes}, seven RUs close: one at b, four on tones b + 8 to "
        "b + 11, which fill the tracker's queue of four, and two at b + 19 and b + 27, one every 8 tones, which keep "
        "it full. Their runs of 17 data tones fill tones 3620 to 4095 in the reverse order of their closes, so RU "
        "10, closed first, is read last. The testbench drives res_ready at random and holds it low for 30,000 cycles from the first "
        "accepted beat of the first data symbol, while the source offers a beat whenever tone_ready allows. The "
        "trace keeps the lanes behind the input, so the RUs of symbol s + 2 close while the lanes still have to "
        "read the runs of symbol s. Every trace beat and record must match the model with either lane count. Trace "
        "on tones 3584 to 4095, symbol records on.",
        6, 2703, (3584, 4095))


def run_singles_case(name, singles, lanes):
    gap = 8 * lanes
    tone_map = run_singles_map(11101 + singles, singles, gap)
    faults = map_rule_faults(tone_map, lanes)
    if faults:
        raise ValueError(f"{name} map: {faults}")
    pilots = ", ".join(f"b - {16 + 8 * number}" for number in range(singles))
    tones = ", ".join(["b"] + [f"b + {gap * number}" for number in range(1, singles)])
    case = new_case(name,
                    "Three back-to-back frames of one L-LTF, L-SIG, RL-SIG, one EHT-LTF and six data symbols, trace "
                    "and symbol records off. RU 1 covers tones 16 to 4047 with a pilot at tone 14 and its last pilot "
                    f"at tone 4060. For each b = 128, 640, ..., 3712, {singles} one-pilot RUs have last pilots at "
                    f"{pilots} and single data tones at {tones}, inside RU 1, so that near b two runs start every "
                    f"{gap} tones, every eight cycles with {('one lane', 'two lanes')[lanes - 1]}. The run sums then "
                    "queue behind each other but stay within the one being added and four waiting. The testbench "
                    f"plays this case with LANES = {lanes} only, offers a beat whenever tone_ready allows with the "
                    f"DMA ready and requires {4096 // lanes:,} cycles per symbol from the first accepted beat to the "
                    "last.",
                    tone_map, [cfg(1, 2, 1, sig=0), RESET_CFG, RESET_CFG, RESET_CFG], CTRL_ENABLE)
    for number in range(3):
        add_frame(case, FrameSpec(port=0, data_symbols=6, seed=11101 + 10 * singles + number, snr_db=36.0),
                  tone_map)
    case.notes.append(f"The map keeps the tone-map rules at {('one lane', 'two lanes')[lanes - 1]}, with runs checked "
                      f"as a queue of one being added and four waiting that drains one every {gap} tones.")
    return case


def case_run_singles_3_one_lane():
    return run_singles_case("run_singles_3_one_lane", 3, 1)


def case_run_singles_3_two_lanes():
    return run_singles_case("run_singles_3_two_lanes", 3, 2)


def case_run_singles_4_one_lane():
    return run_singles_case("run_singles_4_one_lane", 4, 1)


def case_run_singles_4_two_lanes():
    return run_singles_case("run_singles_4_two_lanes", 4, 2)


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "latency_edges": case_latency_edges,
    "ofdma": case_ofdma,
    "ltf": case_ltf,
    "ltf2x": case_ltf2x,
    "legacy": case_legacy,
    "unused": case_unused,
    "markers": case_markers,
    "interlock": case_interlock,
    "full_rate": case_full_rate,
    "run_ends": case_run_ends,
    "latency_gap": case_latency_gap,
    "latency_mid": case_latency_mid,
    "latency_full": case_latency_full,
    "legacy_phase": case_legacy_phase,
    "legacy_digits": case_legacy_digits,
    "ltf_limits": case_ltf_limits,
    "flatness_stall": case_flatness_stall,
    "resets_frame": case_resets_frame,
    "resets_abort": case_resets_abort,
    "ru_overflow": case_ru_overflow,
    "ru_overflow_random": case_ru_overflow_random,
    "unused_filler": case_unused_filler,
    "unused_filler_dense": case_unused_filler_dense,
    "phasor_stall": case_phasor_stall,
    "phasor_stall_mid": case_phasor_stall_mid,
    "pilot_burst": case_pilot_burst,
    "pilot_burst_end": case_pilot_burst_end,
    "phasor_queue_stall": case_phasor_queue_stall,
    "phasor_queue_full_rate": case_phasor_queue_full_rate,
    "phasor_queue_bursts": case_phasor_queue_bursts,
    "run_singles_3_one_lane": case_run_singles_3_one_lane,
    "run_singles_3_two_lanes": case_run_singles_3_two_lanes,
    "run_singles_4_one_lane": case_run_singles_4_one_lane,
    "run_singles_4_two_lanes": case_run_singles_4_two_lanes,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    for name in names:
        case = CASES[name]()
        state = RecordingSlice(case.registers, case.frame_ctrl)
        results = state.run(case.beats)
        write_case(case, results, state)
        print(f"{name}: {len(case.beats)} beats, {len(results)} expected beats")


if __name__ == "__main__":
    main()
