"""Reference model of the prs parser block, as seen at its ports."""

from dataclasses import dataclass, field

ROWS = 32
PORTS = 16
BANKS = 2
CONTAINERS = 32
HEAD_BYTES = 128
BEAT_BYTES = 64
MAX_TRANSITIONS = 8
ENGINES = 4

ACCEPT_STATE = 62
REJECT_STATE = 63

# endings (out_error)
ACCEPT = 0
REJECT = 1
NO_MATCH = 2
DEPTH = 3
KEY_BEYOND_PACKET = 4
KEY_BEYOND_HEAD = 5
FIELD_BEYOND_PACKET = 6
FIELD_BEYOND_HEAD = 7
FRAMING = 8

ENDING_NAMES = [
    "ACCEPT", "REJECT", "NO_MATCH", "DEPTH", "KEY_BEYOND_PACKET",
    "KEY_BEYOND_HEAD", "FIELD_BEYOND_PACKET", "FIELD_BEYOND_HEAD", "FRAMING",
]

# AXI responses
OKAY = 0
SLVERR = 2

# register map
BLOCK_ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
ENGINES_REG = 0x000C
HEADS_IN = 0x0010
HEADS_OUT = 0x0014
BEATS_DROPPED = 0x0018
FRAMING_ERRORS = 0x001C
PARSE_ERRORS = 0x0020
NO_MATCHES = 0x0024
START_BASE = 0x0100
RULE_BASE = 0x1000
EXTRACT_BASE = 0x2000

BLOCK_ID_VALUE = 0x50525301
COUNTER_ADDRESSES = (HEADS_IN, HEADS_OUT, BEATS_DROPPED, FRAMING_ERRORS, PARSE_ERRORS, NO_MATCHES)

STATUS_IDLE = 1 << 0
STATUS_PROGRAMS_LOST = 1 << 3


def start_address(bank, port):
    return START_BASE + 0x40 * bank + 4 * port


def rule_address(row, word):
    return RULE_BASE + 0x10 * row + 4 * word


def extract_address(engine, bank, row):
    return EXTRACT_BASE + 0x100 * engine + 0x80 * bank + 4 * row


def start_entry(state, key_offset):
    return (state & 0x3F) | (key_offset & 0x1F) << 8


class UndefinedOutcome(Exception):
    """The interface leaves the result of this head open (for example an
    extract word that was never written, or engines that disagree)."""


@dataclass
class Rule:
    key_value: int = 0
    key_mask: int = 0
    state_value: int = 0
    state_mask: int = 0
    valid: int = 0
    next_state: int = 0
    key_offset: int = 0
    advance: int = 0

    def matches(self, bank, state, key):
        return (self.valid >> bank & 1 == 1
                and (state ^ self.state_value) & self.state_mask == 0
                and (key ^ self.key_value) & self.key_mask == 0)

    def key_word(self):
        return (self.key_value & 0xFFFF) | (self.key_mask & 0xFFFF) << 16

    def state_word(self):
        return ((self.state_value & 0x3F) | (self.state_mask & 0x3F) << 8
                | (self.valid & 3) << 16)

    def action_word(self):
        return ((self.next_state & 0x3F) | (self.key_offset & 0x1F) << 8
                | (self.advance & 0x3F) << 16)

    @classmethod
    def from_words(cls, key, state, action):
        return cls(key_value=key & 0xFFFF, key_mask=key >> 16 & 0xFFFF,
                   state_value=state & 0x3F, state_mask=state >> 8 & 0x3F,
                   valid=state >> 16 & 3, next_state=action & 0x3F,
                   key_offset=action >> 8 & 0x1F, advance=action >> 16 & 0x3F)


@dataclass(frozen=True)
class Field:
    enable: bool = False
    container: int = 0
    offset: int = 0
    width: int = 0

    @classmethod
    def decode(cls, bits):
        return cls(enable=bool(bits >> 13 & 1), container=bits >> 8 & 0x1F,
                   offset=bits >> 3 & 0x1F, width=bits & 7)

    def encode(self):
        if not self.enable:
            return 0
        return 1 << 13 | (self.container & 0x1F) << 8 | (self.offset & 0x1F) << 3 | (self.width & 7)

    @property
    def bits(self):
        return 2 * (self.width + 1)

    def last_byte(self, cursor):
        return cursor + self.offset + (1 if self.width >= 4 else 0)

    def value(self, head, cursor):
        position = cursor + self.offset
        if self.width <= 3:
            return head[position] >> (8 - self.bits)
        return (head[position] << 8 | head[position + 1]) >> (16 - self.bits)


