# =============================================================================
# zgw_model.py
# Transaction-level reference model of the slice
# =============================================================================

from __future__ import annotations

import random
from dataclasses import dataclass, field

# =============================================================================
# Constants
# =============================================================================

CRC32_POLY_REFLECTED = 0xEDB88320
CRC32_INIT           = 0xFFFFFFFF
CRC32_FINAL_XOR      = 0xFFFFFFFF
CRC32_RESIDUE        = 0xDEBB20E3
CRC16_POLY           = 0x1021
CRC16_INIT           = 0xFFFF
CRC8_POLY            = 0x1D
CRC8_INIT            = 0xFF
CRC8_FINAL_XOR       = 0xFF

SLOTS          = 32
WORDS_PER_SLOT = 64
PDU_MIN_BYTES  = 8
PDU_MAX_BYTES  = 256
AGE_TICK       = 256
QUEUE_DEPTH    = 32

COUNTER_UNSEEN = 255
COUNTER_WRAP   = 255

STREAM_SW  = 0
STREAM_CAN = 1
STREAM_NAMES = ("sw", "can")

BUS_RECEIVE  = 0
BUS_BACKBONE = 1
BUS_LOCAL    = 2
BUS_CAN      = 3
EGRESS_BUSES = (BUS_BACKBONE, BUS_LOCAL, BUS_CAN)
BUS_NAMES    = {BUS_BACKBONE: "BB", BUS_LOCAL: "LOC", BUS_CAN: "CAN"}

PROFILE_CRC32   = 0
PROFILE_CRC16   = 1
PROFILE_CRC8    = 2
PROFILE_CRC32_B = 3

# Register file
BLOCK_ID            = 0x5A475701
REG_ID              = 0x000
REG_STATUS          = 0x004
REG_AGE_LIMIT       = 0x008
REG_BUS_LIMIT       = 0x00C
REG_EGRESS_TIMEOUT  = 0x010
RESET_AGE_LIMIT     = 0x00000040
RESET_BUS_LIMIT     = 0x00102020
RESET_EGRESS_TIMEOUT = 0x00000400
ROUTE_BASE          = 0x0400
COUNTER_BASE        = 0x1000

STATISTICS = (
    ("SW_PDUS",           0x040),
    ("CAN_PDUS",          0x044),
    ("CRC_ERRORS",        0x048),
    ("NO_ROUTE",          0x04C),
    ("CTR_ERRORS",        0x050),
    ("SEG_ERRORS",        0x054),
    ("NO_SLOT",           0x058),
    ("AGED",              0x05C),
    ("BB_SENT",           0x060),
    ("LOC_SENT",          0x064),
    ("CAN_SENT",          0x068),
    ("BB_LIMIT_DROPS",    0x06C),
    ("LOC_LIMIT_DROPS",   0x070),
    ("CAN_LIMIT_DROPS",   0x074),
    ("BB_TIMEOUT_DROPS",  0x078),
    ("LOC_TIMEOUT_DROPS", 0x07C),
    ("CAN_TIMEOUT_DROPS", 0x080),
)
STATISTIC_OFFSETS = dict(STATISTICS)


# =============================================================================
# CRC functions
# =============================================================================

def crc32_update(register: int, data: bytes) -> int:
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 1:
                register = (register >> 1) ^ CRC32_POLY_REFLECTED
            else:
                register >>= 1
    return register


def crc32(data: bytes) -> int:
    return crc32_update(CRC32_INIT, data) ^ CRC32_FINAL_XOR


def crc32_raw(data: bytes) -> int:
    return crc32_update(0, data)


def crc16_ccitt_false(data: bytes) -> int:
    register = CRC16_INIT
    for byte in data:
        register ^= byte << 8
        for _ in range(8):
            if register & 0x8000:
                register = ((register << 1) ^ CRC16_POLY) & 0xFFFF
            else:
                register = (register << 1) & 0xFFFF
    return register


