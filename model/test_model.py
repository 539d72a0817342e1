import filecmp
import os

import pytest

import launeddas_wbd_model as model
import make_cases

ALL_MODES = range(model.MIN_MODES, model.MAX_MODES + 1)
MODES = make_cases.DEFAULT_MODES
LEVEL_IDS = [f"modes{modes}" for modes, _ in make_cases.LEVELS]


def table_word(parts):
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xfff) << (12 * index)
    return word


def basis(macro, basis_set, coefficients):
    entries = []
    for slice_index in range(model.SLICES):
        parts = coefficients.get(slice_index, (0, 0, 0, 0))
        entries.append((macro, basis_set, slice_index, table_word(parts)))
    return entries


def filled(slices, basis_set=0, marker=False):
    return [model.SliceCycle(int(marker and index == 0), int(index == 0), 1, basis_set, slices[index])
            for index in range(model.SLICES)]


def empty(basis_set=0, marker=False):
    return [model.SliceCycle(int(marker and index == 0), 0, 0, basis_set, 0)
            for index in range(model.SLICES)]


IDLE = model.KickCycle(0, 0, 0, 0)


# ARITHMETIC

def test_round_half_up():
    assert model.round_half_up(5, 1) == 3
    assert model.round_half_up(-5, 1) == -2
    assert model.round_half_up(7, 2) == 2
    assert model.round_half_up(-6, 2) == -1
    assert model.round_half_up(-7, 2) == -2
    assert model.round_half_up(-1024, 11) == 0
    assert model.round_half_up(-1025, 11) == -1
    assert model.round_half_up(1234, 0) == 1234


def test_saturate():
    assert model.saturate(40000, 16) == 32767
    assert model.saturate(-40000, 16) == -32768
    assert model.saturate(-32768, 16) == -32768
    assert model.saturate(8192, 14) == 8191
    assert model.saturate(-8193, 14) == -8192
    assert model.saturate(-8192, 14) == -8192


@pytest.mark.parametrize("modes", ALL_MODES)
def test_projection(modes):
    entries = basis(0, 3, {0: (1000, -2048, 0, 0), 1: (7, 5, 0, 0)})
    entries += basis(1, 3, {0: (2047, 2047, -1, 0)})
    tables = model.Tables(entries)
    slices = [100, -3] + [2047] * 14

    # A0 = 100 * (1000 - 2048j) - 3 * (7 + 5j) = 99979 - 204815j
    shifted = [(6249, -12801), (0, 0), (12794, 12794), (-6, 0)]
    saturated = [(32767, -32768), (0, 0), (32767, 32767), (-100, 0)]
    assert model.project(slices, tables, 3, 4, modes) == shifted[:modes]
    assert model.project(slices, tables, 3, 0, modes) == saturated[:modes]


def test_complex_mac():
    taps = [(1024, -512), (1024, 0), (-2048, 2047), (5, 5)]
    operands = [(1000, 2000), (1, 0), (0, 0), (0, 0)]

    # F = (0.5 - 0.25j)(1000 + 2000j) * 2048 + 1024 = 2049024 + 1536000j
    filtered, gained = model.filter_mode(taps, operands, 384)
    assert filtered == (1001, 750)
    assert gained == (1502, 1125)

    assert model.complex_product((-2048, -2048), (-32768, -32768)) == (0, 1 << 27)

    filtered, gained = model.filter_mode([(2047, 0)] * 4, [(32767, 0)] * 4, -2048)
    assert filtered == (32767, 0)
    assert gained == (-32768, 0)


@pytest.mark.parametrize("modes", ALL_MODES)
def test_resynthesis_slice(modes):
    entries = basis(2, 3, {5: (100, -200, 2047, 5), 6: (-7, 9, 1, -1), 7: (3, 0, 0, 5)})
    entries += basis(3, 3, {5: (0, 0, -2048, 2047), 7: (7, 0, 0, -11)})
    tables = model.Tables(entries)
    gained = [(1502, 1125), (-32768, 0), (1000, 0), (10, 3000)]

    # K5 = 150200 + 225000 - 67076096, less 6161480 with mode 3, and K6 = -20639 - 32768 = -53407
    kicks = model.resynthesize(gained, tables, 3, 12, modes)
    assert kicks[5] == -8192
    assert kicks[6] == -13
    assert kicks[0] == 0
    assert model.resynthesize(gained, tables, 3, 3, modes)[6] == -6676

    # K7 = 4506 + 0 + 7000 + 33000 summed over the modes present
    assert model.resynthesize(gained, tables, 3, 3, modes)[7] == {2: 563, 3: 1438, 4: 5563}[modes]


