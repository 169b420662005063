from dataclasses import dataclass, field

WINDOW_BYTES = 64
SEGMENT_BYTES = 32
VECTOR_BYTES = 24
ENTRIES = 32
MATCH_WORDS = 256

END_FINAL = 0
END_MISS = 1
END_OVERRUN = 2
END_LIMIT = 3

# REGISTER MAP
ID_VALUE = 0x50525331
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_PARSE_CFG = 0x0008
REG_STATUS = 0x000C
REG_BIST_FAIL_MAP = 0x0010
MATCH_BASE = 0x1000
MATCH_STRIDE = 0x0400
ACTION_BASE = 0x2000

COUNTERS = {
    "RX_STARTS": 0x0040,
    "WINDOWS": 0x0044,
    "DROP_NO_CONTEXT": 0x0048,
    "DROP_DISABLED": 0x004C,
    "DROP_RUNT": 0x0050,
    "DROP_EXTRA_START": 0x0054,
    "ERR_FRAMING": 0x0058,
    "VECTORS": 0x005C,
    "LOOKUPS": 0x0060,
    "END_MISS": 0x0064,
    "END_OVERRUN": 0x0068,
    "END_LIMIT": 0x006C,
}

RESP_OKAY = 0
RESP_SLVERR = 2

# A third start in one beat is dropped and, like a runt, opens no packet.
EXTRA_START_OPENS_PACKET = False


# ACTIONS AND ENTRIES

@dataclass(frozen=True)
class Action:
    next_state: int = 0
    shift: int = 0
    extract_offset: int = 0
    length: int = 0
    final: bool = False

    def word(self):
        assert 0 <= self.next_state < 256
        assert 0 <= self.shift < 64 and 0 <= self.extract_offset < 64
        assert 0 <= self.length < 16
        return (self.next_state
                | self.shift << 8
                | self.extract_offset << 14
                | self.length << 20
                | int(self.final) << 24)

    @classmethod
    def from_word(cls, word):
        return cls(next_state=word & 0xFF,
                   shift=(word >> 8) & 0x3F,
                   extract_offset=(word >> 14) & 0x3F,
                   length=(word >> 20) & 0xF,
                   final=bool((word >> 24) & 1))


@dataclass(frozen=True)
class Entry:
    values: tuple
    masks: tuple
    action: Action

    def accepts(self, byte_index, value):
        mask = self.masks[byte_index]
        return value & mask == self.values[byte_index] & mask


def exact(state, byte1, byte2, action):
    return Entry((state, byte1, byte2), (0xFF, 0xFF, 0xFF), action)


class Table:
    """Ternary entries, compiled into the match and action words of one bank."""

    def __init__(self, entries=None):
        self.entries = dict(entries or {})

    def copy(self):
        return Table(self.entries)

    def match_words(self):
        words = [[0] * MATCH_WORDS for _ in range(3)]
        for index, entry in self.entries.items():
            for byte_index in range(3):
                for value in range(MATCH_WORDS):
                    if entry.accepts(byte_index, value):
                        words[byte_index][value] |= 1 << index
        return words

    def action_words(self):
        words = [0] * ENTRIES
        for index, entry in self.entries.items():
            words[index] = entry.action.word()
        return words

    def axi_writes(self, after_bist=True):
        """Writes that load this table; after BIST only the nonzero words are needed."""
        writes = []
        for byte_index, words in enumerate(self.match_words()):
            for value, word in enumerate(words):
                if word or not after_bist:
                    writes.append((match_address(byte_index, value), word))
        for index, word in enumerate(self.action_words()):
            if word or not after_bist:
                writes.append((action_address(index), word))
        return writes


