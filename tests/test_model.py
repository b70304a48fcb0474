# =============================================================================
# test_model.py
# Checks of the transaction-level reference model
# =============================================================================

import binascii
import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import zgw_model as zgw  # noqa: E402
from zgw_model import Slice, Word  # noqa: E402

SW = zgw.STREAM_SW
CAN = zgw.STREAM_CAN
CHECK_INPUT = b"123456789"


def crc8_table_reference(data: bytes) -> int:
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = ((value << 1) ^ 0x1D) & 0xFF if value & 0x80 else (value << 1) & 0xFF
        table.append(value)
    register = 0xFF
    for byte in data:
        register = table[register ^ byte]
    return register ^ 0xFF


def routed_slice(pdu_ids=range(256), mask=0b001, profiles=(0, 0, 0), window=0) -> Slice:
    model = Slice()
    for pdu_id in pdu_ids:
        model.set_route(pdu_id, zgw.route_entry(mask, profiles, window))
    return model


def outcomes(model: Slice) -> list[str]:
    return [outcome for _, outcome in model.decisions]


def segment(pdu_id, pdu, offset, length, last):
    return zgw.segment_words(pdu_id, pdu[offset:offset + length], offset, last)


# =============================================================================
# CRC check values
# =============================================================================

def test_crc32_check_value():
    assert zgw.crc32(CHECK_INPUT) == 0xCBF43926


def test_crc16_ccitt_false_check_value():
    assert zgw.crc16_ccitt_false(CHECK_INPUT) == 0x29B1


def test_crc8_sae_j1850_check_value():
    assert zgw.crc8_sae_j1850(CHECK_INPUT) == 0x4B


def test_crcs_match_independent_implementations():
    rng = random.Random(11)
    for _ in range(100):
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 260)))
        assert zgw.crc32(data) == zlib.crc32(data)
        assert zgw.crc16_ccitt_false(data) == binascii.crc_hqx(data, 0xFFFF)
        assert zgw.crc8_sae_j1850(data) == crc8_table_reference(data)


def test_crc32_register_ends_at_residue():
    rng = random.Random(12)
    for length in range(8, 257, 7):
        pdu = zgw.random_pdu(rng, length)
        assert zgw.crc32_update(zgw.CRC32_INIT, pdu) == zgw.CRC32_RESIDUE
        bad = bytearray(pdu)
        bad[rng.randrange(length)] ^= 1 << rng.randrange(8)
        assert zgw.crc32_update(zgw.CRC32_INIT, bytes(bad)) != zgw.CRC32_RESIDUE


# =============================================================================
# GF(2) constants and bit order
# =============================================================================

def test_byte_power_constants_are_inverse():
    for count in range(zgw.PDU_MAX_BYTES + 1):
        product = zgw.gf_multiply(zgw.X_POWER_8N[count], zgw.X_INVERSE_8E[count])
        assert product == zgw.GF_ONE


def test_multiply_by_x8n_equals_zero_bytes_through_register():
    # Ties the bit order of the constants to the hardware register
    rng = random.Random(13)
    for count in (0, 1, 4, 8, 33, 255, 256):
        value = rng.getrandbits(32)
        assert zgw.gf_multiply(value, zgw.X_POWER_8N[count]) == zgw.crc32_update(value, bytes(count))


def test_multiply_is_commutative_and_distributive():
    rng = random.Random(14)
    for _ in range(50):
        a, b, c = (rng.getrandbits(32) for _ in range(3))
        assert zgw.gf_multiply(a, b) == zgw.gf_multiply(b, a)
        assert zgw.gf_multiply(a, b ^ c) == zgw.gf_multiply(a, b) ^ zgw.gf_multiply(a, c)


def test_known_constants():
    assert zgw.X_POWER_8N[0] == zgw.GF_ONE
    assert zgw.X_POWER_8N[1] == 0x00800000
    assert zgw.X_POWER_8N[4] == zgw.CRC32_POLY_REFLECTED


# =============================================================================
# CRC combine
# =============================================================================