def crc8_sae_j1850(data: bytes) -> int:
    register = CRC8_INIT
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 0x80:
                register = ((register << 1) ^ CRC8_POLY) & 0xFF
            else:
                register = (register << 1) & 0xFF
    return register ^ CRC8_FINAL_XOR


# =============================================================================
# GF(2) arithmetic modulo the CRC-32 polynomial
# =============================================================================

# Values use the bit order of the reflected CRC register: bit 31 holds the
# coefficient of x^0 and bit 0 that of x^31. The polynomial 1 is 0x80000000.
GF_ONE = 0x80000000


def gf_times_x(value: int) -> int:
    if value & 1:
        return (value >> 1) ^ CRC32_POLY_REFLECTED
    return value >> 1


def gf_divide_x(value: int) -> int:
    # The constant term of P is 1, so adding P clears x^0 before the shift
    if value & GF_ONE:
        return (((value ^ CRC32_POLY_REFLECTED) << 1) & 0xFFFFFFFF) | 1
    return (value << 1) & 0xFFFFFFFF


def gf_multiply(a: int, b: int) -> int:
    product = 0
    mask = GF_ONE
    while mask:
        if a & mask:
            product ^= b
        b = gf_times_x(b)
        mask >>= 1
    return product


def gf_x_power(exponent: int) -> int:
    value = GF_ONE
    step = gf_times_x if exponent >= 0 else gf_divide_x
    for _ in range(abs(exponent)):
        value = step(value)
    return value


def byte_power_table(step: int) -> list[int]:
    table = [GF_ONE]
    for _ in range(PDU_MAX_BYTES):
        table.append(gf_multiply(table[-1], step))
    return table


# Constants by byte count, index 0 to 256
X_POWER_8N   = byte_power_table(gf_x_power(8))
X_INVERSE_8E = byte_power_table(gf_x_power(-8))


def segment_term(raw_crc: int, end: int) -> int:
    return gf_multiply(raw_crc, X_INVERSE_8E[end])


def complete_sum(term_sum: int, length: int) -> int:
    return gf_multiply(term_sum ^ CRC32_INIT, X_POWER_8N[length])


def combine(segments: list[tuple[int, bytes]], length: int) -> int:
    term_sum = 0
    for offset, data in segments:
        term_sum ^= segment_term(crc32_raw(data), offset + len(data))
    return complete_sum(term_sum, length)


# =============================================================================
# PDU builder
# =============================================================================

def build_pdu(counter: int, payload: bytes = b"", header: bytes = b"\x00\x00\x00") -> bytes:
    body = bytes([counter]) + header + payload
    return body + crc32(body).to_bytes(4, "little")


def random_pdu(rng: random.Random, length: int, counter: int | None = None) -> bytes:
    if counter is None:
        counter = rng.randrange(255)
    header = bytes(rng.randrange(256) for _ in range(3))
    payload = bytes(rng.randrange(256) for _ in range(length - 8))
    return build_pdu(counter, payload, header)


def split_pdu(length: int, cuts: list[int]) -> list[tuple[int, int, bool]]:
    """Return (offset, length, last) for cut points on 4-byte offsets."""
    bounds = [0] + sorted(set(cuts)) + [length]
    segments = []
    for start, end in zip(bounds, bounds[1:]):
        segments.append((start, end - start, end == length))
    return segments


def random_split(rng: random.Random, length: int, max_segments: int = 8) -> list[tuple[int, int, bool]]:
    candidates = list(range(4, length, 4))
    count = rng.randrange(min(max_segments, len(candidates) + 1))
    return split_pdu(length, rng.sample(candidates, count))


@dataclass
class Word:
    data: int
    sop: bool = False
    eop: bool = False
    bytes: int = 0
    pdu: int = 0
    offset: int = 0
    last: bool = False


