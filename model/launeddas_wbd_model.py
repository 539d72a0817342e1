import collections
import dataclasses
import os
import sys

SLICES = 16
SLOTS = 64
TURN_CYCLES = SLICES * SLOTS
MIN_MODES = 2
MAX_MODES = 4
TAPS = 4
MAX_CREDIT = 7

PROJECTION = 0
RESYNTHESIS = 1

FILLED = "filled"
EMPTY = "empty"
BROKEN = "broken"

# PIPELINE EDGES
# Counted from the edge that takes slice 0 of a bucket into the west port register. A step that
# repeats per slice, mode or kick slice adds its number.
PORT_EDGE = 0
BASIS_READ_EDGE = 2
ACCUMULATE_EDGE = 5
AMPLITUDE_EDGE = 21
HISTORY_WRITE_EDGE = 22
GAINED_EDGE = 26
RESYNTHESIS_READ_EDGE = 30
RESYNTHESIS_LOAD_EDGE = 31
KICK_EDGE = 34

LATENCY = KICK_EDGE - PORT_EDGE
LATENCY_LIMIT = 40

SliceCycle = collections.namedtuple("SliceCycle", "turn_start bunch_start valid basis_set data")
KickCycle = collections.namedtuple("KickCycle", "turn_start bunch_start valid data")


# ARITHMETIC

def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def complex_product(first, second):
    real = first[0] * second[0] - first[1] * second[1]
    imag = first[0] * second[1] + first[1] * second[0]
    return real, imag


# CONFIGURATION BANK

MODE_BASE = 8
MODE_BITS = 117


def empty_taps():
    return [[(0, 0)] * TAPS for _ in range(MAX_MODES)]


@dataclasses.dataclass
class Config:
    proj_shift: int = 0
    resyn_shift: int = 0
    taps: list = dataclasses.field(default_factory=empty_taps)
    gains: list = dataclasses.field(default_factory=lambda: [0] * MAX_MODES)
    offsets: list = dataclasses.field(default_factory=lambda: [[0, 0, 0] for _ in range(MAX_MODES)])

    def pack(self):
        bank = self.proj_shift | self.resyn_shift << 4
        for mode in range(MAX_MODES):
            base = MODE_BASE + MODE_BITS * mode
            for tap, (real, imag) in enumerate(self.taps[mode]):
                bank |= (real & 0xfff) << (base + 24 * tap)
                bank |= (imag & 0xfff) << (base + 24 * tap + 12)
            bank |= (self.gains[mode] & 0xfff) << (base + 96)
            for index, offset in enumerate(self.offsets[mode]):
                bank |= offset << (base + 108 + 3 * index)
        return bank

    @classmethod
    def unpack(cls, bank):
        config = cls(proj_shift=bank & 15, resyn_shift=bank >> 4 & 15)
        for mode in range(MAX_MODES):
            base = MODE_BASE + MODE_BITS * mode
            config.taps[mode] = [(to_signed(bank >> (base + 24 * tap), 12),
                                  to_signed(bank >> (base + 24 * tap + 12), 12))
                                 for tap in range(TAPS)]
            config.gains[mode] = to_signed(bank >> (base + 96), 12)
            config.offsets[mode] = [bank >> (base + 108 + 3 * index) & 7 for index in range(3)]
        return config

    # Registers of modes at or above MODES ignore writes, so their bank fields stay zero.
    def for_modes(self, modes):
        config = Config(proj_shift=self.proj_shift, resyn_shift=self.resyn_shift)
        for mode in range(modes):
            config.taps[mode] = list(self.taps[mode])
            config.gains[mode] = self.gains[mode]
            config.offsets[mode] = list(self.offsets[mode])
        return config


def config_for(configs, turn):
    current = None
    for start, config in configs:
        if start <= turn:
            current = config
    return current


# COMMIT TIMING
# A commit's request reaches the core at the second stage of its synchronizer, and the bank lands
# six clk_core edges later (one edge to arm, one to write the bank, four of hold). A landed bank that
# the next turn has not yet taken is waiting. The capture withdraws its target bank, so a waiting
# bank is overwritten only if the new commit lands before the next turn chooses its bank.
# Otherwise the commit waits until that turn has taken the waiting bank and the buckets of the turn
# before have left the pipeline. Edges are counted back from the edge that samples count 0 of the
# next turn, with its marker.
COMMIT_LAND_EDGES = 6


def commit_turns(request_edges_before, waiting):
    """Banks that the next turn and the turn after take, with every slot filled and the stream aligned"""
    if request_edges_before >= COMMIT_LAND_EDGES:
        return "new", "new"
    return ("waiting" if waiting else "active"), "new"


# BASIS TABLES