class CompiledTable:
    """One bank as the hardware holds it, so lookups go through the compiled words."""

    def __init__(self, table):
        self.match = table.match_words()
        self.actions = table.action_words()

    def lookup(self, key):
        state, byte1, byte2 = key
        vector = self.match[0][state] & self.match[1][byte1] & self.match[2][byte2]
        if vector == 0:
            return None
        lowest = (vector & -vector).bit_length() - 1
        return Action.from_word(self.actions[lowest])


def match_address(byte_index, value):
    return MATCH_BASE + MATCH_STRIDE * byte_index + 4 * value


def action_address(index):
    return ACTION_BASE + 4 * index


# PARSE

@dataclass(frozen=True)
class ParseConfig:
    start_state: int = 0
    start_offset: int = 12
    max_lookups: int = 4

    def word(self):
        return self.start_state | self.start_offset << 8 | self.max_lookups << 16

    def limit(self):
        if self.max_lookups == 0:
            return 1
        return min(self.max_lookups, 8)


@dataclass
class Vector:
    data: bytes = b""
    state: int = 0
    lookups: int = 0
    end: int = END_FINAL
    truncated: bool = False

    def value(self):
        word = int.from_bytes(self.data.ljust(VECTOR_BYTES, b"\0"), "little")
        word |= self.state << 192
        word |= self.lookups << 200
        word |= self.end << 204
        word |= int(self.truncated) << 207
        return word

    @classmethod
    def from_value(cls, word):
        data = (word & ((1 << 192) - 1)).to_bytes(VECTOR_BYTES, "little")
        return cls(data=data,
                   state=(word >> 192) & 0xFF,
                   lookups=(word >> 200) & 0xF,
                   end=(word >> 204) & 0x7,
                   truncated=bool((word >> 207) & 1))


def parse(window, table, config):
    assert len(window) == WINDOW_BYTES
    bank = table if isinstance(table, CompiledTable) else CompiledTable(table)
    state = config.start_state
    offset = config.start_offset
    lookups = 0
    data = bytearray()
    truncated = False

    while True:
        if offset > WINDOW_BYTES - 2:
            end = END_OVERRUN
            break

        key = (state, window[offset], window[offset + 1])
        action = bank.lookup(key)
        lookups += 1
        if action is None:
            end = END_MISS
            break

        first = offset + action.extract_offset
        for position in range(first, first + min(action.length, 8)):
            byte = window[position] if position < WINDOW_BYTES else 0
            if len(data) < VECTOR_BYTES:
                data.append(byte)
            else:
                truncated = True
        state = action.next_state
        offset += action.shift

        if action.final:
            end = END_FINAL
            break
        if lookups >= config.limit():
            end = END_LIMIT
            break

    return Vector(bytes(data), state, lookups, end, truncated)


# RECEIVE BUS

@dataclass
class Counters:
    values: dict = field(default_factory=lambda: dict.fromkeys(COUNTERS, 0))

    def add(self, name, amount=1):
        self.values[name] = (self.values[name] + amount) & 0xFFFFFFFF

    def count_vector(self, vector):
        self.add("VECTORS")
        self.add("LOOKUPS", vector.lookups)
        if vector.end == END_MISS:
            self.add("END_MISS")
        elif vector.end == END_OVERRUN:
            self.add("END_OVERRUN")
        elif vector.end == END_LIMIT:
            self.add("END_LIMIT")


class Ingress:
    """Window rules of the receive bus, beat by beat."""

    def __init__(self):
        self.counters = Counters()
        self.reset()

    def reset(self):
        self.open = False
        self.held = None

    def beat(self, sop, eop, segments):
        """Returns the windows cut from one valid beat, oldest first."""
        windows = []
        if self.held is not None:
            windows.append(self.held + segments[0])
            self.held = None

        starts = 0
        for index in range(4):
            if sop >> index & 1:
                self.counters.add("RX_STARTS")
                starts += 1
                if starts > 2:
                    self.counters.add("DROP_EXTRA_START")
                    self.open = self.open or EXTRA_START_OPENS_PACKET
                    continue
                if self.open:
                    self.counters.add("ERR_FRAMING")
                    self.open = False
                if eop >> index & 1:
                    self.counters.add("DROP_RUNT")
                    continue
                self.open = True
                if index < 3:
                    windows.append(segments[index] + segments[index + 1])
                else:
                    self.held = segments[3]
            elif eop >> index & 1:
                if self.open:
                    self.open = False
                else:
                    self.counters.add("ERR_FRAMING")

        assert len(windows) <= 2, "more than two windows in one beat"
        return windows