def segment_words(pdu_id: int, data: bytes, offset: int, last: bool) -> list[Word]:
    words = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        eop = start + 4 >= len(data)
        words.append(Word(
            data=int.from_bytes(chunk.ljust(4, b"\x00"), "little"),
            sop=start == 0,
            eop=eop,
            bytes=len(chunk) % 4 if eop else 0,
            pdu=pdu_id if start == 0 else 0,
            offset=offset if start == 0 else 0,
            last=last if start == 0 else False,
        ))
    return words


def pdu_segments(pdu_id: int, pdu: bytes, split: list[tuple[int, int, bool]]) -> list[list[Word]]:
    return [segment_words(pdu_id, pdu[offset:offset + size], offset, last)
            for offset, size, last in split]


# =============================================================================
# Verify and egress rules
# =============================================================================

def counter_accepted(received: int, stored: int, window: int) -> bool:
    if received == COUNTER_UNSEEN:
        return False
    if stored == COUNTER_UNSEEN or window == 0:
        return True
    return 1 <= (received - stored) % COUNTER_WRAP <= window


def counter_advance(value: int) -> int:
    return 0 if value >= 254 else value + 1


def trailer(profile: int, body: bytes) -> bytes:
    if profile == PROFILE_CRC16:
        value = crc16_ccitt_false(body)
        return bytes([value >> 8, value & 0xFF, 0, 0])
    if profile == PROFILE_CRC8:
        return bytes([crc8_sae_j1850(body), 0, 0, 0])
    return crc32(body).to_bytes(4, "little")


def route_entry(mask: int, profiles: tuple[int, int, int] = (0, 0, 0), window: int = 0,
                valid: bool = True) -> int:
    entry = mask & 0x7
    entry |= (profiles[0] & 3) << 4
    entry |= (profiles[1] & 3) << 6
    entry |= (profiles[2] & 3) << 8
    entry |= (window & 0xFF) << 16
    entry |= int(valid) << 31
    return entry


# =============================================================================
# Slot, stream and queue state
# =============================================================================

@dataclass
class Slot:
    index: int
    free: bool = True
    mapped: bool = False
    pdu: int = 0
    stream: int = 0
    word_map: int = 0
    length: int | None = None
    last_seen: bool = False
    term_sum: int = 0
    segments: int = 0
    age: int = 0
    open_segment: bool = False
    dropped: bool = False
    pending: int = 0
    payload: bytearray = field(default_factory=lambda: bytearray(PDU_MAX_BYTES))

    def take(self, pdu: int, stream: int) -> None:
        self.free = False
        self.mapped = True
        self.pdu = pdu
        self.stream = stream
        self.word_map = 0
        self.length = None
        self.last_seen = False
        self.term_sum = 0
        self.segments = 0
        self.age = 0
        self.open_segment = False
        self.dropped = False
        self.pending = 0
        self.payload = bytearray(PDU_MAX_BYTES)


IDLE    = "idle"
OPEN    = "open"
DISCARD = "discard"


@dataclass
class StreamState:
    mode: str = IDLE
    slot: Slot | None = None
    word_index: int = 0
    offset: int = 0
    last: bool = False
    data: bytearray = field(default_factory=bytearray)


@dataclass
class Descriptor:
    stream: int
    crc_ok: bool
    counter: int
    length: int
    pdu: int
    slot: int

    def word(self) -> int:
        return (self.stream << 31 | int(self.crc_ok) << 30 | self.counter << 22
                | self.length << 13 | self.pdu << 5 | self.slot)


@dataclass
class Queued:
    slot: int
    pdu: int
    profile: int


@dataclass
class Frame:
    bus: int
    pdu: int
    data: bytes

    def words(self) -> list[Word]:
        words = []
        for start in range(0, len(self.data), 4):
            chunk = self.data[start:start + 4]
            eop = start + 4 >= len(self.data)
            words.append(Word(
                data=int.from_bytes(chunk.ljust(4, b"\x00"), "little"),
                sop=start == 0,
                eop=eop,
                bytes=len(chunk) % 4 if eop else 0,
                pdu=self.pdu,
            ))
        return words


