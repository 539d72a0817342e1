#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import launeddas_wbd_model as model

DEFAULT_MODES = 3

SLICES = model.SLICES
SLOTS = model.SLOTS
TURN_CYCLES = model.TURN_CYCLES

# The beam and the basis tables always carry four modes. Only the configuration follows MODES.
BEAM_MODES = model.MAX_MODES

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

# The four-mode derivative launeddas_wbd_m4 reads its own cases, made from the same inputs, below the base's
LEVELS = ((DEFAULT_MODES, CASES), (4, os.path.join(CASES, "m4")))
MAX_CYCLES = 12400
TAIL_SLOTS = 4


# BASIS SHAPES

# Rotations are built from rational tangents and everything uses float +, -, * and / only,
# with no libm call, so that the files come out the same on every platform.
def rotation(tangent):
    scale = 1 + tangent * tangent
    return (1 - tangent * tangent) / scale, 2 * tangent / scale


def rotate(value, turn):
    return value[0] * turn[0] - value[1] * turn[1], value[0] * turn[1] + value[1] * turn[0]


def position(slice_index):
    return (2 * slice_index - (SLICES - 1)) / SLICES


def mode_shape(mode, x):
    legendre = (1.0, x, (3 * x * x - 1) / 2, (5 * x * x * x - 3 * x) / 2)[mode]
    return (1 - x * x) * legendre


def chromatic_phase(basis_set, x):
    return rotation((basis_set - 7) / 8 * x)


def quantize(value, bits=12):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, round(value)))


def table_word(parts):
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xfff) << (12 * index)
    return word


def table_entries(basis_set):
    entries = []
    for slice_index in range(SLICES):
        x = position(slice_index)
        cos, sin = chromatic_phase(basis_set, x)
        projection = []
        resynthesis = []
        for mode in range(BEAM_MODES):
            shape = 2000 * mode_shape(mode, x)
            projection += [quantize(shape * cos), quantize(-shape * sin)]
            resynthesis += [quantize(shape * cos), quantize(shape * sin)]
        for macro, parts in enumerate((projection[:4], projection[4:], resynthesis[:4], resynthesis[4:])):
            entries.append((macro, basis_set, slice_index, table_word(parts)))
    return entries


# BUNCHES

def random_amplitudes(rng, scale):
    limits = (1.0, 0.5, 0.25, 0.12)
    amplitudes = []
    for mode in range(BEAM_MODES):
        magnitude = scale * limits[mode] * rng.uniform(0.3, 1.0)
        cos, sin = rotation(rng.uniform(-2.0, 2.0))
        amplitudes.append((magnitude * cos, magnitude * sin))
    return amplitudes


def advance(amplitudes, tangent, growth):
    turn = rotation(tangent)
    turn = (turn[0] * growth, turn[1] * growth)
    return [rotate(value, turn) for value in amplitudes]


def bunch_slices(rng, basis_set, amplitudes, noise=6):
    slices = []
    for slice_index in range(SLICES):
        x = position(slice_index)
        phase = chromatic_phase(basis_set, x)
        value = 0.0
        for mode, amplitude in enumerate(amplitudes):
            value += rotate(amplitude, phase)[0] * mode_shape(mode, x)
        value += rng.randint(-noise, noise) + rng.randint(-noise, noise)
        slices.append(quantize(value))
    return slices


# SLOTS AND TURNS

def filled_slot(slices):
    return [(int(index == 0), 1, slices[index]) for index in range(SLICES)]


def empty_slot(data=None):
    data = data or [0] * SLICES
    return [(0, 0, data[index]) for index in range(SLICES)]


def shaped_slot(slices, starts, valid):
    return [(int(index in starts), int(index in valid), slices[index]) for index in range(SLICES)]


def turn_cycles(basis_set, slots, marker=True):
    cycles = []
    for slot_index, slot in enumerate(slots):
        for slice_index, (bunch_start, valid, data) in enumerate(slot):
            turn_start = int(marker and slot_index == 0 and slice_index == 0)
            cycles.append(model.SliceCycle(turn_start, bunch_start, valid, basis_set, data))
    return cycles


def tail_cycles(basis_set):
    return turn_cycles(basis_set, [empty_slot()] * TAIL_SLOTS)


# CONFIGURATIONS

def tap(magnitude, tangent):
    cos, sin = rotation(tangent)
    return quantize(2048 * magnitude * cos), quantize(2048 * magnitude * sin)


