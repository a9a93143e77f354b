import dataclasses
from dataclasses import dataclass, field
from enum import Enum
from typing import NamedTuple, Optional, Sequence

# sizes
EXTRACTORS = 6
MIN_EXTRACTORS = 4
MAX_EXTRACTORS = 8
TABLES = 4
BANKS = 4
LINES = 256
LINE_BYTES = 64
BANK_BYTES = 16
WORD_BITS = 128
FORMAT_ENTRIES = 128
FORMAT_BITS = 64
SLICE_BYTES = 32
MACROS = TABLES * BANKS + TABLES

# timing
HIT_ERROR_CYCLE = 4
OP_VALID_CYCLE = 7
SLOT_WAIT_LIMIT = 64
MIN_RESET_CYCLES = 9
BIST_OPERATIONS = 5120
BIST_MAX_CYCLES = 5200


def check_extractors(extractors: int) -> int:
    if not MIN_EXTRACTORS <= extractors <= MAX_EXTRACTORS:
        raise ValueError(f"EXTRACTORS must be {MIN_EXTRACTORS} to {MAX_EXTRACTORS}, not {extractors}")
    return extractors


def size_bytes(size_class: int) -> int:
    return 2 << size_class


def destination(k: int) -> int:
    return 8 * k if k < 4 else 8 * (k - 4) + 4


def bank_macro(table: int, bank: int) -> int:
    return 4 * table + bank


def format_macro(table: int) -> int:
    return 16 + table


def macro_depth(macro: int) -> int:
    return LINES if macro < 16 else FORMAT_ENTRIES


def macro_width(macro: int) -> int:
    return WORD_BITS if macro < 16 else FORMAT_BITS


# format entry

class Descriptor(NamedTuple):
    source: int
    width: int


@dataclass(frozen=True)
class FormatEntry:
    valid: bool
    size_class: int
    descriptors: tuple

    @property
    def legal(self) -> bool:
        return self.valid and self.size_class <= 4


def decode_format(word: int, extractors: int = EXTRACTORS) -> FormatEntry:
    check_extractors(extractors)
    descriptors = []
    for k in range(extractors):
        source = (word >> (7 * k + 8)) & 0x1F
        width_code = (word >> (7 * k + 13)) & 0x3
        descriptors.append(Descriptor(source, 1 << width_code))
    return FormatEntry(bool(word & 1), (word >> 1) & 0x7, tuple(descriptors))


def encode_format(valid: bool, size_class: int, descriptors: Sequence = ()) -> int:
    word = int(bool(valid)) | (size_class & 0x7) << 1
    for k, (source, width) in enumerate(descriptors):
        width_code = {1: 0, 2: 1, 4: 2, 8: 3}[width]
        word |= (source & 0x1F) << (7 * k + 8)
        word |= width_code << (7 * k + 13)
    return word


# slice

def line_from_words(words: Sequence[int]) -> bytes:
    return b"".join(word.to_bytes(BANK_BYTES, "little") for word in words)


def words_from_line(line: bytes) -> list:
    return [int.from_bytes(line[BANK_BYTES * b:BANK_BYTES * (b + 1)], "little") for b in range(BANKS)]


def entry_bytes(line: bytes, offset: int, size_class: int) -> bytes:
    size = size_bytes(size_class)
    return bytes(line[(offset + i) % LINE_BYTES] if i < size else 0 for i in range(SLICE_BYTES))


def place_fields(entry: bytes, descriptors: Sequence[Descriptor]) -> bytes:
    result = bytearray(SLICE_BYTES)
    for k, (source, width) in enumerate(descriptors):
        base = destination(k)
        for j in range(width):
            if base + j >= SLICE_BYTES:
                break
            if source + j < SLICE_BYTES:
                result[base + j] |= entry[source + j]
    return bytes(result)


def slice_of(line: bytes, offset: int, entry: FormatEntry) -> bytes:
    return place_fields(entry_bytes(line, offset, entry.size_class), entry.descriptors)


def pack_slices(slices: Sequence[bytes]) -> int:
    return sum(int.from_bytes(data, "little") << (256 * t) for t, data in enumerate(slices))


# fetch errors

class Cause(Enum):
    TABLE_DISABLED = "table disabled"
    INVALID_ENTRY = "invalid entry"
    LINE_CROSSING = "line crossing"
    BIST = "bist"
    FORCED_SLOT = "forced slot"


@dataclass(frozen=True)
class HitResult:
    error: Optional[bool]
    causes: frozenset
    slice: Optional[bytes]