def test_combine_over_random_pdus_with_shuffled_segments():
    rng = random.Random(2026)
    model = routed_slice()
    for number in range(200):
        length = rng.randrange(8, 257)
        pdu = zgw.random_pdu(rng, length)
        split = zgw.random_split(rng, length)
        rng.shuffle(split)

        term_sum = 0
        for offset, size, _ in split:
            raw = zgw.crc32_raw(pdu[offset:offset + size])
            term_sum ^= zgw.segment_term(raw, offset + size)
        assert zgw.complete_sum(term_sum, length) == zgw.CRC32_RESIDUE

        # Init XORed after the multiply must fail every PDU
        late_init = zgw.gf_multiply(term_sum, zgw.X_POWER_8N[length]) ^ zgw.CRC32_INIT
        assert late_init != zgw.CRC32_RESIDUE

        model.push_pdu(SW, number % 256, pdu, split)
        model.drain()
    assert [descriptor.crc_ok for descriptor in model.descriptors] == [True] * 200


def test_corrupted_pdu_fails_combine():
    rng = random.Random(15)
    model = routed_slice()
    pdu = bytearray(zgw.random_pdu(rng, 40))
    pdu[17] ^= 0x20
    model.push_pdu(SW, 3, bytes(pdu), zgw.split_pdu(40, [12, 28]))
    assert outcomes(model) == ["CRC_ERRORS"]
    assert model.statistics["CRC_ERRORS"] == 1
    assert model.free_slots() == zgw.SLOTS


# =============================================================================
# Verify decision and receive counter
# =============================================================================

@pytest.mark.parametrize("received, stored, window, accepted", [
    (0,   255, 5, True),
    (200, 255, 5, True),
    (255, 255, 5, False),
    (17,  9,   0, True),
    (9,   9,   0, True),
    (255, 9,   0, False),
    (10,  9,   1, True),
    (11,  9,   1, False),
    (9,   9,   3, False),
    (8,   9,   3, False),
    (12,  9,   3, True),
    (0,   254, 1, True),
    (1,   254, 2, True),
    (254, 253, 1, True),
    (0,   253, 1, False),
    (253, 254, 254, True),
])
def test_counter_rule(received, stored, window, accepted):
    assert zgw.counter_accepted(received, stored, window) is accepted


def test_replay_is_dropped_and_counter_kept():
    model = routed_slice(window=2)
    pdu = zgw.build_pdu(40, b"payload!")
    model.push_pdu(SW, 1, pdu)
    model.push_pdu(SW, 1, pdu)
    assert outcomes(model) == ["pass", "CTR_ERRORS"]
    assert model.counters[1][zgw.BUS_RECEIVE] == 40
    assert model.statistics["CTR_ERRORS"] == 1


def test_receive_counter_wraps_from_254_to_0():
    model = routed_slice(window=1)
    for counter in (253, 254, 0, 1):
        model.push_pdu(CAN, 2, zgw.build_pdu(counter, b"wrap"))
    model.push_pdu(CAN, 2, zgw.build_pdu(255, b"wrap"))
    assert outcomes(model) == ["pass"] * 4 + ["CTR_ERRORS"]
    assert model.counters[2][zgw.BUS_RECEIVE] == 1


def test_egress_counter_wraps_and_skips_255():
    model = routed_slice(mask=0b111)
    model.counters[4][zgw.BUS_BACKBONE] = 253
    model.counters[4][zgw.BUS_LOCAL] = 254
    sent = {bus: [] for bus in zgw.EGRESS_BUSES}
    for _ in range(3):
        model.push_pdu(SW, 4, zgw.build_pdu(7, b"abcd"))
        for bus, frames in model.drain().items():
            sent[bus] += [frame.data[0] for frame in frames]
    assert sent[zgw.BUS_BACKBONE] == [254, 0, 1]
    assert sent[zgw.BUS_LOCAL] == [0, 1, 2]
    assert sent[zgw.BUS_CAN] == [0, 1, 2]