def test_bank_layout():
    config = model.Config()
    config.gains[1] = -1
    config.offsets[3] = [0, 0, 5]
    bank = config.pack()
    assert bank == 0xfff << 221 | 5 << 473
    assert model.Config.unpack(bank) == config


@pytest.mark.parametrize("modes", ALL_MODES)
def test_bank_for_modes(modes):
    config = model.Config(proj_shift=15, resyn_shift=15)
    for mode in range(model.MAX_MODES):
        config.taps[mode] = [(-1, -1)] * model.TAPS
        config.gains[mode] = -1
        config.offsets[mode] = [7, 7, 7]
    base = model.MODE_BASE + model.MODE_BITS * modes
    assert config.pack() == (1 << model.BANK_BITS) - 1
    assert config.for_modes(modes).pack() == (1 << base) - 1
    assert config.for_modes(modes).for_modes(modes) == config.for_modes(modes)


# STREAM

def latency_tables():
    entries = basis(0, 0, {0: (2047, 0, 0, 0)}) + basis(1, 0, {})
    resynthesis = {index: (index + 1, 0, 0, 0) for index in range(model.SLICES)}
    return model.Tables(entries + basis(2, 0, resynthesis) + basis(3, 0, {}))


def latency_config():
    config = model.Config(proj_shift=10, resyn_shift=0)
    config.taps[0][0] = (1024, 0)
    config.gains[0] = 256
    return config


@pytest.mark.parametrize("modes", ALL_MODES)
def test_latency(modes):
    bunch = [512] + [0] * 15
    stream = filled(bunch, marker=True) + empty() * 4 + filled(bunch) + empty() * 8
    result = model.run(latency_tables(), [(0, latency_config())], stream, modes)
    outputs = result.outputs
    first = model.LATENCY
    second = first + 5 * model.SLICES

    # a0 = 512 * 2047 / 1024 = 1024, f0 = 512, kick slice s = 512 (s + 1)
    assert outputs[:first] == [IDLE] * first
    assert outputs[first] == model.KickCycle(1, 1, 1, 512)
    assert outputs[first + 1] == model.KickCycle(0, 0, 1, 1024)
    assert outputs[first + 14] == model.KickCycle(0, 0, 1, 7680)
    assert outputs[first + 15] == model.KickCycle(0, 0, 1, 8191)
    assert outputs[first + 16:second] == [IDLE] * 64
    assert outputs[second] == model.KickCycle(0, 1, 1, 512)
    assert outputs[second + 16:] == [IDLE] * (len(stream) - second - 16)


def test_pipeline_edges():
    assert model.LATENCY == 34
    assert model.LATENCY_LIMIT - model.LATENCY == 6

    # each step has its inputs: slice 15 accumulated before rounding, the amplitude before its history
    # write, and the gained amplitude of the last mode before the resynthesis operands load
    assert model.BASIS_READ_EDGE < model.ACCUMULATE_EDGE
    assert model.ACCUMULATE_EDGE + model.SLICES - 1 < model.AMPLITUDE_EDGE < model.HISTORY_WRITE_EDGE
    assert model.GAINED_EDGE + model.MAX_MODES - 1 < model.RESYNTHESIS_LOAD_EDGE
    assert model.RESYNTHESIS_READ_EDGE < model.RESYNTHESIS_LOAD_EDGE < model.KICK_EDGE


@pytest.mark.parametrize("modes", ALL_MODES)
def test_mode_sum(modes):
    entries = basis(0, 0, {0: (2, 0, 20, 0)}) + basis(1, 0, {0: (200, 0, 2000, 0)})
    entries += basis(2, 0, {0: (1, 0, 1, 0)}) + basis(3, 0, {0: (1, 0, 1, 0)})
    config = model.Config(proj_shift=10)
    for mode in range(model.MAX_MODES):
        config.taps[mode][0] = (1024, 0)
        config.gains[mode] = 256
    stream = filled([1024] + [0] * 15, marker=True) + empty() * 4

    # a = 2, 20, 200, 2000 and f = a / 2 per mode, and fields of modes at or above MODES are never read
    result = model.run(model.Tables(entries), [(0, config)], stream, modes)
    bucket = result.buckets[0]
    assert bucket.amplitudes == [(2, 0), (20, 0), (200, 0), (2000, 0)][:modes]
    assert bucket.gained == [(1, 0), (10, 0), (100, 0), (1000, 0)][:modes]
    assert result.outputs[model.LATENCY] == model.KickCycle(1, 1, 1, {2: 11, 3: 111, 4: 1111}[modes])
    limited = model.run(model.Tables(entries), [(0, config.for_modes(modes))], stream, modes)
    assert limited.outputs == result.outputs