class Tables:
    def __init__(self, entries):
        self.words = {}
        for macro, basis_set, slice_index, word in entries:
            self.words[(macro, basis_set, slice_index)] = word

    def coefficient(self, pair, basis_set, slice_index, mode):
        word = self.words[(2 * pair + mode // 2, basis_set, slice_index)]
        low = 24 * (mode % 2)
        return to_signed(word >> low, 12), to_signed(word >> (low + 12), 12)


# DATAPATH

def project(slices, tables, basis_set, shift, modes):
    amplitudes = []
    for mode in range(modes):
        real = 0
        imag = 0
        for slice_index, sample in enumerate(slices):
            basis_real, basis_imag = tables.coefficient(PROJECTION, basis_set, slice_index, mode)
            real += sample * basis_real
            imag += sample * basis_imag
        amplitudes.append((saturate(round_half_up(real, shift), 16),
                           saturate(round_half_up(imag, shift), 16)))
    return amplitudes


def filter_mode(taps, operands, gain):
    total_real = 0
    total_imag = 0
    for tap, operand in zip(taps, operands):
        real, imag = complex_product(tap, operand)
        total_real += real
        total_imag += imag
    filtered = (saturate(round_half_up(total_real, 11), 16),
                saturate(round_half_up(total_imag, 11), 16))
    gained = tuple(saturate(round_half_up(gain * part, 8), 16) for part in filtered)
    return filtered, gained


def rounded_kicks(gained, tables, basis_set, shift, modes):
    sums = []
    for slice_index in range(SLICES):
        total = 0
        for mode in range(modes):
            basis_real, basis_imag = tables.coefficient(RESYNTHESIS, basis_set, slice_index, mode)
            total += gained[mode][0] * basis_real - gained[mode][1] * basis_imag
        sums.append(round_half_up(total, shift))
    return sums


def resynthesize(gained, tables, basis_set, shift, modes):
    return [saturate(total, 14) for total in rounded_kicks(gained, tables, basis_set, shift, modes)]


# KICK_CLIPPED marks a rounded sum that the 14-bit kick can't hold
def clipped_slices(sums):
    return [slice_index for slice_index, total in enumerate(sums) if total != saturate(total, 14)]


# SLOT FRAMING

def frame(cycles):
    valid = [cycle.valid for cycle in cycles]
    starts = [cycle.bunch_start for cycle in cycles]
    if all(valid) and starts == [1] + [0] * (SLICES - 1):
        return FILLED
    if not any(valid) and not any(starts):
        return EMPTY
    return BROKEN


# BUCKETS

@dataclasses.dataclass
class Bucket:
    start: int
    turn: int
    slot: int
    basis_set: int
    config: Config
    credit: int
    framing: str
    amplitudes: list
    filtered: list = None
    gained: list = None
    kicks: list = None
    clipped: list = dataclasses.field(default_factory=list)

    @property
    def kicked(self):
        return self.kicks is not None


def tap_operands(bucket, mode, history):
    operands = [bucket.amplitudes[mode]]
    for offset in bucket.config.offsets[mode]:
        if 0 < offset <= bucket.credit:
            operands.append(history[(bucket.turn - offset, bucket.slot)][mode])
        else:
            operands.append((0, 0))
    return operands


def process(bucket, slices, tables, history, modes):
    config = bucket.config
    if bucket.framing == FILLED and config is not None:
        bucket.amplitudes = project(slices, tables, bucket.basis_set, config.proj_shift, modes)
        bucket.filtered = []
        bucket.gained = []
        for mode in range(modes):
            operands = tap_operands(bucket, mode, history)
            filtered, gained = filter_mode(config.taps[mode], operands, config.gains[mode])
            bucket.filtered.append(filtered)
            bucket.gained.append(gained)
        sums = rounded_kicks(bucket.gained, tables, bucket.basis_set, config.resyn_shift, modes)
        bucket.kicks = [saturate(total, 14) for total in sums]
        bucket.clipped = clipped_slices(sums)

    history[(bucket.turn, bucket.slot)] = bucket.amplitudes


# STREAM

@dataclasses.dataclass
class Result:
    modes: int
    outputs: list
    buckets: list
    markers: list
    marker_errors: list

    @property
    def framing_errors(self):
        return [bucket.start for bucket in self.buckets if bucket.framing == BROKEN]

    # output cycles that present a clipped kick slice
    @property
    def kick_clips(self):
        cycles = []
        for bucket in self.buckets:
            if bucket.kicked:
                cycles += [bucket.start + LATENCY + slice_index for slice_index in bucket.clipped]
        return [cycle for cycle in cycles if cycle < len(self.outputs)]


def run(tables, configs, stream, modes):
    if not MIN_MODES <= modes <= MAX_MODES:
        raise ValueError(f"MODES {modes} is outside {MIN_MODES} to {MAX_MODES}")
    buckets = []
    markers = []
    marker_errors = []
    history = {}
    aligned = None
    basis_set = None
    config = None
    credit = 0
    streak = 0

    for cycle, inputs in enumerate(stream):
        if aligned is None and inputs.turn_start:
            aligned = cycle
        if aligned is None:
            continue
        turn, count = divmod(cycle - aligned, TURN_CYCLES)

        # turn marker check
        if count == 0 and inputs.turn_start:
            markers.append(cycle)
            basis_set = inputs.basis_set
        elif count == 0 or inputs.turn_start:
            marker_errors.append(cycle)

        # turn tag
        if count == 0:
            config = config_for(configs, turn)
            credit = min(streak, MAX_CREDIT)
            streak = streak + 1 if config is not None else 0

        # bucket at slice 0
        if count % SLICES == 0 and cycle + SLICES <= len(stream):
            cycles = stream[cycle:cycle + SLICES]
            bucket = Bucket(start=cycle, turn=turn, slot=count // SLICES, basis_set=basis_set,
                            config=config, credit=credit, framing=frame(cycles),
                            amplitudes=[(0, 0)] * modes)
            process(bucket, [inputs.data for inputs in cycles], tables, history, modes)
            buckets.append(bucket)

    # kick ports
    outputs = [[0, 0, 0, 0] for _ in stream]
    for cycle in markers:
        if cycle + LATENCY < len(outputs):
            outputs[cycle + LATENCY][0] = 1
    for bucket in buckets:
        if not bucket.kicked:
            continue
        for slice_index, value in enumerate(bucket.kicks):
            cycle = bucket.start + LATENCY + slice_index
            if cycle < len(outputs):
                outputs[cycle][1] = int(slice_index == 0)
                outputs[cycle][2] = 1
                outputs[cycle][3] = value

    kicks = [KickCycle(*values) for values in outputs]
    return Result(modes=modes, outputs=kicks, buckets=buckets, markers=markers,
                  marker_errors=marker_errors)


# RING REGISTERS

IDENT_CODE = 0x4C
REVISION = 2
STATUS_RESET = 0x0100
TABLE_LANDED = 1 << 5
TABLE_DISCARDED = 1 << 9
TABLE_ABORTED = 1 << 10
STICKY_BITS = 0xff20


def ident(modes):
    return IDENT_CODE << 8 | REVISION << 4 | modes


# Sticky bits after one clk_ring edge. An event in the edge of a clearing write leaves its bit set.
def sticky_next(status, events, clear):
    return (status & ~(clear & STICKY_BITS)) | (events & STICKY_BITS)


# Bit set as TABLE_BUSY falls after a table write that the core decided
def table_outcome(discarded):
    return TABLE_DISCARDED if discarded else TABLE_LANDED


# CASE FILES

INFO_DIGITS = 8
TABLE_DIGITS = 15
CONFIG_DIGITS = 123
STREAM_DIGITS = 5
EXPECTED_DIGITS = 5
BANK_BITS = 476


def read_hex(path):
    with open(path) as file:
        return [int(line, 16) for line in file if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as file:
        for value in values:
            file.write(f"{value:0{digits}x}\n")


def pack_table(macro, basis_set, slice_index, word):
    return macro << 56 | basis_set << 52 | slice_index << 48 | word


def unpack_table(value):
    return value >> 56 & 3, value >> 52 & 15, value >> 48 & 15, value & ((1 << 48) - 1)


def pack_config(turn, config):
    return turn << BANK_BITS | config.pack()


def unpack_config(value):
    return value >> BANK_BITS, Config.unpack(value & ((1 << BANK_BITS) - 1))


def pack_slice(cycle):
    return (cycle.turn_start << 18 | cycle.bunch_start << 17 | cycle.valid << 16
            | cycle.basis_set << 12 | cycle.data & 0xfff)


def unpack_slice(value):
    return SliceCycle(value >> 18 & 1, value >> 17 & 1, value >> 16 & 1, value >> 12 & 15,
                      to_signed(value, 12))


def pack_kick(kick):
    return kick.turn_start << 16 | kick.bunch_start << 15 | kick.valid << 14 | kick.data & 0x3fff


def load_case(directory):
    info = read_hex(os.path.join(directory, "info.hex"))
    entries = [unpack_table(value) for value in read_hex(os.path.join(directory, "tables.hex"))]
    configs = [unpack_config(value) for value in read_hex(os.path.join(directory, "configs.hex"))]
    stream = [unpack_slice(value) for value in read_hex(os.path.join(directory, "stream.hex"))]
    if len(info) != 4 or info[:3] != [len(entries), len(configs), len(stream)]:
        raise ValueError(f"{directory}: info.hex does not match the case files")
    modes = info[3]
    if not MIN_MODES <= modes <= MAX_MODES:
        raise ValueError(f"{directory}: MODES {modes} is outside {MIN_MODES} to {MAX_MODES}")

    # Registers of modes at or above MODES ignore ring writes, so the bench could not load such a bank.
    if any(config != config.for_modes(modes) for _, config in configs):
        raise ValueError(f"{directory}: a configuration sets fields of modes at or above MODES {modes}")
    return Tables(entries), configs, stream, modes


def check_case(directory):
    tables, configs, stream, modes = load_case(directory)
    result = run(tables, configs, stream, modes)
    expected = read_hex(os.path.join(directory, "expected.hex"))
    actual = [pack_kick(kick) for kick in result.outputs]
    mismatches = [cycle for cycle, (want, got) in enumerate(zip(expected, actual)) if want != got]
    if len(expected) != len(actual):
        mismatches.append(min(len(expected), len(actual)))
    return mismatches


def main(arguments):
    failed = False
    for directory in arguments:
        mismatches = check_case(directory)
        print(f"{directory}: {len(mismatches)} mismatching cycles")
        failed = failed or bool(mismatches)
    return 1 if failed or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