def test_failures_in_priority_order():
    model = Slice()
    model.set_route(5, zgw.route_entry(0b001, valid=False))
    bad = bytearray(zgw.build_pdu(255, b"12345678"))
    bad[6] ^= 1
    model.push_pdu(SW, 5, bytes(bad))
    model.push_pdu(SW, 5, zgw.build_pdu(255, b"12345678"))
    model.set_route(5, zgw.route_entry(0b000))
    model.push_pdu(SW, 5, zgw.build_pdu(3, b"12345678"))
    model.set_route(5, zgw.route_entry(0b001))
    model.push_pdu(SW, 5, zgw.build_pdu(255, b"12345678"))
    assert outcomes(model) == ["CRC_ERRORS", "NO_ROUTE", "NO_ROUTE", "CTR_ERRORS"]
    assert model.counters[5][zgw.BUS_RECEIVE] == zgw.COUNTER_UNSEEN


# =============================================================================
# Egress trailers
# =============================================================================

def expected_trailer(profile: int, body: bytes) -> bytes:
    if profile == zgw.PROFILE_CRC16:
        return binascii.crc_hqx(body, 0xFFFF).to_bytes(2, "big") + b"\x00\x00"
    if profile == zgw.PROFILE_CRC8:
        return bytes([crc8_table_reference(body), 0, 0, 0])
    return zlib.crc32(body).to_bytes(4, "little")


@pytest.mark.parametrize("profile", [0, 1, 2, 3])
def test_trailer_for_each_profile(profile):
    rng = random.Random(100 + profile)
    for length in range(8, 41):
        model = routed_slice(mask=0b111, profiles=(profile, profile, profile))
        pdu = zgw.random_pdu(rng, length, counter=rng.randrange(255))
        model.push_pdu(SW, length, pdu, zgw.random_split(rng, length))
        for bus, frames in model.drain().items():
            (frame,) = frames
            assert len(frame.data) == length
            assert frame.data[0] == 0
            assert frame.data[1:length - 4] == pdu[1:length - 4]
            assert frame.data[length - 4:] == expected_trailer(profile, frame.data[:length - 4])
            assert frame.words()[-1].bytes == length % 4


def test_profiles_differ_per_bus():
    model = routed_slice(mask=0b111, profiles=(1, 2, 0))
    model.push_pdu(SW, 6, zgw.build_pdu(1, b"profiles"))
    frames = model.drain()
    body = frames[zgw.BUS_BACKBONE][0].data[:12]
    assert frames[zgw.BUS_BACKBONE][0].data[12:] == expected_trailer(1, body)
    assert frames[zgw.BUS_LOCAL][0].data[12:] == expected_trailer(2, body)
    assert frames[zgw.BUS_CAN][0].data[12:] == expected_trailer(0, body)


# =============================================================================
# Segment errors
# =============================================================================

def test_offset_not_multiple_of_four():
    model = routed_slice()
    pdu = zgw.build_pdu(1, b"12345678")
    model.push_segment(SW, segment(9, pdu, 0, 8, False))
    words = segment(9, pdu, 8, 8, True)
    words[0].offset = 6
    model.push_segment(SW, words)
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.decisions == []
    assert model.free_slots() == zgw.SLOTS


def test_misaligned_segment_of_new_pdu_takes_no_slot():
    model = routed_slice()
    words = zgw.segment_words(9, bytes(8), 2, False)
    model.push_segment(SW, words[:1])
    assert model.free_slots() == zgw.SLOTS
    model.push_segment(SW, words[1:])
    assert model.statistics["SEG_ERRORS"] == 1


def test_byte_beyond_offset_255():
    model = routed_slice()
    words = zgw.segment_words(9, bytes(12), 248, False)
    model.push_segment(SW, words[:2])
    assert model.statistics["SEG_ERRORS"] == 0
    model.push_segment(SW, words[2:])
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.lookup(9) is None
    assert model.free_slots() == zgw.SLOTS


def test_overlap_drops_pdu_and_discards_rest():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(12))
    model.push_segment(SW, segment(9, pdu, 0, 8, False))
    model.push_segment(SW, segment(9, pdu, 4, 12, False))
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.free_slots() == zgw.SLOTS

    # A later segment starts a new PDU with the same ID, which then ages out
    model.push_segment(SW, segment(9, pdu, 16, 4, True))
    assert model.decisions == []
    assert model.free_slots() == zgw.SLOTS - 1
    model.tick((zgw.RESET_AGE_LIMIT + 1) * zgw.AGE_TICK)
    assert model.statistics["AGED"] == 1
    assert model.free_slots() == zgw.SLOTS