def test_history_credit():
    entries = basis(0, 0, {0: (1024, 0, 0, 0)}) + basis(1, 0, {})
    entries += basis(2, 0, {}) + basis(3, 0, {})
    config = model.Config(proj_shift=10)
    config.taps[0] = [(0, 0), (1024, 0), (1024, 0), (1024, 0)]
    config.offsets[0] = [1, 2, 0]
    config.gains[0] = 256

    stream = []
    turns = 10
    for turn in range(turns):
        slot = empty() if turn == 4 else filled([64 * (turn + 1)] + [0] * 15)
        stream += slot + empty() * (model.SLOTS - 1)
        stream[-model.TURN_CYCLES] = stream[-model.TURN_CYCLES]._replace(turn_start=1)
    result = model.run(model.Tables(entries), [(0, config)], stream, MODES)

    # a[n] = 64 (n + 1), f[n] = (a[n-1] + a[n-2]) / 2 within the credit, the empty turn 4 gives zeros
    buckets = [bucket for bucket in result.buckets if bucket.slot == 0]
    assert [bucket.credit for bucket in buckets] == [0, 1, 2, 3, 4, 5, 6, 7, 7, 7]
    assert [bucket.amplitudes[0] for bucket in buckets[:4]] == [(64, 0), (128, 0), (192, 0), (256, 0)]
    filtered = [bucket.filtered[0] if bucket.kicked else None for bucket in buckets[:6]]
    assert filtered == [(0, 0), (32, 0), (96, 0), (160, 0), None, (128, 0)]


def test_markers():
    entries = []
    for basis_set in (3, 4):
        entries += [entry for macro in range(4) for entry in basis(macro, basis_set, {})]
    stream = empty() * 2 + empty(3, marker=True) + empty() * (model.SLOTS - 1)
    stream += empty(4, marker=True) + empty() * (2 * model.SLOTS - 1)
    stream[517] = stream[517]._replace(turn_start=1, basis_set=4)
    stream[32 + 2 * model.TURN_CYCLES] = stream[32 + 2 * model.TURN_CYCLES]._replace(basis_set=3)
    result = model.run(model.Tables(entries), [(0, model.Config())], stream, MODES)

    assert result.markers == [32, 32 + model.TURN_CYCLES]
    assert result.marker_errors == [517, 32 + 2 * model.TURN_CYCLES]
    assert [bucket.start for bucket in result.buckets[:2]] == [32, 48]
    assert result.buckets[2 * model.SLOTS].basis_set == 4
    markers = [32 + model.LATENCY, 32 + model.TURN_CYCLES + model.LATENCY]
    assert [cycle for cycle, kick in enumerate(result.outputs) if kick.turn_start] == markers


@pytest.mark.parametrize("modes", ALL_MODES)
def test_framing(modes):
    slices = [1] * model.SLICES

    def slot(starts, valid):
        return [model.SliceCycle(0, int(index in starts), int(index in valid), 0, slices[index])
                for index in range(model.SLICES)]

    everything = set(range(model.SLICES))
    assert model.frame(slot({0}, everything)) == model.FILLED
    assert model.frame(slot(set(), set())) == model.EMPTY
    for starts, valid in make_cases.BROKEN_SLOTS:
        assert model.frame(slot(starts, valid)) == model.BROKEN

    bunch = [512] + [0] * 15
    stream = filled(bunch, marker=True)[:1] + slot({0}, set(range(1, 10)))[1:] + empty() * 4
    result = model.run(latency_tables(), [(0, latency_config())], stream, modes)
    assert result.framing_errors == [0]
    assert result.buckets[0].amplitudes == [(0, 0)] * modes
    assert not any(kick.valid for kick in result.outputs)


# KICK_CLIPPED

CLIP_SLICE = 14