def random_config(rng, proj_shift, resyn_shift, offsets, history_magnitude=0.3):
    config = model.Config(proj_shift=proj_shift, resyn_shift=resyn_shift)
    for mode in range(model.MAX_MODES):
        taps = [tap(rng.uniform(0.5, 0.8), rng.uniform(-0.5, 0.5))]
        for _ in range(3):
            taps.append(tap(rng.uniform(0.5, 1.0) * history_magnitude, rng.uniform(-2.0, 2.0)))
        config.taps[mode] = taps
        config.gains[mode] = rng.choice((-1, 1)) * rng.randint(200, 500)
        config.offsets[mode] = list(offsets[mode])
    return config


# CASES

def workload():
    rng = random.Random(1001)
    sets = (2, 9)
    turns = 8
    offsets = ((1, 4, 7), (2, 5, 6), (1, 2, 3), (3, 5, 7))
    configs = [(0, random_config(rng, 10, 13, offsets))]
    amplitudes = [random_amplitudes(rng, 1000) for _ in range(SLOTS)]
    stream = []
    for turn in range(turns):
        basis_set = sets[turn % 2]
        slots = [filled_slot(bunch_slices(rng, basis_set, amplitudes[slot])) for slot in range(SLOTS)]
        stream += turn_cycles(basis_set, slots)
        amplitudes = [advance(value, 1.3, 1.01) for value in amplitudes]
    stream += tail_cycles(sets[turns % 2])
    entries = table_entries(sets[0]) + table_entries(sets[1])
    return entries, configs, stream


def boundary():
    rng = random.Random(1002)
    sets = (5, 11, 0, 15, 7, 3, 12, 8)
    filled = (0, 1, 17, 40, 61, 62, 63)
    configs = [
        (0, random_config(rng, 10, 14, ((1, 2, 3), (1, 5, 0), (2, 4, 6), (1, 7, 3)))),
        (2, random_config(rng, 9, 13, ((1, 3, 5), (2, 0, 1), (1, 1, 6), (4, 2, 7)))),
        (4, random_config(rng, 11, 15, ((2, 1, 7), (1, 6, 3), (3, 2, 1), (5, 1, 2)))),
        (6, random_config(rng, 10, 13, ((1, 4, 7), (3, 1, 5), (7, 6, 1), (2, 3, 1)))),
    ]
    amplitudes = {slot: random_amplitudes(rng, 700) for slot in filled}
    stream = []
    for basis_set in sets:
        slots = []
        for slot in range(SLOTS):
            if slot in filled:
                slots.append(filled_slot(bunch_slices(rng, basis_set, amplitudes[slot])))
            else:
                slots.append(empty_slot())
        stream += turn_cycles(basis_set, slots)
        amplitudes = {slot: advance(value, 0.7, 1.02) for slot, value in amplitudes.items()}
    stream += tail_cycles(sets[-1])
    entries = []
    for basis_set in sets:
        entries += table_entries(basis_set)
    return entries, configs, stream


def credit():
    rng = random.Random(1003)
    sets = (1, 14)
    turns = 11
    configs = [
        (0, random_config(rng, 10, 14, ((1, 0, 7), (2, 3, 4), (5, 6, 0), (0, 0, 0)), 0.6)),
        (6, random_config(rng, 10, 14, ((0, 0, 0), (6, 0, 5), (7, 7, 1), (2, 3, 0)), 0.6)),
    ]
    amplitudes = [random_amplitudes(rng, 700) for _ in range(SLOTS)]
    stream = []
    for turn in range(turns):
        basis_set = sets[turn % 2]
        slots = []
        for slot in range(SLOTS):
            if rng.random() < 0.75:
                slots.append(filled_slot(bunch_slices(rng, basis_set, amplitudes[slot])))
            else:
                slots.append(empty_slot())
        stream += turn_cycles(basis_set, slots)
        amplitudes = [advance(value, 1.9, 1.0) for value in amplitudes]
    stream += tail_cycles(sets[turns % 2])
    entries = table_entries(sets[0]) + table_entries(sets[1])
    return entries, configs, stream


BROKEN_SLOTS = (
    ({3}, set(range(16))),                # bunch start off slice 0
    (set(), set(range(16))),              # bunch start missing
    ({0}, set(range(10))),                # valid falls inside the slot
    ({6}, set(range(6, 16))),             # valid rises inside the slot
    ({0, 8}, set(range(16))),             # bunch start twice
    ({0}, set()),                         # bunch start without valid
)