def test_segment_without_last_ends_inside_word():
    model = routed_slice()
    model.push_segment(SW, zgw.segment_words(9, bytes(6), 0, False))
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.free_slots() == zgw.SLOTS


def test_second_segment_with_last():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(8))
    model.push_segment(SW, segment(9, pdu, 12, 4, True))
    model.push_segment(SW, segment(9, pdu, 8, 4, True))
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.free_slots() == zgw.SLOTS


def test_pdu_shorter_than_eight_bytes():
    model = routed_slice()
    model.push_segment(SW, zgw.segment_words(9, bytes(7), 0, True))
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.decisions == []
    assert model.free_slots() == zgw.SLOTS


def test_word_beyond_length_received_before_last():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(8))
    model.push_segment(SW, segment(9, pdu, 12, 4, False))
    model.push_segment(SW, segment(9, pdu, 0, 8, True))
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.free_slots() == zgw.SLOTS


def test_word_beyond_length_received_after_last():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(8))
    model.push_segment(SW, segment(9, pdu, 4, 8, True))
    model.push_segment(SW, segment(9, pdu, 12, 4, False))
    assert model.statistics["SEG_ERRORS"] == 1
    assert model.free_slots() == zgw.SLOTS


def test_pdu_open_on_other_stream():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(8))
    model.push_segment(SW, segment(9, pdu, 0, 8, False))
    model.push_segment(CAN, segment(9, pdu, 8, 8, True))
    assert model.statistics["SEG_ERRORS"] == 1
    model.push_segment(SW, segment(9, pdu, 8, 8, True))
    assert outcomes(model) == ["pass"]
    assert model.descriptors[0].stream == SW


def test_word_with_no_open_segment():
    model = routed_slice()
    model.push_word(SW, Word(data=0x11223344))
    model.push_word(SW, Word(data=0x55667788, eop=True))
    assert model.statistics["SEG_ERRORS"] == 2
    model.push_pdu(SW, 1, zgw.build_pdu(1, bytes(8)))
    assert outcomes(model) == ["pass"]


def test_sop_while_segment_open():
    model = routed_slice()
    first = zgw.build_pdu(1, bytes(8))
    second = zgw.build_pdu(2, bytes(8))
    model.push_segment(SW, segment(9, first, 0, 16, True)[:2])
    model.push_pdu(SW, 10, second)
    assert model.statistics["SEG_ERRORS"] == 1
    assert [descriptor.pdu for descriptor in model.descriptors] == [10]
    assert outcomes(model) == ["pass"]
    model.drain()
    assert model.free_slots() == zgw.SLOTS


def test_no_free_slot():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(8))
    for pdu_id in range(zgw.SLOTS):
        model.push_segment(SW, segment(pdu_id, pdu, 0, 8, False))
    assert model.free_slots() == 0
    model.push_segment(CAN, segment(200, pdu, 0, 16, True))
    assert model.statistics["NO_SLOT"] == 1
    assert model.statistics["SEG_ERRORS"] == 0

    model.push_segment(SW, segment(0, pdu, 8, 8, True))
    model.push_pdu(CAN, 200, pdu)
    assert outcomes(model) == ["pass"]
    model.drain()
    model.push_pdu(CAN, 200, pdu)
    assert outcomes(model) == ["pass", "pass"]


def test_age_limit_bounds():
    for start in (0, 1, 255):
        model = routed_slice()
        model.write_register(zgw.REG_AGE_LIMIT, 3)
        model.tick(start)
        model.push_segment(SW, segment(9, bytes(16), 0, 8, False))
        model.tick(3 * zgw.AGE_TICK)
        assert model.statistics["AGED"] == 0
        model.tick(zgw.AGE_TICK)
        assert model.statistics["AGED"] == 1
        assert model.free_slots() == zgw.SLOTS