# =============================================================================
# Slice model
# =============================================================================

class Slice:
    def __init__(self) -> None:
        self.reset()

    # ---------------------------------------------------------------- reset
    def reset(self) -> None:
        self.slots = [Slot(index) for index in range(SLOTS)]
        self.streams = [StreamState(), StreamState()]
        self.routes = [0] * 256
        self.counters = [[COUNTER_UNSEEN] * 4 for _ in range(256)]
        self.queues = {bus: [] for bus in EGRESS_BUSES}
        self.statistics = {name: 0 for name, _ in STATISTICS}
        self.age_limit = RESET_AGE_LIMIT
        self.bus_limit = RESET_BUS_LIMIT
        self.egress_timeout = RESET_EGRESS_TIMEOUT
        self.cycle = 0
        self.descriptors: list[Descriptor] = []
        self.decisions: list[tuple[Descriptor, str]] = []
        self.sent: list[Frame] = []

    # ---------------------------------------------------------------- statistics
    def count(self, name: str, amount: int = 1) -> None:
        self.statistics[name] = (self.statistics[name] + amount) & 0xFFFF

    def free_slots(self) -> int:
        return sum(slot.free for slot in self.slots)

    # ---------------------------------------------------------------- registers
    def write_register(self, address: int, value: int) -> None:
        if address == REG_AGE_LIMIT:
            self.age_limit = value & 0xFFFF
        elif address == REG_BUS_LIMIT:
            self.bus_limit = value & 0x003F3F3F
        elif address == REG_EGRESS_TIMEOUT:
            self.egress_timeout = value & 0xFFFF
        elif ROUTE_BASE <= address < ROUTE_BASE + 0x400:
            self.routes[(address - ROUTE_BASE) >> 2] = value & 0xFFFFFFFF
        elif COUNTER_BASE <= address < COUNTER_BASE + 0x1000:
            entry = (address - COUNTER_BASE) >> 2
            self.counters[entry >> 2][entry & 3] = value & 0xFF

    def read_register(self, address: int) -> int:
        if address == REG_ID:
            return BLOCK_ID
        if address == REG_STATUS:
            return 1 | self.free_slots() << 8
        if address == REG_AGE_LIMIT:
            return self.age_limit
        if address == REG_BUS_LIMIT:
            return self.bus_limit
        if address == REG_EGRESS_TIMEOUT:
            return self.egress_timeout
        for name, offset in STATISTICS:
            if address == offset:
                return self.statistics[name]
        if ROUTE_BASE <= address < ROUTE_BASE + 0x400:
            return self.routes[(address - ROUTE_BASE) >> 2]
        if COUNTER_BASE <= address < COUNTER_BASE + 0x1000:
            entry = (address - COUNTER_BASE) >> 2
            return self.counters[entry >> 2][entry & 3]
        raise ValueError(f"unmapped address 0x{address:04X}")

    def set_route(self, pdu: int, entry: int) -> None:
        self.routes[pdu] = entry

    def bus_limit_of(self, bus: int) -> int:
        field_value = (self.bus_limit >> (8 * (bus - 1))) & 0x3F
        return min(field_value, QUEUE_DEPTH)

    # ---------------------------------------------------------------- slot table
    def lookup(self, pdu: int) -> Slot | None:
        for slot in self.slots:
            if slot.mapped and slot.pdu == pdu:
                return slot
        return None

    def allocate(self, pdu: int, stream: int) -> Slot | None:
        for slot in self.slots:
            if slot.free:
                slot.take(pdu, stream)
                return slot
        return None

    def release(self, slot: Slot) -> None:
        slot.free = True
        slot.mapped = False
        slot.pending = 0

    def drop(self, slot: Slot) -> None:
        slot.mapped = False
        slot.dropped = True
        if not slot.open_segment:
            self.release(slot)

    def close_segment(self, state: StreamState) -> None:
        slot = state.slot
        state.mode = IDLE
        state.slot = None
        if slot is not None:
            slot.open_segment = False
            if slot.dropped:
                self.release(slot)

    def segment_error(self, state: StreamState, word: Word, drop: bool = True) -> None:
        self.count("SEG_ERRORS")
        if drop and state.slot is not None and state.slot.mapped:
            self.drop(state.slot)
        if word.eop:
            self.close_segment(state)
        else:
            state.mode = DISCARD

    # ---------------------------------------------------------------- ingress
    def push_word(self, stream: int, word: Word) -> None:
        state = self.streams[stream]

        if word.sop:
            if state.mode == OPEN:
                self.count("SEG_ERRORS")
                if state.slot.mapped:
                    self.drop(state.slot)
            if state.mode != IDLE:
                self.close_segment(state)
            if not self.start_segment(stream, state, word):
                return
        elif state.mode == IDLE:
            self.count("SEG_ERRORS")
            return
        elif state.mode == DISCARD:
            if word.eop:
                self.close_segment(state)
            return

        self.take_word(state, word)

    def start_segment(self, stream: int, state: StreamState, word: Word) -> bool:
        slot = self.lookup(word.pdu)

        # Checks at _sop, in this order
        if slot is not None and slot.stream != stream:
            self.segment_error(state, word, drop=False)
            return False
        if word.offset % 4:
            state.slot = slot
            if slot is not None:
                slot.open_segment = True
            self.segment_error(state, word)
            return False
        if slot is None:
            slot = self.allocate(word.pdu, stream)
            if slot is None:
                self.count("NO_SLOT")
                state.mode = IDLE if word.eop else DISCARD
                return False
        slot.open_segment = True
        state.slot = slot
        if word.last and slot.last_seen:
            self.segment_error(state, word)
            return False

        slot.last_seen |= word.last
        state.mode = OPEN
        state.word_index = word.offset // 4
        state.offset = word.offset
        state.last = word.last
        state.data = bytearray()
        return True

    def take_word(self, state: StreamState, word: Word) -> None:
        slot = state.slot
        index = state.word_index
        valid = word.bytes if (word.eop and word.bytes) else 4

        if index >= WORDS_PER_SLOT:
            self.segment_error(state, word)
            return
        if slot.word_map >> index & 1:
            self.segment_error(state, word)
            return
        if slot.length is not None and 4 * index >= slot.length:
            self.segment_error(state, word)
            return
        if valid < 4 and not state.last:
            self.segment_error(state, word)
            return

        chunk = word.data.to_bytes(4, "little")[:valid]
        slot.payload[4 * index:4 * index + valid] = chunk
        slot.word_map |= 1 << index
        state.data += chunk
        state.word_index += 1

        if word.eop:
            self.end_segment(state)

    def end_segment(self, state: StreamState) -> None:
        slot = state.slot
        end = state.offset + len(state.data)
        slot.term_sum ^= segment_term(crc32_raw(bytes(state.data)), end)
        slot.segments += 1
        last = state.last
        self.close_segment(state)

        if last:
            slot.length = end
            beyond = slot.word_map >> ((end + 3) // 4)
            if end < PDU_MIN_BYTES or beyond:
                self.count("SEG_ERRORS")
                self.drop(slot)
                return

        if slot.length is not None and slot.word_map == (1 << ((slot.length + 3) // 4)) - 1:
            self.complete(slot)

    def push_segment(self, stream: int, words: list[Word]) -> None:
        for word in words:
            self.push_word(stream, word)

    def push_pdu(self, stream: int, pdu_id: int, pdu: bytes,
                 split: list[tuple[int, int, bool]] | None = None) -> None:
        if split is None:
            split = split_pdu(len(pdu), [])
        for words in pdu_segments(pdu_id, pdu, split):
            self.push_segment(stream, words)

    # ---------------------------------------------------------------- ageing
    def tick(self, cycles: int) -> None:
        start = self.cycle
        self.cycle += cycles
        for _ in range(self.cycle // AGE_TICK - start // AGE_TICK):
            for slot in self.slots:
                if not slot.mapped:
                    continue
                slot.age += 1
                if self.age_limit and slot.age > self.age_limit:
                    self.count("AGED")
                    self.drop(slot)
                    for state in self.streams:
                        if state.slot is slot and state.mode == OPEN:
                            state.mode = DISCARD

    # ---------------------------------------------------------------- completion
    def complete(self, slot: Slot) -> None:
        register = complete_sum(slot.term_sum, slot.length)
        descriptor = Descriptor(
            stream=slot.stream,
            crc_ok=register == CRC32_RESIDUE,
            counter=slot.payload[0],
            length=slot.length,
            pdu=slot.pdu,
            slot=slot.index,
        )
        slot.mapped = False
        self.count("SW_PDUS" if slot.stream == STREAM_SW else "CAN_PDUS")
        self.descriptors.append(descriptor)
        self.verify(descriptor)

    # ---------------------------------------------------------------- verify
    def verify(self, descriptor: Descriptor) -> str:
        slot = self.slots[descriptor.slot]
        route = self.routes[descriptor.pdu]
        mask = route & 0x7
        window = (route >> 16) & 0xFF
        stored = self.counters[descriptor.pdu][BUS_RECEIVE]

        if not descriptor.crc_ok:
            outcome = "CRC_ERRORS"
        elif not (route >> 31) or mask == 0:
            outcome = "NO_ROUTE"
        elif not counter_accepted(descriptor.counter, stored, window):
            outcome = "CTR_ERRORS"
        else:
            outcome = "pass"
        self.decisions.append((descriptor, outcome))

        if outcome != "pass":
            self.count(outcome)
            self.release(slot)
            return outcome

        self.counters[descriptor.pdu][BUS_RECEIVE] = descriptor.counter
        for bus in EGRESS_BUSES:
            if not mask >> (bus - 1) & 1:
                continue
            if len(self.queues[bus]) >= self.bus_limit_of(bus):
                self.count(f"{BUS_NAMES[bus]}_LIMIT_DROPS")
                continue
            profile = (route >> (4 + 2 * (bus - 1))) & 3
            self.queues[bus].append(Queued(slot.index, descriptor.pdu, profile))
            slot.pending |= 1 << (bus - 1)
        if not slot.pending:
            self.release(slot)
        return outcome

    # ---------------------------------------------------------------- egress
    def send(self, bus: int) -> Frame | None:
        if not self.queues[bus]:
            return None
        entry = self.queues[bus].pop(0)
        slot = self.slots[entry.slot]
        length = slot.length

        value = counter_advance(self.counters[entry.pdu][bus])
        self.counters[entry.pdu][bus] = value
        body = bytes([value]) + bytes(slot.payload[1:length - 4])
        frame = Frame(bus, entry.pdu, body + trailer(entry.profile, body))

        self.count(f"{BUS_NAMES[bus]}_SENT")
        self.sent.append(frame)
        self.finish(slot, bus)
        return frame

    def drain(self) -> dict[int, list[Frame]]:
        frames = {bus: [] for bus in EGRESS_BUSES}
        for bus in EGRESS_BUSES:
            while self.queues[bus]:
                frames[bus].append(self.send(bus))
        return frames

    def flush(self, bus: int) -> int:
        flushed = self.queues[bus]
        self.queues[bus] = []
        for entry in flushed:
            self.count(f"{BUS_NAMES[bus]}_TIMEOUT_DROPS")
            self.finish(self.slots[entry.slot], bus)
        return len(flushed)

    def finish(self, slot: Slot, bus: int) -> None:
        slot.pending &= ~(1 << (bus - 1))
        if not slot.pending:
            self.release(slot)