# a0 = 16 d0 + d1 and a1 = 16 d2 + d3, halved by tap 0 and passed by the gain, so that K14 = 4 g0 + g1 and K15 = 4 g1
def clip_tables():
    entries = basis(0, 0, {0: (16, 0, 0, 0), 1: (1, 0, 0, 0), 2: (0, 0, 16, 0), 3: (0, 0, 1, 0)})
    entries += basis(1, 0, {})
    entries += basis(2, 0, {CLIP_SLICE: (4, 0, 1, 0), CLIP_SLICE + 1: (0, 0, 4, 0)})
    return model.Tables(entries + basis(3, 0, {}))


def clip_config():
    config = model.Config(proj_shift=0, resyn_shift=3)
    for mode in range(2):
        config.taps[mode][0] = (1024, 0)
        config.gains[mode] = 256
    return config


# rounded sum, its 14-bit kick, and the first four slices of the bunch that gives it
CLIP_BOUNDARIES = [
    (8191, 8191, [2047, 14, 0, -2]),
    (8192, 8191, [2047, 14, 0, 0]),
    (-8192, -8192, [-2048, 0, 0, -8]),
    (-8193, -8192, [-2048, 0, 0, -10]),
]


@pytest.mark.parametrize("rounded, kick, head", CLIP_BOUNDARIES)
def test_clip_boundaries(rounded, kick, head):
    stream = filled(head + [0] * 12, marker=True) + empty() * 4
    result = model.run(clip_tables(), [(0, clip_config())], stream, MODES)
    bucket = result.buckets[0]

    # g0 = a0 / 2 rounded half up, K14 = 4 g0 + g1 lands at 65532 +- 8, and round(K14, 3) is the boundary
    sums = model.rounded_kicks(bucket.gained, clip_tables(), 0, 3, MODES)
    assert sums[CLIP_SLICE] == rounded
    assert result.outputs[model.LATENCY + CLIP_SLICE] == model.KickCycle(0, 0, 1, kick)
    clipped = abs(rounded + 0.5) > 8192
    assert bucket.clipped == ([CLIP_SLICE] if clipped else [])
    assert result.kick_clips == ([model.LATENCY + CLIP_SLICE] if clipped else [])


def test_clip_later_slice():
    stream = filled([0, 0, 2047, 14] + [0] * 12, marker=True) + empty() * 4
    result = model.run(clip_tables(), [(0, clip_config())], stream, MODES)
    assert result.outputs[model.LATENCY + CLIP_SLICE].data == 2048
    assert result.outputs[model.LATENCY + CLIP_SLICE + 1].data == 8191
    assert result.kick_clips == [model.LATENCY + CLIP_SLICE + 1]


def test_clip_needs_a_kicked_bucket():
    head = [2047, 14, 0, 0] + [0] * 12
    broken = [model.SliceCycle(0, int(index == 0), int(index < 10), 0, head[index]) for index in range(model.SLICES)]
    unaligned = [cycle._replace(valid=1) for cycle in empty()]
    unaligned[0] = unaligned[0]._replace(bunch_start=1)
    stream = unaligned + filled(head, marker=True) + [cycle._replace(data=head[index]) for index, cycle in enumerate(empty())]
    stream += broken + filled(head) + empty() * 4
    result = model.run(clip_tables(), [(0, clip_config())], stream, MODES)

    # the bunch ahead of the marker, the empty slot and the broken slot all carry the clipping bunch's data
    assert [bucket.framing for bucket in result.buckets] == [model.FILLED, model.EMPTY, model.BROKEN, model.FILLED] + [model.EMPTY] * 4
    assert result.kick_clips == [16 + model.LATENCY + CLIP_SLICE, 64 + model.LATENCY + CLIP_SLICE]

    # without a configuration nothing is kicked, so nothing is clipped
    assert model.run(clip_tables(), [(1, clip_config())], stream, MODES).kick_clips == []


# RING REGISTERS

@pytest.mark.parametrize("modes", ALL_MODES)
def test_ident(modes):
    assert model.ident(modes) == 0x4C20 | modes


def test_table_outcome():
    assert model.table_outcome(discarded=False) == model.TABLE_LANDED == 0x0020
    assert model.table_outcome(discarded=True) == model.TABLE_DISCARDED == 0x0200