def test_age_limit_zero_never_ages():
    model = routed_slice()
    model.write_register(zgw.REG_AGE_LIMIT, 0)
    model.push_segment(SW, segment(9, bytes(16), 0, 8, False))
    model.tick(1 << 20)
    assert model.statistics["AGED"] == 0
    assert model.free_slots() == zgw.SLOTS - 1


def test_aged_pdu_with_open_segment_keeps_slot_until_segment_ends():
    model = routed_slice()
    model.write_register(zgw.REG_AGE_LIMIT, 1)
    words = zgw.segment_words(9, bytes(16), 0, False)
    model.push_segment(SW, words[:2])
    model.tick(2 * zgw.AGE_TICK)
    assert model.statistics["AGED"] == 1
    assert model.free_slots() == zgw.SLOTS - 1
    model.push_segment(SW, words[2:])
    assert model.statistics["SEG_ERRORS"] == 0
    assert model.free_slots() == zgw.SLOTS


# =============================================================================
# Slot reuse and short PDUs
# =============================================================================

def test_same_id_back_to_back():
    rng = random.Random(16)
    model = routed_slice(mask=0b011, window=1)
    first = zgw.random_pdu(rng, 24, counter=20)
    second = zgw.random_pdu(rng, 24, counter=21)
    model.push_pdu(SW, 77, first, zgw.split_pdu(24, [8, 16])[::-1])
    model.push_pdu(SW, 77, second, zgw.split_pdu(24, [12]))
    assert outcomes(model) == ["pass", "pass"]
    assert model.descriptors[0].slot != model.descriptors[1].slot
    for bus, frames in model.drain().items():
        if bus == zgw.BUS_CAN:
            assert frames == []
            continue
        assert [frame.data[4:20] for frame in frames] == [first[4:20], second[4:20]]
        assert [frame.data[0] for frame in frames] == [0, 1]
    assert model.free_slots() == zgw.SLOTS


def test_same_id_next_segment_joins_open_pdu():
    model = routed_slice()
    pdu = zgw.build_pdu(1, bytes(8))
    model.push_segment(SW, segment(77, pdu, 0, 8, False))
    model.push_segment(SW, segment(77, pdu, 0, 8, False))
    assert model.statistics["SEG_ERRORS"] == 1


@pytest.mark.parametrize("cuts", [[], [4]])
def test_eight_byte_pdu(cuts):
    model = routed_slice(mask=0b111, profiles=(0, 1, 2))
    pdu = zgw.build_pdu(9, b"", header=b"\xA1\xB2\xC3")
    model.push_pdu(CAN, 250, pdu, zgw.split_pdu(8, cuts)[::-1])
    assert outcomes(model) == ["pass"]
    assert model.statistics["CAN_PDUS"] == 1
    for bus, (frame,) in model.drain().items():
        profile = {zgw.BUS_BACKBONE: 0, zgw.BUS_LOCAL: 1, zgw.BUS_CAN: 2}[bus]
        assert frame.data[:4] == b"\x00\xA1\xB2\xC3"
        assert frame.data[4:] == expected_trailer(profile, frame.data[:4])
        assert len(frame.words()) == 2


# =============================================================================
# Bus limits, time-out and statistics
# =============================================================================

def test_bus_limit_drops_for_one_bus_only():
    model = routed_slice(mask=0b011)
    model.write_register(zgw.REG_BUS_LIMIT, 0x00200220)
    for pdu_id in range(3):
        model.push_pdu(SW, pdu_id, zgw.build_pdu(1, bytes(8)))
    assert model.statistics["BB_LIMIT_DROPS"] == 0
    assert model.statistics["LOC_LIMIT_DROPS"] == 1
    frames = model.drain()
    assert [frame.pdu for frame in frames[zgw.BUS_BACKBONE]] == [0, 1, 2]
    assert [frame.pdu for frame in frames[zgw.BUS_LOCAL]] == [0, 1]
    assert model.free_slots() == zgw.SLOTS


