#!/usr/bin/env python3
"""Self-check of the reference model against what the signal must look like."""

import cmath
import math
import os
import sys

# No bytecode cache beside the committed sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import evm_model as model  # noqa: E402
import gen_cases as gen  # noqa: E402

# A noiseless tone lands within this many Q8 steps of its point (1/16 of a grid unit)
NOISELESS_ERROR = 16
PHASE_TOLERANCE = 2e-3
EVM_TOLERANCE_DB = 1.0


def run_frame(spec, config, tone_map, ctrl=gen.CTRL_ENABLE | gen.CTRL_SYM_REC):
    registers = model.Registers(ctrl=ctrl, trace=0, port_cfg=[config.encode()] * 4,
                                tone_map=list(tone_map.entries))
    beats, sent = gen.build_frame(spec, config, tone_map)
    results, state = model.run_model(beats, registers, keep_detail=True)
    return results, state, sent


def split_records(results):
    """Cuts the result stream into records; raises on a malformed one."""
    records = []
    position = 0
    while position < len(results):
        kind = results[position][1] >> 60
        length = {1: model.FRAME_RECORD_BEATS, 2: 2, 3: 1}.get(kind)
        if length is None:
            raise ValueError(f"beat {position}: record type {kind}")
        beats = results[position:position + length]
        lasts = [last for last, _ in beats]
        if len(beats) != length or lasts != [0] * (length - 1) + [1]:
            raise ValueError(f"beat {position}: res_last pattern of a type {kind} record is wrong")
        records.append((kind, [word for _, word in beats]))
        position += length
    return records


def frame_records(results):
    return [words for kind, words in split_records(results) if kind == 1]


def symbols_of(state, field_kind):
    return [item for item in state.detail if isinstance(item, model.SymbolTally) and item.field == field_kind]


def angle_error(measured, expected):
    return abs(cmath.phase(cmath.exp(1j * (measured - expected))))


# Checks; each returns a list of failures

def check_decisions(state, sent, limit, skip=()):
    failures = []
    worst = 0
    for field_kind, points in ((model.LEGACY, sent["legacy"]), (model.DATA, sent["data"])):
        for symbol in symbols_of(state, field_kind):
            for tone, outcome in symbol.tones.items():
                if tone in skip:
                    continue
                if outcome is None:
                    failures.append(f"symbol {symbol.number} tone {tone}: skipped")
                    continue
                error_i, error_q, point_i, point_q, _, _ = outcome
                if (point_i, point_q) != points[symbol.index][tone]:
                    failures.append(f"symbol {symbol.number} tone {tone}: decided {(point_i, point_q)}, "
                                    f"sent {points[symbol.index][tone]}")
                worst = max(worst, abs(error_i), abs(error_q))
    if worst > limit:
        failures.append(f"largest error component {worst} Q8 steps, limit {limit}")
    return failures[:10] + ([f"... {len(failures) - 10} more"] if len(failures) > 10 else []), worst


def check_phasors(state, sent, rus):
    failures = []
    worst = 0.0
    for symbol in symbols_of(state, model.DATA):
        for ru in rus:
            value = symbol.phasors[ru]
            error = angle_error(math.atan2(value[1], value[0]), sent["ru_phases"][symbol.index][ru])
            worst = max(worst, error)
            if error > PHASE_TOLERANCE or abs(math.hypot(*value) - 16384) > 16:
                failures.append(f"data symbol {symbol.index} RU {ru}: phasor {value}, "
                                f"phase {sent['ru_phases'][symbol.index][ru]:.4f}")
    for symbol in symbols_of(state, model.LEGACY):
        value = symbol.phasors[model.LEGACY_RU]
        error = angle_error(math.atan2(value[1], value[0]), sent["legacy_phases"][symbol.index])
        worst = max(worst, error)
        if error > PHASE_TOLERANCE:
            failures.append(f"legacy symbol {symbol.index}: phasor {value}, "
                            f"phase {sent['legacy_phases'][symbol.index]:.4f}")
    return failures[:10], worst