def framing():
    rng = random.Random(1004)
    sets = (6, 6, 13, 13, 6, 13)
    sizes = (60, 700, 1400, 2600)

    def noise():
        return [rng.randint(-2048, 2047) for _ in range(SLICES)]

    def bunch(basis_set, scale=None):
        return bunch_slices(rng, basis_set, random_amplitudes(rng, scale or rng.choice(sizes)))

    # saturating settings, resynthesis in turns 0 and 1, filter and gain in 2 and 3, projection in 4 and 5
    configs = [
        (0, random_config(rng, 10, 11, ((1, 2, 3), (1, 0, 2), (2, 1, 0), (1, 1, 1)))),
        (2, random_config(rng, 9, 15, ((1, 2, 3), (1, 2, 3), (2, 1, 0), (1, 2, 0)))),
        (4, random_config(rng, 8, 15, ((1, 2, 4), (1, 0, 2), (3, 1, 0), (2, 1, 1)))),
    ]
    configs[1][1].taps[1] = [(2047, 0)] * 4
    configs[1][1].gains[1] = 128
    configs[1][1].gains[2] = 2047
    configs[2][1].taps[0][0] = (-2048, -2048)
    steady = [(300.0, 0.0), (4000.0, 0.0), (100.0, 0.0), (50.0, 0.0)]

    # pre-roll with a bunch ahead of the first marker
    start = 300
    stream = []
    for cycle in range(start):
        in_bunch = 100 <= cycle < 100 + SLICES
        stream.append(model.SliceCycle(0, int(cycle == 100), int(in_bunch), 6, rng.randint(-2048, 2047)))

    for turn, basis_set in enumerate(sets):
        slots = []
        for slot in range(SLOTS):
            if slot % 8 == 7:
                slots.append(empty_slot(noise()))
            elif slot == 52 and turn == 5:
                # This bunch projects to -32768 - 32768j in mode 0 of set 13, and with tap
                # -2048 - 2048j it makes an imaginary product of exactly 2^27, which a 28-bit part can't hold.
                slots.append(filled_slot([-2048] * 8 + [0] * 8))
            elif 48 <= slot < 52:
                sign = 1 if slot < 50 else -1
                amplitudes = [(sign * real, sign * imag) for real, imag in steady]
                slots.append(filled_slot(bunch_slices(rng, basis_set, amplitudes)))
            else:
                slots.append(filled_slot(bunch(basis_set)))
        if turn in (1, 2):
            for index, (starts, valid) in enumerate(BROKEN_SLOTS):
                slots[10 + index] = shaped_slot(bunch(basis_set, 700), starts, valid)
        if turn == 2:
            straddle = bunch(basis_set, 700)
            slots[40] = shaped_slot([0] * 8 + straddle[:8], {8}, set(range(8, 16)))
            slots[41] = shaped_slot(straddle[8:] + [0] * 8, set(), set(range(8)))
        if turn == 4:
            slots[63] = shaped_slot(bunch(basis_set, 700), {0}, set(range(12)))
        if turn == 5:
            slots[0] = shaped_slot(bunch(basis_set, 700), {3}, set(range(16)))
        stream += turn_cycles(basis_set, slots, marker=turn != 3)
    stream += tail_cycles(6)

    # slice_set is read only with an accepted marker
    accepted = {start + TURN_CYCLES * turn for turn in range(len(sets) + 1) if turn != 3}
    for cycle in range(start, len(stream)):
        if cycle not in accepted:
            stream[cycle] = stream[cycle]._replace(basis_set=rng.choice((6, 13)))

    # turn markers at wrong counts and a turn start without one
    for cycle, basis_set in ((start + TURN_CYCLES + 517, 13), (start + 5 * TURN_CYCLES - 1, 6)):
        stream[cycle] = stream[cycle]._replace(turn_start=1, basis_set=basis_set)
    stream[start + 3 * TURN_CYCLES] = stream[start + 3 * TURN_CYCLES]._replace(basis_set=6)

    entries = table_entries(6) + table_entries(13)
    return entries, configs, stream


CASE_BUILDERS = {
    "workload": workload,
    "boundary": boundary,
    "credit": credit,
    "framing": framing,
}