# BLOCK

class Block:
    """Registers, tables and windows as software and the receive bus see them."""

    def __init__(self):
        self.match = [[0] * MATCH_WORDS for _ in range(3)]
        self.actions = [0] * ENTRIES
        self.ingress = Ingress()
        self.core_reset()

    @property
    def counters(self):
        return self.ingress.counters

    def core_reset(self):
        self.ingress = Ingress()
        self.enabled = False
        self.config = ParseConfig()
        self.bist_done = False
        self.bist_pending = False

    def bank(self):
        bank = CompiledTable(Table())
        bank.match = [list(words) for words in self.match]
        bank.actions = list(self.actions)
        return bank

    def load(self, table):
        self.match = table.match_words()
        self.actions = table.action_words()

    def run_bist(self):
        self.match = [[0] * MATCH_WORDS for _ in range(3)]
        self.actions = [0] * ENTRIES
        self.enabled = False
        self.bist_done = True
        self.bist_pending = False

    # AXI

    def write(self, address, data, strobe=0xF):
        if strobe != 0xF or address % 4:
            return RESP_SLVERR
        if address == REG_CTRL:
            self.enabled = bool(data & 1)
            if data & 2:
                self.enabled = False
                self.bist_pending = True
            return RESP_OKAY
        if address == REG_PARSE_CFG:
            self.config = ParseConfig(data & 0xFF, (data >> 8) & 0x3F, (data >> 16) & 0xF)
            return RESP_OKAY
        table_address = (MATCH_BASE <= address < MATCH_BASE + 3 * MATCH_STRIDE
                         or ACTION_BASE <= address < ACTION_BASE + 4 * ENTRIES)
        if table_address and self.bist_pending:
            return RESP_SLVERR
        if MATCH_BASE <= address < MATCH_BASE + 3 * MATCH_STRIDE:
            byte_index, word = divmod(address - MATCH_BASE, MATCH_STRIDE)
            self.match[byte_index][word // 4] = data & 0xFFFFFFFF
            return RESP_OKAY
        if ACTION_BASE <= address < ACTION_BASE + 4 * ENTRIES:
            self.actions[(address - ACTION_BASE) // 4] = data & 0x1FFFFFF
            return RESP_OKAY
        return RESP_SLVERR

    def read(self, address):
        """Read response and data on a quiet block, with every context retired."""
        if address % 4:
            return RESP_SLVERR, 0
        if address == REG_ID:
            return RESP_OKAY, ID_VALUE
        if address == REG_CTRL:
            return RESP_OKAY, int(self.enabled)
        if address == REG_PARSE_CFG:
            return RESP_OKAY, self.config.word()
        if address == REG_STATUS:
            return RESP_OKAY, int(self.bist_done) << 1
        if address == REG_BIST_FAIL_MAP:
            return RESP_OKAY, 0
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return RESP_OKAY, self.counters.values[name]
        return RESP_SLVERR, 0

    # RECEIVE BUS

    def beat(self, sop, eop, segments):
        """Windows of one valid beat, each with the vector that its parse gives now."""
        results = []
        bank = self.bank()
        for window in self.ingress.beat(sop, eop, segments):
            vector = parse(window, bank, self.config)
            if self.enabled:
                self.counters.add("WINDOWS")
                self.counters.count_vector(vector)
            else:
                self.counters.add("DROP_DISABLED")
            results.append((window, vector))
        return results