def frame_evm_db(record, tone_map):
    """EVM of the data field from the per-RU sums, each normalized to its constellation."""
    data_symbols = (record[0] >> 32) & 0xFFFF
    normalized = 0.0
    tones = 0
    for ru, info in tone_map.rus.items():
        count = len(info["tones"]) - len(info["pilots"])
        normalized += record[7 + ru] / model.modulation(info["code"])[2]
        tones += count
    return 10 * math.log10(normalized / (65536.0 * tones * data_symbols))


def check_record_sums(record, tone_map):
    failures = []
    for ru, info in tone_map.rus.items():
        data = [tone for tone in info["tones"] if tone not in info["pilots"]]
        total = sum((record[263 + tone // 2] >> (32 * (tone % 2))) & model.MASK32 for tone in data)
        if total != record[7 + ru]:
            failures.append(f"RU {ru}: per-tone sums add to {total}, RU sum {record[7 + ru]}")
    return failures


def check_snr(snr_db, patched=False):
    tone_map = gen.ltf_map(901)
    config = model.PortConfig(1, 5, 8, False, 1)
    spec = gen.FrameSpec(port=0, data_symbols=4, seed=9101, snr_db=snr_db, per_tone_snr=True, phase_spread=0.6)
    results, _, _ = run_frame(spec, config, tone_map)
    record = frame_records(results)[0]
    measured = frame_evm_db(record, tone_map)
    # Noise on the estimate of N_E = 8 training symbols raises the error power by 1/8
    expected = -snr_db + 10 * math.log10(1 + 1 / config.ltf_symbols)
    failures = [] if patched else check_record_sums(record, tone_map)
    if abs(measured + snr_db) > EVM_TOLERANCE_DB:
        failures.append(f"EVM {measured:.2f} dB at SNR {snr_db} dB (expected about {expected:.2f} dB)")
    return failures, measured, expected


def known_phases(tone_map, symbols, seed):
    rus = sorted(tone_map.rus)
    phases = {}
    for ru in rus:
        phases[ru] = [math.remainder(0.9 * ru + 2.3 * index + 0.1 * seed, 2 * math.pi) for index in range(symbols)]
    return phases


def check_noiseless_and_phase():
    tone_map = gen.ofdma_map(902)
    config = model.PortConfig(1, 7, 2, False, 2)
    legacy = [0.0, 0.0, 1.1, -2.0, 2.9, -0.4, 0.6]
    spec = gen.FrameSpec(port=0, data_symbols=3, seed=9102, snr_db=None,
                         ru_phases=known_phases(tone_map, 3, 1), legacy_phases=legacy)
    results, state, sent = run_frame(spec, config, tone_map)
    decisions, worst_error = check_decisions(state, sent, NOISELESS_ERROR)
    phases, worst_phase = check_phasors(state, sent, sorted(tone_map.rus))
    return decisions, worst_error, phases, worst_phase, results, state, sent, tone_map


def check_flatness(state, sent, tone_map, record):
    amplitude = sent["amplitude"]
    occupied = [tone for tone in range(model.TONES) if tone_map.occupied(tone)]
    expected = sum(abs(amplitude * sent["channel"][tone]) ** 2 for tone in occupied) / len(occupied)
    measured = record[3] / (record[5] & 0xFFFF)
    failures = []
    if (record[5] & 0xFFFF) != len(occupied):
        failures.append(f"occupied tones {record[5] & 0xFFFF}, map has {len(occupied)}")
    if abs(measured / expected - 1) > 0.002:
        failures.append(f"mean P_H {measured:.0f}, channel gives {expected:.0f}")
    powers = [state.ce_i[tone] ** 2 + state.ce_q[tone] ** 2 for tone in occupied]
    if record[3] != sum(powers) or record[4] != (max(powers) << 32) | min(powers):
        failures.append("flatness sum, largest or smallest differs from the final estimate")
    return failures, measured / expected


def check_fill():
    tone_map, lonely = gen.ltf2x_map(903)
    config = model.PortConfig(1, 5, 2, True, 0)
    spec = gen.FrameSpec(port=0, data_symbols=2, seed=9103, snr_db=None)
    results, state, sent = run_frame(spec, config, tone_map)
    failures = []
    worst = {1: 0.0, 2: 0.0}
    copied = set()
    for tone in range(1, model.TONES, 2):
        if not tone_map.occupied(tone):
            continue
        estimate = complex(state.ce_i[tone], state.ce_q[tone])
        if tone in lonely:
            if estimate != 0:
                failures.append(f"tone {tone}: no neighbour of its RU but H = {estimate}")
            continue
        neighbours = sum(1 for other in (tone - 1, tone + 1) if other < model.TONES and tone_map.occupied(other)
                         and tone_map.ru_of(other) == tone_map.ru_of(tone))
        if neighbours == 1:
            copied.add(tone)
        truth = sent["amplitude"] * sent["channel"][tone]
        worst[neighbours] = max(worst[neighbours], abs(estimate - truth) / abs(truth))

    # A copy is off by the channel's change over one tone, at most 2 pi x 24 / 4096 for these echoes
    if worst[2] > 0.002:
        failures.append(f"interpolated estimate off the channel by {worst[2]:.4f} of its magnitude")
    if worst[1] > 0.05:
        failures.append(f"copied estimate off the channel by {worst[1]:.4f} of its magnitude")
    record = frame_records(results)[0]
    skipped = (record[5] >> 16) & 0xFFFF
    if skipped != 2 * len(lonely) or not record[0] >> 48 & model.STATUS_ZERO:
        failures.append(f"{skipped} tones skipped for P_H = 0, expected {2 * len(lonely)} with the zero-channel bit")
    decisions, worst_error = check_decisions(state, sent, NOISELESS_ERROR, skip=set(lonely) | copied)
    return failures + decisions, worst, worst_error, len(copied)


def check_full_scale():
    failures = []
    report = []
    tone_map = gen.ltf_map(904)
    for ltf_symbols, seed in ((2, 9104), (8, 9105)):
        config = model.PortConfig(1, 5, ltf_symbols, False, 0)
        spec = gen.FrameSpec(port=0, data_symbols=1, seed=seed, snr_db=36.0, full_scale=True)
        _, state, sent = run_frame(spec, config, tone_map)
        clipped = 0
        for tone in range(model.TONES):
            if not tone_map.occupied(tone):
                continue
            estimate = complex(state.ce_i[tone], state.ce_q[tone])
            if 32767 in (state.ce_i[tone], state.ce_q[tone]) or -32768 in (state.ce_i[tone], state.ce_q[tone]):
                clipped += 1
            if angle_error(cmath.phase(estimate), cmath.phase(sent["channel"][tone])) > 0.1:
                failures.append(f"N_E {ltf_symbols} tone {tone}: estimate {estimate} wrapped")
                break
        if clipped == 0:
            failures.append(f"N_E {ltf_symbols}: no estimate reached full scale, the case tests nothing")
        report.append(f"N_E {ltf_symbols}: {clipped} tones at full scale")
    return failures, report


def check_constants():
    """The standard's facts as the specification types them; the generator shares the model's copies."""
    failures = []
    spec_polarity = (1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1)
    if model.POLARITY[:16] != spec_polarity or len(model.POLARITY) != 127:
        failures.append("pilot polarity sequence")
    negative = "1 1 -1 -1 1 1 -1 1 -1 1 1 1 1 1 1 -1 -1 1 1 -1 1 -1 1 1 1 1"
    positive = "1 -1 -1 1 1 -1 1 -1 1 -1 -1 -1 -1 -1 1 1 -1 -1 1 -1 1 -1 1 1 1 1"
    typed = [int(value) for value in negative.split()] + [int(value) for value in positive.split()]
    if [model.LLTF_SEQUENCE[offset] for offset in list(range(-26, 0)) + list(range(1, 27))] != typed:
        failures.append("L-LTF sequence")
    if model.EXTRA_SEQUENCE != {-28: -1, -27: -1, 27: -1, 28: 1}:
        failures.append("extra-tone values")
    if model.P_ROW != (1, -1, 1, 1, 1, -1, 1, 1):
        failures.append("P matrix row")
    if model.AVERAGE_WEIGHT != {count: round(65536 / count) for count in (1, 2, 4, 6, 8)}:
        failures.append("averaging weights K_N")
    typed_table = {0: (2, 1024, 1), 1: (2, 1448, 2), 2: (4, 3238, 10), 3: (8, 6636, 42),
                   4: (16, 13351, 170), 5: (32, 26742, 682), 6: (64, 53503, 2730)}
    for code in range(16):
        levels, gain, average = model.modulation(code)
        if (levels, gain, average) != typed_table.get(code, typed_table[0]) or gain != round(1024 * math.sqrt(average)):
            failures.append(f"modulation code {code}")
    if len(model.LEGACY_PILOTS) != 64 or model.LEGACY_PILOTS[-1] != model.LEGACY_LAST_PILOT:
        failures.append("legacy pilot plan")
    return failures


def check_markers():
    case = gen.case_markers()
    results = model.run_model(case.beats, case.registers)
    found = [((words[0] >> 58) & 3, (words[0] >> 48) & 0xFF, (words[0] >> 32) & 0xFFFF, (words[0] >> 16) & 0xFFFF)
             for words in frame_records(results)]
    aborted_marker = model.STATUS_ABORTED | model.STATUS_MARKER
    aborted_config = model.STATUS_ABORTED | model.STATUS_CONFIG
    overflow = model.STATUS_RU_OVERFLOW
    expected = [(0, aborted_marker | overflow, 1, 0), (1, aborted_marker, 0, 1), (0, aborted_marker, 0, 2),
                (1, aborted_marker, 0, 3), (0, aborted_marker, 0, 4), (1, overflow, 2, 5),
                (2, aborted_config, 0, 6), (3, aborted_config, 0, 7), (0, aborted_marker, 0, 8),
                (0, overflow, 2, 9)]
    expected += [(1, aborted_marker, 0, number) for number in range(10, 15)] + [(1, overflow, 1, 15)]
    failures = []
    if found != expected:
        failures.append(f"frame records (port, status, D, number) {found}, expected {expected}")
        return failures
    records = frame_records(results)
    if records[3][3] != 0 or records[3][4] != model.MASK32:
        failures.append("a frame cut in its last EHT-LTF symbol reports flatness")
    if records[2][3] == 0:
        failures.append("a frame cut in its first data symbol reports no flatness")

    # Frames cut early in their first data symbol: own flatness, unlike the frame before
    for number in range(10, 15):
        flatness = records[number][3:5]
        if flatness[0] == 0 or flatness == records[number - 1][3:5]:
            failures.append(f"frame {number} reports flatness {flatness}, against {records[number - 1][3:5]} "
                            "for the frame before it")
    return failures


def check_map_rules():
    """The latency_edges and interlock maps keep the rules, and each broken rule is found on a spoiled copy of the
    first."""
    failures = [f"latency_edges map: {fault}" for fault in gen.map_rule_faults(gen.latency_edges_map(2101))]
    failures += [f"interlock map: {fault}" for fault in gen.map_rule_faults(gen.interlock_map(901))]

    def spoiled(changes):
        tone_map = gen.latency_edges_map(2101)
        for tone, ru, kind in changes:
            tone_map.entries[tone] = (tone_map.entries[tone] & ~0x7FF) | (kind << 8) | ru
        return tone_map

    data, pilot, last = model.TYPE_DATA, model.TYPE_PILOT, model.TYPE_LAST_PILOT
    spoils = [
        ("legacy fields own", [(40, model.LEGACY_RU, data)]),
        ("2 last pilots", [(20, 0, last)]),
        ("after its last pilot", [(20, 0, pilot)]),
        ("last pilots wait", [(tone, 100 + number, last) for number, tone in enumerate(range(40, 45))]),
        ("runs wait", [(tone, 0, data) for tone in (40, 42, 44)]),
        ("pilots wait", [(tone, 1, pilot) for tone in range(40, 50)]),
        ("open together", [(40 + number, 100 + number, pilot) for number in range(5)]
         + [(300 + 10 * number, 100 + number, last) for number in range(5)]),
    ]
    for expected, changes in spoils:
        faults = gen.map_rule_faults(spoiled(changes))
        if not any(expected in fault for fault in faults):
            failures.append(f"a map spoiled for '{expected}' gave {faults}")
    return failures, len(spoils)


def check_unused():
    case = gen.case_unused()
    results = model.run_model(case.beats, case.registers)
    record = frame_records(results)[0]
    level = 10 * math.log10((record[1] / (record[2] >> 32)) / (record[3] / (record[5] & 0xFFFF)))
    return ([] if level < -25 else [f"unused tones read {level:.1f} dB below the occupied tones, need 25"]), level


def recomputed_phasor(tones, state, tone_map, ru, polarity):
    """Phasor of an RU from all of its pilots in one symbol, summed here without the model's sum table."""
    total_i = 0
    total_q = 0
    for tone in range(model.TONES):
        if tone_map.kind(tone) in (model.TYPE_PILOT, model.TYPE_LAST_PILOT) and tone_map.ru_of(tone) == ru:
            product = model.pilot_product(tones[tone], state.channel(tone), polarity * tone_map.sign(tone) < 0)
            total_i += product[0]
            total_q += product[1]
    return model.phasor((total_i, total_q))


def check_ru_phasors():
    """In one-frame cases, every RU left out of the pilot sums has the phasor (16384, 0) in each data symbol, and
    every other RU the phasor of all of its pilots in that symbol."""
    failures = []
    checked = 0
    for name in ("ru_overflow", "ru_overflow_random", "phasor_stall", "pilot_burst_end"):
        case = gen.CASES[name]()
        left_out = set(gen.left_out_rus(case.tone_map))
        results, state = model.run_model(case.beats[:gen.frame_beats(case, 0)], case.registers, keep_detail=True)
        config = gen.port_config(case.registers.port_cfg[0])
        symbols = gen.unpack_symbols(case.beats)
        first_data = gen.symbol_offset(config, model.DATA, 0) // model.BEATS_PER_SYMBOL
        for symbol in symbols_of(state, model.DATA):
            polarity = model.POLARITY[(config.legacy_symbols + symbol.index) % 127]
            for ru in case.tone_map.rus:
                checked += 1
                if ru in left_out:
                    expected = model.UNIT_PHASOR
                else:
                    expected = recomputed_phasor(symbols[first_data + symbol.index], state, case.tone_map, ru,
                                                 polarity)
                if symbol.phasors[ru] != expected:
                    failures.append(f"{name} data symbol {symbol.index} RU {ru}: phasor {symbol.phasors[ru]}, "
                                    f"expected {expected}")
        overflow = bool(frame_records(results)[0][0] >> 48 & model.STATUS_RU_OVERFLOW)
        if overflow != bool(left_out):
            failures.append(f"{name}: RU overflow status {overflow} with RUs {sorted(left_out)} left out")
    return failures[:10], checked


def check_unused_sum():
    """The unused-tone power and count of every frame of case unused_filler, summed here from the input."""
    case = gen.case_unused_filler()
    results = model.run_model(case.beats, case.registers)
    records = frame_records(results)
    symbols = gen.unpack_symbols(case.beats)
    unused = [tone for tone in range(model.TONES) if not case.tone_map.occupied(tone)]
    failures = []
    position = 0
    for number, data_symbols in enumerate(gen.UNUSED_FILLER_SYMBOLS):
        count = 4 + data_symbols
        power = sum(value[0] ** 2 + value[1] ** 2 for symbol in symbols[position + 4:position + count]
                    for value in (symbol[tone] for tone in unused))
        position += count
        if records[number][1] != power or records[number][2] >> 32 != len(unused) * data_symbols:
            failures.append(f"frame {number}: unused power {records[number][1]} and count "
                            f"{records[number][2] >> 32}, input gives {power} and {len(unused) * data_symbols}")
    return failures, len(records)


def main():
    failures = 0

    def verdict(name, problems, detail):
        nonlocal failures
        status = "pass" if not problems else "FAIL"
        print(f"{status:4}  {name}: {detail}")
        for problem in problems:
            print(f"        {problem}")
        failures += bool(problems)

    decisions, worst_error, phases, worst_phase, results, state, sent, tone_map = check_noiseless_and_phase()
    verdict("noiseless frame", decisions,
            f"every legacy and data decision right, largest error component {worst_error} Q8 steps "
            f"(limit {NOISELESS_ERROR})")
    verdict("known phase per RU", phases,
            f"largest phasor angle error {worst_phase * 1e3:.3f} mrad over {len(tone_map.rus)} RUs "
            f"(limit {PHASE_TOLERANCE * 1e3:.1f})")

    try:
        structure = []
        records = frame_records(results)
        if len(records) != 1:
            structure.append(f"{len(records)} frame records")
    except ValueError as problem:
        structure = [str(problem)]
        records = []
    verdict("record framing", structure, "frame record of 2,311 beats and symbol records of 2, res_last on the last")

    if records:
        flat, ratio = check_flatness(state, sent, tone_map, records[0])
        verdict("flatness", flat, f"mean P_H over occupied tones is {ratio:.5f} of the channel's")

    for snr_db in (24.0, 30.0, 36.0):
        problems, measured, expected = check_snr(snr_db)
        verdict(f"EVM at SNR {snr_db:g} dB", problems,
                f"{measured:.2f} dB from the frame record (noise on the estimate predicts {expected:.2f})")

    fill, worst_fill, worst_fill_error, copies = check_fill()
    verdict("2x fill", fill, f"interpolated odd tones within {worst_fill[2] * 100:.3f}% of the channel and "
                             f"{copies} copied edge tones within {worst_fill[1] * 100:.2f}%, lonely tones 0 and "
                             f"skipped, largest error component off the edges {worst_fill_error}")

    full, report = check_full_scale()
    verdict("full-scale training", full, "; ".join(report) + ", no estimate wrapped")

    verdict("standard's constants", check_constants(), "as the specification types them")
    verdict("marker handling", check_markers(), "statuses, D and frame numbers of the markers case")

    rules, spoils = check_map_rules()
    verdict("tone-map rules", rules, f"latency_edges and interlock maps legal, all {spoils} spoiled copies refused")

    unused, level = check_unused()
    verdict("unused tones", unused, f"unused-tone level {level:.1f} dB relative to the occupied tones")

    ru_phasors, checked = check_ru_phasors()
    verdict("RU phasors", ru_phasors, f"{checked} phasors of RUs left out or not, against their own symbol's pilots")

    unused_sum, frames = check_unused_sum()
    verdict("unused-tone sum", unused_sum, f"power and count of {frames} frames of case unused_filler from the input")

    # A wrong phasor must make the phase and EVM checks fail
    correct = model.phasor
    wrong_phasors = {
        "conjugated": lambda pilot_sum: (lambda value: (value[0], -value[1]))(correct(pilot_sum)),
        "never derotates": lambda pilot_sum: model.UNIT_PHASOR,
        "3% short": lambda pilot_sum: tuple(int(component * 0.97) for component in correct(pilot_sum)),
    }
    for name, wrong in wrong_phasors.items():
        model.phasor = wrong
        try:
            decisions, _, phases, _, _, _, _, _ = check_noiseless_and_phase()
            snr_problems, measured, _ = check_snr(30.0, patched=True)
        finally:
            model.phasor = correct
        caught = [label for label, problems in (("noiseless", decisions), ("phase", phases), ("EVM", snr_problems))
                  if problems]
        verdict(f"patched phasor, {name}", [] if caught else ["the checks did not see it"],
                f"caught by {', '.join(caught) if caught else 'nothing'} (EVM at 30 dB read {measured:.2f} dB)")

    print("MODEL CHECK PASS" if not failures else f"MODEL CHECK FAIL ({failures} checks)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