def test_bus_limit_zero_and_above_32():
    model = routed_slice(mask=0b101)
    model.write_register(zgw.REG_BUS_LIMIT, 0x003F0000)
    assert model.bus_limit_of(zgw.BUS_CAN) == 32
    model.push_pdu(SW, 1, zgw.build_pdu(1, bytes(8)))
    assert model.statistics["BB_LIMIT_DROPS"] == 1
    assert model.statistics["CAN_LIMIT_DROPS"] == 0
    assert [frame.pdu for frame in model.drain()[zgw.BUS_CAN]] == [1]


def test_all_buses_at_limit_release_slot():
    model = routed_slice(mask=0b001)
    model.write_register(zgw.REG_BUS_LIMIT, 0)
    model.push_pdu(SW, 1, zgw.build_pdu(1, bytes(8)))
    assert outcomes(model) == ["pass"]
    assert model.free_slots() == zgw.SLOTS


def test_timeout_flush_counts_and_frees():
    model = routed_slice(mask=0b101)
    for pdu_id in range(4):
        model.push_pdu(SW, pdu_id, zgw.build_pdu(1, bytes(8)))
    assert model.send(zgw.BUS_CAN).pdu == 0
    assert model.flush(zgw.BUS_CAN) == 3
    assert model.statistics["CAN_TIMEOUT_DROPS"] == 3
    assert model.free_slots() == zgw.SLOTS - 4
    model.drain()
    assert model.free_slots() == zgw.SLOTS
    assert model.statistics["BB_SENT"] == 4
    assert model.statistics["CAN_SENT"] == 1


def test_statistics_registers_and_wrap():
    model = routed_slice()
    model.statistics["SW_PDUS"] = 0xFFFF
    model.push_pdu(SW, 1, zgw.build_pdu(1, bytes(8)))
    assert model.read_register(0x040) == 0
    assert model.read_register(zgw.REG_ID) == zgw.BLOCK_ID
    assert model.read_register(zgw.REG_STATUS) == 1 | 31 << 8
    model.drain()
    assert model.read_register(zgw.REG_STATUS) == 1 | 32 << 8


def test_table_access_through_address_map():
    model = Slice()
    model.write_register(zgw.ROUTE_BASE + 4 * 7, zgw.route_entry(0b010, window=4))
    model.write_register(zgw.COUNTER_BASE + 4 * (4 * 7 + zgw.BUS_RECEIVE), 30)
    model.push_pdu(SW, 7, zgw.build_pdu(35, bytes(8)))
    model.push_pdu(SW, 7, zgw.build_pdu(34, bytes(8)))
    assert outcomes(model) == ["CTR_ERRORS", "pass"]
    assert model.read_register(zgw.COUNTER_BASE + 4 * (4 * 7)) == 34


def test_mixed_traffic_drains_to_all_slots_free():
    rng = random.Random(17)
    model = routed_slice(mask=0b111, window=0)
    expected = {bus: [] for bus in zgw.EGRESS_BUSES}
    pending = []
    for number in range(120):
        length = rng.randrange(8, 129)
        pdu = zgw.random_pdu(rng, length)
        split = zgw.random_split(rng, length, max_segments=4)
        rng.shuffle(split)
        pending.append((number % 2, number, pdu, zgw.pdu_segments(number, pdu, split)))

    # Interleave segments of up to four PDUs per stream
    active = {SW: [], CAN: []}
    received = {bus: [] for bus in zgw.EGRESS_BUSES}
    while pending or active[SW] or active[CAN]:
        for stream in (SW, CAN):
            while pending and pending[0][0] == stream and len(active[stream]) < 4:
                active[stream].append(pending.pop(0))
            if active[stream]:
                entry = rng.choice(active[stream])
                model.push_segment(stream, entry[3].pop(0))
                if not entry[3]:
                    active[stream].remove(entry)
                    for bus, frames in model.drain().items():
                        expected[bus].append(entry[1])
                        received[bus] += [frame.pdu for frame in frames]
        if pending and not active[pending[0][0]]:
            active[pending[0][0]].append(pending.pop(0))

    assert model.statistics["SEG_ERRORS"] == 0
    assert model.statistics["SW_PDUS"] + model.statistics["CAN_PDUS"] == 120
    for bus in zgw.EGRESS_BUSES:
        assert received[bus] == expected[bus]
    assert model.free_slots() == zgw.SLOTS