# FILES

def check_inputs(name, entries, configs, stream, modes):
    turns = [turn for turn, _ in configs]
    if turns[0] != 0 or any(later - earlier < 2 for earlier, later in zip(turns, turns[1:])):
        raise ValueError(f"{name}: configurations must start at turn 0 and be two turns apart")
    if len(stream) > MAX_CYCLES:
        raise ValueError(f"{name}: {len(stream)} stream cycles is too long")
    if any(config != config.for_modes(modes) for _, config in configs):
        raise ValueError(f"{name}: a configuration sets fields of modes at or above MODES {modes}")
    loaded = {(macro, basis_set) for macro, basis_set, _, _ in entries}
    for cycle in stream:
        if cycle.turn_start and any((macro, cycle.basis_set) not in loaded for macro in range(4)):
            raise ValueError(f"{name}: set {cycle.basis_set} is not loaded")


def write_case(directory, entries, configs, stream, modes):
    os.makedirs(directory, exist_ok=True)
    info = [len(entries), len(configs), len(stream), modes]
    model.write_hex(os.path.join(directory, "info.hex"), info, model.INFO_DIGITS)
    model.write_hex(os.path.join(directory, "tables.hex"),
                    [model.pack_table(*entry) for entry in entries], model.TABLE_DIGITS)
    model.write_hex(os.path.join(directory, "configs.hex"),
                    [model.pack_config(turn, config) for turn, config in configs], model.CONFIG_DIGITS)
    model.write_hex(os.path.join(directory, "stream.hex"),
                    [model.pack_slice(cycle) for cycle in stream], model.STREAM_DIGITS)

    # The model runs on the files as written, so the expected outputs match them bit for bit.
    tables, loaded_configs, loaded_stream, loaded_modes = model.load_case(directory)
    result = model.run(tables, loaded_configs, loaded_stream, loaded_modes)
    model.write_hex(os.path.join(directory, "expected.hex"),
                    [model.pack_kick(kick) for kick in result.outputs], model.EXPECTED_DIGITS)
    return result


def rail_counts(result):
    counts = {"projection": 0, "filter": 0, "gain": 0, "resynthesis": 0}
    for bucket in result.buckets:
        if not bucket.kicked:
            continue
        parts = {
            "projection": [part for value in bucket.amplitudes for part in value],
            "filter": [part for value in bucket.filtered for part in value],
            "gain": [part for value in bucket.gained for part in value],
        }
        for stage, values in parts.items():
            counts[stage] += sum(value in (-32768, 32767) for value in values)
        counts["resynthesis"] += sum(value in (-8192, 8191) for value in bucket.kicks)
    return counts


def summary(name, directory, result):
    size = sum(os.path.getsize(os.path.join(directory, file)) for file in os.listdir(directory))
    kicked = sum(bucket.kicked for bucket in result.buckets)
    broken = len(result.framing_errors)
    rails = " ".join(f"{stage}={count}" for stage, count in rail_counts(result).items())
    errors = len(result.marker_errors)
    clipped = len(result.kick_clips)
    return (f"{name:9s} modes={result.modes} cycles={len(result.outputs):5d} bytes={size:6d} "
            f"kicked={kicked:3d} broken={broken:2d} marker_errors={errors} clipped={clipped:3d} at_rail: {rails}")


def generate(output, modes=DEFAULT_MODES):
    lines = []
    for name, builder in CASE_BUILDERS.items():
        entries, configs, stream = builder()
        configs = [(turn, config.for_modes(modes)) for turn, config in configs]
        check_inputs(name, entries, configs, stream, modes)
        directory = os.path.join(output, name)
        result = write_case(directory, entries, configs, stream, modes)
        lines.append(summary(name, directory, result))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output")
    parser.add_argument("--modes", type=int, choices=range(model.MIN_MODES, model.MAX_MODES + 1))
    arguments = parser.parse_args()

    # Without options both levels are written, else one set
    levels = LEVELS
    if arguments.output is not None or arguments.modes is not None:
        modes = DEFAULT_MODES if arguments.modes is None else arguments.modes
        output = arguments.output or dict(LEVELS).get(modes)
        if output is None:
            parser.error(f"no level has MODES {modes}, so --output is needed")
        levels = ((modes, output),)
    for modes, output in levels:
        for line in generate(output, modes):
            print(line)


if __name__ == "__main__":
    main()