def fetch_error_causes(enabled: bool, entry: Optional[FormatEntry], offset: int,
                       bist: bool = False, forced: bool = False) -> frozenset:
    causes = set()
    if not enabled:
        causes.add(Cause.TABLE_DISABLED)
    if entry is not None and not entry.legal:
        causes.add(Cause.INVALID_ENTRY)
    if entry is not None and offset + size_bytes(entry.size_class) > LINE_BYTES:
        causes.add(Cause.LINE_CROSSING)
    if bist:
        causes.add(Cause.BIST)
    if forced:
        causes.add(Cause.FORCED_SLOT)
    return frozenset(causes)


def slot_grant(busy: Sequence[bool], request: int, limit: int = SLOT_WAIT_LIMIT):
    cycle = request
    while True:
        if cycle >= len(busy) or not busy[cycle]:
            return cycle, False
        if cycle - request >= limit:
            return cycle, True
        cycle += 1


# state

class StuckBit(NamedTuple):
    macro: int
    address: int
    bit: int
    value: int


@dataclass
class AdfState:
    extractors: int = EXTRACTORS
    faults: list = field(default_factory=list)
    words: list = field(default_factory=list)
    table_enable: int = 0
    bist_running: bool = False
    bist_status: int = 0

    def __post_init__(self):
        check_extractors(self.extractors)
        if not self.words:
            # power-up contents are undefined until written
            self.words = [[None] * macro_depth(m) for m in range(MACROS)]

    def reset(self):
        if self.bist_running:
            # the model does not track the sweep, so every word the run touches is undefined
            self.words = [[None] * macro_depth(m) for m in range(MACROS)]
        self.table_enable = 0
        self.bist_running = False
        self.bist_status = 0

    @property
    def bist_control(self) -> int:
        return int(self.bist_running)

    def read_word(self, macro: int, address: int) -> Optional[int]:
        word = self.words[macro][address]
        if word is None:
            return None
        for fault in self.faults:
            if fault.macro == macro and fault.address == address:
                word = (word & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return word

    def write_word(self, macro: int, address: int, word: Optional[int]):
        self.words[macro][address] = word

    def read_line(self, table: int, line: int) -> Optional[bytes]:
        words = [self.read_word(bank_macro(table, b), line) for b in range(BANKS)]
        if None in words:
            return None
        return line_from_words(words)

    def load_line(self, table: int, line: int, data: bytes):
        for b, word in enumerate(words_from_line(data)):
            self.write_word(bank_macro(table, b), line, word)

    def load_format(self, table: int, action: int, word: int):
        self.write_word(format_macro(table), action, word)

    def lookup(self, table: int, action: int, line: int, offset: int,
               bist: bool = False, forced: bool = False) -> HitResult:
        enabled = bool(self.table_enable >> table & 1)
        bist = bist or self.bist_running
        word = self.read_word(format_macro(table), action)
        entry = None if word is None else decode_format(word, self.extractors)

        # an undefined entry leaves the outcome open unless another cause holds
        if entry is None:
            causes = fetch_error_causes(enabled, None, offset, bist, forced)
            return HitResult(True if causes else None, causes, None)

        causes = fetch_error_causes(enabled, entry, offset, bist, forced)
        if causes:
            return HitResult(True, causes, None)
        data = self.read_line(table, line)
        return HitResult(False, causes, None if data is None else slice_of(data, offset, entry))


# hit pipeline

@dataclass(frozen=True)
class PortOutputs:
    cycle: int
    hit_error: int
    op_valid: int
    slices: tuple
    optional_error: int = 0
    optional_valid: int = 0

    @property
    def op_data(self) -> Optional[int]:
        if None in self.slices:
            return None
        return pack_slices(self.slices)


def hit_fields(t: int, hit_action: int, hit_line: int, hit_offset: int):
    return (hit_action >> (7 * t)) & 0x7F, (hit_line >> (8 * t)) & 0xFF, (hit_offset >> (6 * t)) & 0x3F


class HitPipeline:
    def __init__(self, state: AdfState):
        self.state = state
        self.cycle = 0
        self.errors = {}
        self.answers = {}
        self.optional = set()
        self.slices = [None] * TABLES
        self.reset_start = None
        self.accept_from = 0

    def step(self, hit_valid: int = 0, hit_action: int = 0, hit_line: int = 0, hit_offset: int = 0,
             rst_n: int = 1, bist: int = 0, forced: int = 0) -> PortOutputs:
        n = self.cycle

        # reset window
        if not rst_n and self.reset_start is None:
            self.reset_start = n
            self.accept_from = None
            self.state.reset()

            # answers due in cycles F and F+1 may still leave, so a checker must accept them missing
            for due in list(self.errors) + list(self.answers):
                if due >= n + 2:
                    self.errors.pop(due, None)
                    self.answers.pop(due, None)
            self.optional = set(self.errors) | set(self.answers)
        elif rst_n and self.reset_start is not None:
            if n - self.reset_start < MIN_RESET_CYCLES:
                raise ValueError(f"rst_n low for {n - self.reset_start} cycles, at least {MIN_RESET_CYCLES} needed")
            self.reset_start = None
            self.accept_from = n + 1

        # hits of this cycle
        accepting = self.accept_from is not None and n >= self.accept_from
        for t in range(TABLES):
            if not (accepting and hit_valid >> t & 1):
                continue
            action, line, offset = hit_fields(t, hit_action, hit_line, hit_offset)
            result = self.state.lookup(t, action, line, offset, bool(bist >> t & 1), bool(forced >> t & 1))
            # an outcome that the loaded contents leave open stops the run instead of passing
            if result.error is None:
                raise ValueError(f"table {t} hit in cycle {n} reads an undefined format entry")
            if result.error:
                self.errors.setdefault(n + HIT_ERROR_CYCLE, set()).add(t)
            else:
                self.answers.setdefault(n + OP_VALID_CYCLE, {})[t] = result.slice

        # answers due now
        error_bits = sum(1 << t for t in self.errors.pop(n, set()))
        valid_bits = 0
        for t, data in self.answers.pop(n, {}).items():
            valid_bits |= 1 << t
            self.slices[t] = data
        optional = n in self.optional
        self.optional.discard(n)

        self.cycle += 1
        return PortOutputs(n, error_bits, valid_bits, tuple(self.slices),
                           error_bits if optional else 0, valid_bits if optional else 0)


# configuration flits

READ = 0
WRITE = 1


class Flit(NamedTuple):
    head: bool
    data: Optional[int]


@dataclass(frozen=True)
class Header:
    hop: int = 0
    opcode: int = READ
    done: bool = False
    error: bool = False
    length: int = 0
    target: int = 0
    reserved: int = 0
    address: int = 0

    @classmethod
    def unpack(cls, data: int) -> "Header":
        return cls(hop=data >> 58 & 0x3F, opcode=data >> 56 & 0x3, done=bool(data >> 55 & 1),
                   error=bool(data >> 54 & 1), length=data >> 52 & 0x3, target=data >> 47 & 0x1F,
                   reserved=data >> 8 & ((1 << 39) - 1), address=data & 0xFF)

    def pack(self) -> int:
        return (self.hop << 58 | self.opcode << 56 | int(self.done) << 55 | int(self.error) << 54
                | self.length << 52 | self.target << 47 | self.reserved << 8 | self.address)

    def flit(self) -> Flit:
        return Flit(True, self.pack())

    def replace(self, **changes) -> "Header":
        return dataclasses.replace(self, **changes)


def request(*data: int, **fields) -> list:
    return [Header(**fields).flit()] + [Flit(False, value) for value in data]


def target_flits(target: int) -> Optional[int]:
    if 0 <= target <= 6:
        return 1
    if 16 <= target <= 31:
        return 2
    return None


class Illegal(Enum):
    OPCODE = "reserved opcode"
    TARGET = "unknown target"
    LENGTH = "length"
    FORMAT_ADDRESS = "format address bit 7"
    STATUS_WRITE = "status write"


def illegal_reason(header: Header) -> Optional[Illegal]:
    flits = target_flits(header.target)
    if header.opcode not in (READ, WRITE):
        return Illegal.OPCODE
    if flits is None:
        return Illegal.TARGET
    if header.length != (0 if header.opcode == READ else flits):
        return Illegal.LENGTH
    if header.target < 4 and header.address & 0x80:
        return Illegal.FORMAT_ADDRESS
    if header.target == 6 and header.opcode == WRITE:
        return Illegal.STATUS_WRITE
    return None


# configuration stage

class Effect(NamedTuple):
    kind: str
    table: Optional[int] = None
    bank: Optional[int] = None
    address: Optional[int] = None
    value: Optional[int] = None


@dataclass
class StageResult:
    forwarded: list
    effects: list
    state: AdfState
    open_request: Optional[list]


class ConfigStage:
    def __init__(self, state: Optional[AdfState] = None):
        self.state = state if state is not None else AdfState()
        self.header = None
        self.data = []
        self.effects = []

    def reset(self):
        self.state.reset()
        self.header = None
        self.data = []

    def accept(self, flit: Flit) -> list:
        forwarded = []
        if flit.head:
            if self.header is not None:
                forwarded += self.partial()
            self.header = Header.unpack(flit.data)
            self.data = []
        elif self.header is None:
            return forwarded
        else:
            self.data.append(flit.data)

        if len(self.data) == self.header.length:
            forwarded += self.handle(self.header, self.data)
            self.header = None
            self.data = []
        return forwarded

    def partial(self) -> list:
        header = self.header.replace(done=True, error=True, length=len(self.data))
        return [header.flit()] + [Flit(False, value) for value in self.data]

    def handle(self, header: Header, data: list) -> list:
        passed = [Flit(False, value) for value in data]
        if header.done:
            return [header.flit()] + passed
        if header.hop > 0:
            return [header.replace(hop=header.hop - 1).flit()] + passed
        if illegal_reason(header) is not None:
            return [header.replace(done=True, error=True).flit()] + passed
        if header.opcode == READ:
            words = self.read(header.target, header.address)
            return [header.replace(done=True, length=len(words)).flit()] + [Flit(False, w) for w in words]
        self.write(header.target, header.address, data)
        return [header.replace(done=True).flit()] + passed

    def read(self, target: int, address: int) -> list:
        state = self.state
        if target < 4:
            self.finish_bist()
            return [state.read_word(format_macro(target), address)]
        if target == 4:
            return [state.table_enable]
        if target == 5:
            return [state.bist_control]
        if target == 6:
            return [state.bist_status]
        self.finish_bist()
        word = state.read_word(bank_macro(target >> 2 & 3, target & 3), address)
        if word is None:
            return [None, None]
        return [word & ((1 << 64) - 1), word >> 64]

    def write(self, target: int, address: int, data: list):
        state = self.state
        if target < 4:
            self.finish_bist()
            state.write_word(format_macro(target), address, data[0])
            self.effects.append(Effect("format", table=target, address=address, value=data[0]))
        elif target == 4:
            self.finish_bist()
            state.table_enable = data[0] & 0xF
            self.effects.append(Effect("table_enable", value=state.table_enable))
        elif target == 5:
            if data[0] & 1 and not state.bist_running:
                state.table_enable = 0
                state.bist_status = 1
                state.bist_running = True
                self.effects.append(Effect("bist_start"))
        else:
            table, bank = target >> 2 & 3, target & 3
            word = data[0] | data[1] << 64
            self.finish_bist()
            state.write_word(bank_macro(table, bank), address, word)
            self.effects.append(Effect("bank", table=table, bank=bank, address=address, value=word))

    def finish_bist(self):
        if not self.state.bist_running:
            return
        run = march_c_minus(self.state)
        self.state.bist_running = False
        self.state.bist_status = run.status
        self.effects.append(Effect("bist_end", value=run.status))


def run_stage(flits: Sequence[Flit], state: Optional[AdfState] = None) -> StageResult:
    stage = ConfigStage(state)
    forwarded = []
    for flit in flits:
        forwarded += stage.accept(flit)
    open_request = None
    if stage.header is not None:
        open_request = [stage.header.flit()] + [Flit(False, value) for value in stage.data]
    return StageResult(forwarded, stage.effects, stage.state, open_request)


# memory bist

MARCH_C_MINUS = (
    (False, ("w0",)),
    (False, ("r0", "w1")),
    (False, ("r1", "w0")),
    (True, ("r0", "w1")),
    (True, ("r1", "w0")),
    (False, ("r0",)),
)


def background_pattern(checker: bool, address: int, width: int) -> int:
    if not checker:
        return 0
    pattern = 0
    for i in range(width):
        pattern |= ((i + address) & 1) << i
    return pattern


@dataclass(frozen=True)
class BistRun:
    status: int
    operations: tuple
    first_macro: Optional[int]
    first_address: Optional[int]
    sticky: int


def bist_status(done: bool, failed: bool, first_macro: int, first_address: int, sticky: int) -> int:
    status = int(done) << 1 | int(done and not failed) << 2 | int(failed) << 3
    return status | (first_macro & 0x1F) << 4 | (first_address & 0xFF) << 16 | (sticky & 0xFFFFF) << 32


def march_c_minus(state: AdfState) -> BistRun:
    operations = [0] * MACROS
    sticky = 0
    first = None

    for checker in (True, False):
        for descending, element in MARCH_C_MINUS:
            addresses = range(LINES - 1, -1, -1) if descending else range(LINES)
            for address in addresses:
                for operation in element:
                    failing = []
                    for macro in range(MACROS):
                        if address >= macro_depth(macro):
                            continue
                        width = macro_width(macro)
                        pattern = background_pattern(checker, address, width)
                        if operation[1] == "1":
                            pattern ^= (1 << width) - 1
                        if operation[0] == "w":
                            state.write_word(macro, address, pattern)
                        elif state.read_word(macro, address) != pattern:
                            failing.append(macro)
                        operations[macro] += 1
                    for macro in failing:
                        sticky |= 1 << macro
                    if failing and first is None:
                        first = (min(failing), address)

    first_macro, first_address = first if first else (None, None)
    status = bist_status(True, first is not None, first_macro or 0, first_address or 0, sticky)
    return BistRun(status, tuple(operations), first_macro, first_address, sticky)