def test_table_landed_sticky():
    status = model.sticky_next(model.STATUS_RESET, model.table_outcome(discarded=False), 0)
    assert status == 0x0120

    # a clearing write in the edge of a new event leaves the bit set
    assert model.sticky_next(status, model.TABLE_LANDED, model.TABLE_LANDED) == 0x0120

    # bit 5 at 0 keeps TABLE_LANDED, bit 5 at 1 clears it, and live bits ignore the write
    assert model.sticky_next(status, 0, 0xffdf) == 0x0020
    assert model.sticky_next(status, 0, 0x003f) == 0x0100
    assert model.sticky_next(status | model.TABLE_ABORTED, 0, 0x0420) == 0x0100


# CASE FILES

@pytest.mark.parametrize("modes, folder", make_cases.LEVELS, ids=LEVEL_IDS)
def test_cases_regenerate_identically(tmp_path, modes, folder):
    make_cases.generate(str(tmp_path), modes)
    for case in make_cases.CASE_BUILDERS:
        committed = os.path.join(folder, case)
        fresh = os.path.join(str(tmp_path), case)
        assert sorted(os.listdir(committed)) == sorted(os.listdir(fresh))
        match, mismatch, errors = filecmp.cmpfiles(committed, fresh, os.listdir(fresh), shallow=False)
        assert mismatch == [] and errors == []
        assert model.read_hex(os.path.join(committed, "info.hex"))[3] == modes
        assert model.check_case(committed) == []


# Every mode of the level has a gain, four taps and three offsets, and carries a kick in every bucket
@pytest.mark.parametrize("modes, folder", make_cases.LEVELS, ids=LEVEL_IDS)
def test_workload_uses_every_mode(modes, folder):
    tables, configs, stream, loaded_modes = model.load_case(os.path.join(folder, "workload"))
    assert loaded_modes == modes
    for _, config in configs:
        for mode in range(modes):
            assert config.gains[mode] != 0
            assert all(value != (0, 0) for value in config.taps[mode])
            assert all(config.offsets[mode])
    result = model.run(tables, configs, stream, modes)
    kicked = [bucket for bucket in result.buckets if bucket.kicked]
    assert len(kicked) == 8 * model.SLOTS
    assert all(bucket.gained[mode] != (0, 0) for bucket in kicked for mode in range(modes))


@pytest.mark.parametrize("modes", ALL_MODES)
def test_cases_for_modes(tmp_path, modes):
    make_cases.generate(str(tmp_path), modes)
    results = {}
    for case in make_cases.CASE_BUILDERS:
        directory = os.path.join(str(tmp_path), case)
        tables, configs, stream, loaded_modes = model.load_case(directory)
        assert loaded_modes == modes
        base = model.MODE_BASE + model.MODE_BITS * modes
        assert all(config.pack() >> base == 0 for _, config in configs)
        assert model.check_case(directory) == []
        results[case] = model.run(tables, configs, stream, modes)

    workload = results["workload"]
    assert all(bucket.kicked for bucket in workload.buckets if bucket.turn < 8)
    assert workload.kick_clips == []

    # largest complex product and every stage at its rail
    framing = results["framing"]
    assert any(bucket.kicked and bucket.amplitudes[0] == (-32768, -32768)
               and bucket.config.taps[0][0] == (-2048, -2048) for bucket in framing.buckets)
    assert all(make_cases.rail_counts(framing).values())
    assert framing.kick_clips


def test_case_with_unused_mode_set(tmp_path):
    make_cases.generate(str(tmp_path), 3)
    directory = os.path.join(str(tmp_path), "credit")
    path = os.path.join(directory, "configs.hex")
    lines = model.read_hex(path)
    lines[0] |= 1 << (model.MODE_BASE + model.MODE_BITS * 3 + 96)
    model.write_hex(path, lines, model.CONFIG_DIGITS)
    with pytest.raises(ValueError):
        model.load_case(directory)


# COMMIT TIMING

@pytest.mark.parametrize("waiting", [False, True])
def test_commit_lands_before_the_turn(waiting):
    assert model.commit_turns(6, waiting) == ("new", "new")
    assert model.commit_turns(600, waiting) == ("new", "new")


def test_late_commit_keeps_the_waiting_bank():
    assert model.commit_turns(5, True) == ("waiting", "new")
    assert model.commit_turns(1, True) == ("waiting", "new")


def test_late_commit_without_a_waiting_bank():
    assert model.commit_turns(5, False) == ("active", "new")