def field_of(container, offset, width):
    return Field(True, container, offset, width)


def extract_word(field0=Field(), field1=Field()):
    return field0.encode() | field1.encode() << 14


@dataclass
class Step:
    """One transition of a parse, kept for checking and for debugging."""
    row: int
    state: int
    cursor: int
    key_position: int
    key: int


@dataclass
class Vector:
    error: int
    mask: int = 0
    containers: list = field(default_factory=lambda: [0] * CONTAINERS)
    steps: list = field(default_factory=list, compare=False)

    @property
    def data(self):
        value = 0
        for index, container in enumerate(self.containers):
            value |= (container & 0xFFFF) << (16 * index)
        return value

    @property
    def transitions(self):
        return len(self.steps)

    def __str__(self):
        return (f"{ENDING_NAMES[self.error]} after {self.transitions} mask {self.mask:08x} "
                f"data {self.data:0128x}")


def beyond_code(last_byte, in_len, packet_code, head_code):
    return packet_code if last_byte >= in_len else head_code


def parse(head, in_len, start_state, start_key_offset, rules, bank, program):
    """Parse one head. `program(row)` returns the extract word {bank, row}
    of the engine that parses the head."""
    length = min(in_len, HEAD_BYTES)
    vector = Vector(error=ACCEPT)
    state = start_state
    cursor = 0
    position = start_key_offset

    # start entry
    if state == ACCEPT_STATE or state == REJECT_STATE:
        vector.error = ACCEPT if state == ACCEPT_STATE else REJECT
        return vector
    if position + 1 >= length:
        vector.error = beyond_code(position + 1, in_len, KEY_BEYOND_PACKET, KEY_BEYOND_HEAD)
        return vector

    for _ in range(MAX_TRANSITIONS):
        # match
        key = head[position] << 8 | head[position + 1]
        row = next((index for index, rule in enumerate(rules)
                    if rule.matches(bank, state, key)), None)
        if row is None:
            vector.error = NO_MATCH
            return vector
        rule = rules[row]
        vector.steps.append(Step(row, state, cursor, position, key))

        # extract
        word = program(row)
        fields = [Field.decode(word & 0x3FFF), Field.decode(word >> 14 & 0x3FFF)]
        for item in fields:
            if item.enable and item.last_byte(cursor) >= length:
                vector.error = beyond_code(item.last_byte(cursor), in_len,
                                           FIELD_BEYOND_PACKET, FIELD_BEYOND_HEAD)
                return vector
        for item in fields:
            if item.enable:
                vector.containers[item.container] = item.value(head, cursor)
                vector.mask |= 1 << item.container

        # next state and key
        state = rule.next_state
        cursor += rule.advance
        if state == ACCEPT_STATE or state == REJECT_STATE:
            vector.error = ACCEPT if state == ACCEPT_STATE else REJECT
            return vector
        position = cursor + rule.key_offset
        if position + 1 >= length:
            vector.error = beyond_code(position + 1, in_len, KEY_BEYOND_PACKET, KEY_BEYOND_HEAD)
            return vector

    vector.error = DEPTH
    return vector


@dataclass
class OpenHead:
    port: int
    in_len: int
    bank: int
    start: int
    beat0: bytes


class Prs:
    """The block without timing: configuration writes and reads, beats in,
    header vectors out in arrival order. Every vector is taken at once."""

    def __init__(self, engines=ENGINES):
        self.engines = engines
        self.programs = [[[None] * ROWS for _ in range(BANKS)] for _ in range(engines)]
        self.reset_core()

    def reset_core(self):
        self.rules = [Rule() for _ in range(ROWS)]
        self.staged_key = 0
        self.staged_state = 0
        self.starts = [[0] * PORTS for _ in range(BANKS)]
        self.control = 0
        self.programs_lost = False
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.open_head = None

    @property
    def bank(self):
        return self.control & 1

    def memory_bist(self):
        for engine in self.programs:
            for bank in engine:
                bank[:] = [None] * ROWS
        self.programs_lost = True

    # configuration port

    def _decode(self, address):
        """Register name and indices for a mapped, aligned address, else None."""
        if address & 3 or not 0 <= address <= 0xFFFF:
            return None
        if address in (BLOCK_ID, CONTROL, STATUS, ENGINES_REG) or address in COUNTER_ADDRESSES:
            return (address,)
        if START_BASE <= address < START_BASE + 0x40 * BANKS:
            offset = address - START_BASE
            return ("start", offset >> 6, (offset & 0x3F) >> 2)
        if RULE_BASE <= address < RULE_BASE + 0x10 * ROWS:
            offset = address - RULE_BASE
            if offset & 0xF == 0xC:
                return None
            return ("rule", offset >> 4, (offset & 0xF) >> 2)
        if EXTRACT_BASE <= address < EXTRACT_BASE + 0x100 * ENGINES:
            offset = address - EXTRACT_BASE
            return ("extract", offset >> 8, (offset >> 7) & 1, (offset & 0x7F) >> 2)
        return None

    def write(self, address, data, strobe=0xF):
        target = self._decode(address)
        if target is None or strobe != 0xF:
            return SLVERR
        data &= 0xFFFFFFFF
        if target[0] == CONTROL:
            self.control = data & 3
        elif target[0] == STATUS:
            if data & STATUS_PROGRAMS_LOST:
                self.programs_lost = False
        elif target[0] == "start":
            _, bank, port = target
            self.starts[bank][port] = data & 0x1F3F
        elif target[0] == "rule":
            _, row, word = target
            if word == 0:
                self.staged_key = data
            elif word == 1:
                self.staged_state = data & 0x33F3F
            else:
                self.rules[row] = Rule.from_words(self.staged_key, self.staged_state, data)
        elif target[0] == "extract":
            _, engine, bank, row = target
            if engine >= self.engines:
                return SLVERR
            self.programs[engine][bank][row] = data & 0xFFFFFFF
        else:
            return SLVERR
        return OKAY

    def read(self, address):
        target = self._decode(address)
        if target is None:
            return SLVERR, 0
        if target[0] == BLOCK_ID:
            return OKAY, BLOCK_ID_VALUE
        if target[0] == CONTROL:
            return OKAY, self.control
        if target[0] == STATUS:
            return OKAY, self.status()
        if target[0] == ENGINES_REG:
            return OKAY, self.engines
        if target[0] in self.counters:
            return OKAY, self.counters[target[0]]
        if target[0] == "start":
            return OKAY, self.starts[target[1]][target[2]]
        if target[0] == "rule":
            rule = self.rules[target[1]]
            return OKAY, (rule.key_word(), rule.state_word(), rule.action_word())[target[2]]
        _, engine, bank, row = target
        if engine >= self.engines:
            return SLVERR, 0
        word = self.programs[engine][bank][row]
        if word is None:
            raise UndefinedOutcome(f"read of unwritten extract word {engine}/{bank}/{row}")
        return OKAY, word

    def status(self):
        value = STATUS_PROGRAMS_LOST if self.programs_lost else 0
        if self.open_head is None:
            value |= STATUS_IDLE
        else:
            value |= 2 << self.open_head.bank
        return value

    # head input

    def program_for(self, bank):
        """Extract word lookup for one head. The engine that takes a head is
        not visible at the ports, so every engine must hold the same word."""
        def lookup(row):
            words = {engine[bank][row] for engine in self.programs}
            if None in words:
                raise UndefinedOutcome(f"extract word bank {bank} row {row} not written")
            if len(words) > 1:
                raise UndefinedOutcome(f"engines disagree on extract word bank {bank} row {row}")
            return words.pop()
        return lookup

    def _count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & 0xFFFFFFFF

    def _deliver(self, vector):
        self._count(HEADS_OUT)
        if vector.error != ACCEPT:
            self._count(PARSE_ERRORS)
        if vector.error == NO_MATCH:
            self._count(NO_MATCHES)
        return vector

    def beat(self, sop, port, in_len, data):
        """One beat taken at the input. Returns the vectors that it completes."""
        assert len(data) == BEAT_BYTES
        out = []
        if self.open_head is not None:
            if not sop:
                head = self.open_head
                self.open_head = None
                out.append(self._deliver(parse(head.beat0 + bytes(data), head.in_len,
                                               head.start & 0x3F, head.start >> 8 & 0x1F,
                                               self.rules, head.bank, self.program_for(head.bank))))
                return out
            self.open_head = None
            self._count(FRAMING_ERRORS)
            out.append(self._deliver(Vector(error=FRAMING)))
        elif not sop:
            self._count(BEATS_DROPPED)
            return out

        # beat 0: bank and start entry are taken now
        self._count(HEADS_IN)
        bank = self.bank
        self.open_head = OpenHead(port & 0xF, in_len & 0x3FFF, bank,
                                  self.starts[bank][port & 0xF], bytes(data))
        return out
