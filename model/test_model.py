"""Reference model known answers"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mauve_model as m  # noqa: E402


def constant_tile(value):
    return value.to_bytes(4, "little") * m.PIXELS


def tile_from_channels(function):
    """function(pixel) -> (r, g, b, a)"""
    return b"".join(bytes(function(index)) for index in range(m.PIXELS))


def full_write(tile):
    return m.beats_of_line(m.line_of_tile(tile)), [(1 << 64) - 1] * 4


NO_WRITE = ([0] * 4, [0] * 4)


# Encoder known answers

def test_constant_tile_is_state_1_with_header_only():
    encoding = m.encode(constant_tile(0x11223344))
    assert encoding.codes == 0
    assert encoding.total_width == 0
    assert encoding.state == 1
    assert encoding.beats == 1
    assert encoding.line == 0x0000_0011_2233_4400


def test_two_bit_red_channel():
    # R runs 10, 11, 12, 13 repeatedly, so each 16-pixel group packs to 0xE4 four times
    tile = tile_from_channels(lambda p: (10 + p % 4, 0x20, 0x30, 0xFF))
    encoding = m.encode(tile)
    assert encoding.widths == (2, 0, 0, 0)
    assert encoding.state == 1
    header = 0x01 | 0x0A << 8 | 0x20 << 16 | 0x30 << 24 | 0xFF << 32
    groups = sum(0xE4E4E4E4 << (64 + 32 * group) for group in range(4))
    assert encoding.line == header | groups


def test_widths_two_four_eight():
    # Ranges 3, 15 and 16 need 2, 4 and 8 bits: W = 14, 64 + 896 = 960 bits, 2 beats
    tile = tile_from_channels(lambda p: (p % 4, 100 + p % 16, 200 + p % 17, 7))
    encoding = m.encode(tile)
    assert encoding.widths == (2, 4, 8, 0)
    assert encoding.codes == 0b00_11_10_01
    assert encoding.bases == 7 << 24 | 200 << 16 | 100 << 8 | 0
    assert encoding.total_width == 14
    assert (encoding.state, encoding.beats) == (2, 2)
    # Group 1 starts at bit 64 + 224 = 288; G of pixel 16 (delta 0) follows R's 32 bits
    assert (encoding.line >> 288) & 0xFFFFFFFF == 0xE4E4E4E4
    assert (encoding.line >> (288 + 32)) & 0xF == 0
    assert (encoding.line >> (288 + 36)) & 0xF == 1
    # Beat 1 holds the tail and nothing past bit 960
    assert encoding.line >> 960 == 0


def test_width_boundaries():
    cases = [
        ((8, 8, 8, 4), 28, 4),
        ((8, 8, 8, 0), 24, 4),
        ((8, 8, 4, 2), 22, 3),
        ((8, 8, 0, 0), 16, 3),
        ((8, 4, 2, 0), 14, 2),
        ((8, 0, 0, 0), 8, 2),
        ((4, 2, 0, 0), 6, 1),
    ]
    span = {0: 0, 2: 3, 4: 15, 8: 255}
    for widths, total, state in cases:
        tile = tile_from_channels(lambda p: tuple(span[w] if p == 5 else 0 for w in widths))
        encoding = m.encode(tile)
        assert encoding.widths == widths
        assert encoding.total_width == total
        assert encoding.state == state
        assert m.beats_for_width(total) == state


def test_w28_fills_four_beats_exactly_to_1856_bits():
    tile = tile_from_channels(lambda p: (255 if p == 63 else 0,) * 3 + (15 if p == 63 else 0,))
    encoding = m.encode(tile)
    assert encoding.total_width == 28
    assert encoding.state == 4
    # Pixel 63 is the last of group 3; its A delta ends at bit 1855
    assert encoding.line >> 1852 == 0xF
    assert encoding.line >> 1856 == 0


def test_w30_cannot_occur_and_would_be_uncompressed():
    totals = {a + b + c + d for a in m.WIDTHS for b in m.WIDTHS for c in m.WIDTHS for d in m.WIDTHS}
    assert 30 not in totals
    assert m.state_for_width(30) == 5
    assert m.state_for_width(32) == 5


def test_w32_is_uncompressed_raw_line():
    tile = tile_from_channels(lambda p: (p * 4, 255 - p, p * 3, p + 16 * (p % 2)))
    encoding = m.encode(tile)
    assert encoding.total_width == 32
    assert (encoding.state, encoding.beats) == (5, 4)
    assert encoding.line == m.line_of_tile(tile)


def test_range_thresholds():
    assert [m.WIDTHS[m.width_code(r)] for r in (0, 1, 3, 4, 15, 16, 255)] == [0, 2, 2, 4, 4, 8, 8]


# Decoder known answers

def test_clear_state_reads_clear_color():
    tile, unreadable = m.decode(0x1234, 0, 0xAABBCCDD)
    assert not unreadable
    assert tile == constant_tile(0xAABBCCDD)


def test_reserved_states_read_zero_and_unreadable():
    for state in range(6, 16):
        tile, unreadable = m.decode(m.LINE_MASK, state, 0xFFFFFFFF)
        assert unreadable
        assert tile == bytes(256)


def test_decoder_ignores_unused_bits_and_beats():
    tile = tile_from_channels(lambda p: (10 + p % 4, 0x20, 0x30, 0xFF))
    encoding = m.encode(tile)
    garbage = encoding.line | (0xABCDEF << 40) | (1 << 400) | (m.LINE_MASK ^ m.BEAT_MASK)
    decoded, _ = m.decode(garbage, encoding.state, 0)
    assert decoded == tile


def test_delta_adds_modulo_256():
    line = 0x02 | (0xFE << 8)
    line |= 0b11 << 64
    decoded, _ = m.decode(line, 1, 0)
    assert decoded[0] == 0x01
    assert decoded[4] == 0xFE


def test_group_position_can_be_below_g_minus_1():
    assert m.group_beats(8, 3) == (0, 1)
    assert m.group_beats(6, 3) == (0, 0)
    assert m.group_beats(28, 3) == (2, 3)
    for total in range(0, 29, 2):
        for group in range(4):
            assert m.group_beats(total, group)[1] <= group


def test_round_trip_random():
    rng = random.Random(7)
    for _ in range(200):
        spans = [rng.choice((0, 1, 3, 4, 15, 16, 200)) for _ in range(4)]
        tile = tile_from_channels(lambda p: tuple(rng.randint(0, s) for s in spans))
        encoding = m.encode(tile)
        decoded, _ = m.decode(encoding.line, encoding.state, 0)
        assert decoded == tile
        assert encoding.line >> (m.BEAT_BITS * encoding.beats) == 0


# Merge and the whole codec path

def test_merge_takes_enabled_bytes():
    old = constant_tile(0x11111111)
    new = constant_tile(0x22222222)
    merged = m.merge(old, new, 0b0101)
    assert merged[:4] == bytes((0x22, 0x11, 0x22, 0x11))
    assert merged[4:] == old[4:]


def test_partial_write_to_clear_tile():
    write_beats, _ = full_write(constant_tile(0x000000FF))
    be_beats = [0x1, 0, 0, 0]
    encoding, poison = m.rmw(0, 0, 0x00000000, write_beats, be_beats)
    assert not poison
    # R of pixel 0 is 0xFF and every other byte 0: R needs 8 bits, W = 8
    assert encoding.widths == (8, 0, 0, 0)
    assert encoding.state == 2
    assert (encoding.line >> 64) & 0xFF == 0xFF


def test_reserved_state_job_is_poisoned_state_5():
    encoding, poison = m.rmw(m.LINE_MASK, 9, 0, *NO_WRITE)
    assert poison
    assert encoding.state == 5
    assert encoding.line == 0


# Tag store

def test_tag_word_shares_tiles_without_losing_updates():
    store = m.TagStore()
    assert m.tag_location(0x000)[:2] == m.tag_location(0x004)[:2] == m.tag_location(0x008)[:2]
    store.write(0x000, 3)
    store.write(0x004, 5)
    store.write(0x008, 1)
    assert [store.read(t) for t in (0x000, 0x004, 0x008, 0x00C)] == [3, 5, 1, 0]
    assert m.tag_location(0x1FFF) == (3, 255, 7)


# Job-level model

def test_poison_up_to_limit():
    model = m.RmwModel(retry_limit=3)
    model.job(5, 0, *full_write(constant_tile(0x01020304)))
    outcome = model.job(5, 1, *NO_WRITE, returns=(True, True, True, True))
    assert outcome.rereads == 3
    assert outcome.poisoned_returns == 4
    assert outcome.limit
    assert outcome.send.poison
    assert outcome.send.state == 5
    assert outcome.send.beats == [0, 0, 0, 0]
    assert model.counters.poison == 4
    assert model.counters.poison_limit


def test_poison_cleared_by_reread():
    model = m.RmwModel(retry_limit=3)
    model.job(5, 0, *full_write(constant_tile(0x01020304)))
    outcome = model.job(5, 1, *NO_WRITE, returns=(True, False))
    assert outcome.rereads == 1
    assert not outcome.send.poison
    assert outcome.send.state == 1
    assert model.counters.replay == 1


def test_retry_limit_zero():
    model = m.RmwModel(retry_limit=0)
    model.job(5, 0, *full_write(constant_tile(0x01020304)))
    outcome = model.job(5, 1, *NO_WRITE, returns=(True,))
    assert outcome.rereads == 0
    assert outcome.limit


def test_poison_on_unused_beat_is_ignored():
    model = m.RmwModel()
    outcome = model.job(9, 0, *NO_WRITE, returns=(True,))
    assert not outcome.faulted
    assert outcome.send.state == 1
    assert model.counters.poison == 0


def test_forwarded_job_inherits_poison_and_ignores_its_return():
    model = m.RmwModel(retry_limit=0)
    model.job(5, 0, *full_write(constant_tile(0x01020304)))
    model.job(5, 1, *NO_WRITE, returns=(True,))
    outcome = model.job(5, 2, *full_write(constant_tile(0x0)), returns=(True,), forwarded=True)
    assert outcome.send.poison
    assert outcome.send.state == 5
    assert not outcome.faulted
    assert model.counters.poison == 1


def test_abort_resends_identical_lines():
    model = m.RmwModel()
    first = [model.job(tile, seq, *full_write(constant_tile(seq * 0x01010101))).send
             for seq, tile in enumerate((1, 2, 3))]
    resent = model.abort(1, [0, 1, 2])
    assert resent == first[1:]
    assert model.counters.abort == 1
    assert model.counters.replay == 2
    assert model.abort(7, [0, 1, 2]) == []
    assert model.counters.protocol == 1


# Counter clear

def counted_model():
    """A model with every counter above zero and STICKY bits 0 and 1 set."""
    model = m.RmwModel(retry_limit=0)
    model.job(5, 0, *full_write(constant_tile(0x01020304)))
    model.job(5, 1, *NO_WRITE, returns=(True,))
    model.job(6, 2, *full_write(constant_tile(0x05060708)))
    model.abort(2, [2])
    model.abort(9, [2])
    return model


def test_counter_clear_keeps_sticky():
    model = counted_model()
    counters = model.counters
    assert (counters.poison, counters.abort, counters.replay, counters.protocol) == (1, 1, 2, 1)
    assert model.command(m.COMMAND_CNT_CLEAR)
    assert (counters.poison, counters.abort, counters.replay, counters.protocol) == (0, 0, 0, 0)
    assert counters.poison_limit and counters.protocol_error
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED


def test_event_in_clearing_cycle_counts_after_it():
    model = counted_model()
    model.clear_counters()
    model.abort(9, [2])
    assert model.counters.protocol == 1
    assert model.counters.abort == 0


def test_saturated_counter_clears():
    model = m.RmwModel()
    model.counters.protocol = 0xFFFFFFFF
    model._protocol()
    assert model.counters.protocol == 0xFFFFFFFF
    model.clear_counters()
    model._protocol()
    assert model.counters.protocol == 1


def test_clear_and_fill_in_one_write():
    model = counted_model()
    assert model.command(m.COMMAND_TAG_FILL | m.COMMAND_CNT_CLEAR)
    assert model.counters.replay == 0
    assert model.tags.read(5) == m.STATE_CLEAR
    assert model.tags.read(6) == m.STATE_CLEAR


def test_command_in_core_reset_is_dropped():
    model = counted_model()
    assert not model.command(m.COMMAND_TAG_FILL | m.COMMAND_CNT_CLEAR, core_in_reset=True)
    assert model.counters.poison == 1
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED
    model.core_reset()
    assert model.counters.poison == 0
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED


def test_other_command_bits_clear_nothing():
    model = counted_model()
    assert model.command(0xFFFFFFFC)
    assert model.counters.replay == 2
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED


def test_forwarding_window():
    assert m.forwards(100, None, True)
    assert m.forwards(100, 76, False)
    assert not m.forwards(100, 75, False)
    assert not m.forwards(100, None, False)
    assert m.issue_slot(100) == 116


def test_reread_slot_rule():
    assert m.reread_slot_ok(40, [32, 44], [30, 31, 48])
    assert not m.reread_slot_ok(40, [37], [])
    assert not m.reread_slot_ok(40, [], [47])


# Register block

UNLISTED = (0x01C, 0x030, 0x034, 0x100, 0x800, 0xFFC)
OKAY_CYCLE = (1, 0)
ERROR_CYCLES = [(0, 1, 0), (1, 1, 0)]


def read(model, haddr, **options):
    response = model.access(haddr, **options)
    assert response.resp == m.RESP_OKAY
    assert len(response.data_phase()) == 1
    return response.rdata


def write(model, haddr, value, **options):
    return model.access(haddr, write=True, wdata=value, **options)


def listed_values(model):
    return {offset: read(model, offset) for offset in m.LISTED_REGISTERS}


def test_revision_3_id():
    assert m.ID_VALUE == 0x524D5703
    response = m.RmwModel().access(m.REG_ID)
    assert response.data_phase() == [OKAY_CYCLE + (0x524D5703,)]


def test_listed_registers_read_and_write():
    model = m.RmwModel()
    assert read(model, m.REG_RETRY_LIMIT) == m.RETRY_LIMIT_RESET
    assert write(model, m.REG_CLEAR_COLOR, 0xAABBCCDD).resp == m.RESP_OKAY
    assert write(model, m.REG_RETRY_LIMIT, 0xFFFFFFF7).resp == m.RESP_OKAY
    assert read(model, m.REG_CLEAR_COLOR) == 0xAABBCCDD
    assert read(model, m.REG_RETRY_LIMIT) == 7
    assert model.retry_limit == 7
    assert read(model, m.REG_COMMAND) == 0

    # Byte address bits are ignored
    assert read(model, m.REG_ID | 3) == m.ID_VALUE
    assert read(model, m.REG_CLEAR_COLOR | 2) == 0xAABBCCDD


def test_read_only_writes_are_ignored_with_okay():
    read_only = (m.REG_ID, m.REG_STATUS, m.REG_REPLAY, m.REG_CNT_POISON, m.REG_CNT_ABORT, m.REG_CNT_REPLAY,
                 m.REG_CNT_PROTOCOL)
    model = counted_model()
    before = listed_values(model)
    for offset in read_only:
        response = write(model, offset, 0xFFFFFFFF)
        assert response.data_phase() == [OKAY_CYCLE + (0,)]
    assert listed_values(model) == before
    assert not model.counters.decode_error


def test_status_reports_fill_and_core_reset():
    model = m.RmwModel()
    assert read(model, m.REG_STATUS) == 0
    write(model, m.REG_COMMAND, m.COMMAND_TAG_FILL)
    assert read(model, m.REG_STATUS) == m.STATUS_READY | m.STATUS_TAG_VALID
    assert read(model, m.REG_STATUS, core_in_reset=True) == m.STATUS_TAG_VALID | m.STATUS_CORE_IN_RESET
    model.fabric_reset()
    assert read(model, m.REG_STATUS) == 0


def test_unlisted_read_gets_two_cycle_error():
    for offset in UNLISTED:
        for low_bits in (0, 1, 3):
            model = m.RmwModel()
            response = model.access(offset | low_bits)
            assert response.resp == m.RESP_ERROR
            assert response.data_phase() == ERROR_CYCLES


def test_unlisted_write_gets_error_and_has_no_effect():
    model = counted_model()
    write(model, m.REG_CLEAR_COLOR, 0x12345678)
    before = listed_values(model)
    for offset in UNLISTED:
        response = write(model, offset, 0xFFFFFFFF)
        assert response.data_phase() == ERROR_CYCLES
    after = listed_values(model)
    assert after.pop(m.REG_STICKY) == before.pop(m.REG_STICKY) | m.STICKY_DECODE_ERROR
    assert after == before
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED


def test_idle_and_busy_stay_okay_without_effect():
    model = m.RmwModel()
    for htrans in (m.HTRANS_IDLE, m.HTRANS_BUSY):
        for offset in UNLISTED + (m.REG_CLEAR_COLOR, m.REG_STICKY):
            response = write(model, offset, 0xFFFFFFFF, htrans=htrans)
            assert response.data_phase() == [OKAY_CYCLE + (0,)]
            assert model.access(offset, htrans=htrans).resp == m.RESP_OKAY
    assert read(model, m.REG_CLEAR_COLOR) == 0
    assert read(model, m.REG_STICKY) == 0


def test_seq_transfer_gets_error_too():
    model = m.RmwModel()
    assert model.access(0x01C, htrans=m.HTRANS_SEQ).resp == m.RESP_ERROR
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR


def test_decode_error_sets_sticky_bit_2():
    model = m.RmwModel()
    assert read(model, m.REG_STICKY) == 0
    model.access(0x030)

    # A STICKY read sampled in the ERROR's second cycle sees the bit
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
    assert not (model.counters.poison_limit or model.counters.protocol_error)


def test_decode_error_write_one_to_clear():
    model = m.RmwModel()
    model.access(0x01C)
    write(model, m.REG_STICKY, 0)
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
    write(model, m.REG_STICKY, m.STICKY_POISON_LIMIT | m.STICKY_PROTOCOL_ERROR)
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR
    write(model, m.REG_STICKY, m.STICKY_DECODE_ERROR)
    assert read(model, m.REG_STICKY) == 0


def test_decode_error_wins_over_a_clear_in_the_same_cycle():
    model = counted_model()
    model.access(0x01C)
    assert read(model, m.REG_STICKY) == 0x7

    # Unlisted transfer back to back after the STICKY write
    write(model, m.REG_STICKY, 0x7)
    model.access(0x040)
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR


def test_clear_after_the_error_clears():
    model = m.RmwModel()
    model.access(0x040)
    write(model, m.REG_STICKY, m.STICKY_DECODE_ERROR)
    assert read(model, m.REG_STICKY) == 0


def test_errors_back_to_back():
    model = m.RmwModel()
    assert model.access(0x01C).resp == m.RESP_ERROR
    assert write(model, 0x030, 1).resp == m.RESP_ERROR
    write(model, m.REG_STICKY, m.STICKY_DECODE_ERROR)
    assert write(model, m.REG_COMMAND, m.COMMAND_CNT_CLEAR, core_in_reset=True).resp == m.RESP_ERROR
    assert model.access(0x100, core_in_reset=True).resp == m.RESP_ERROR
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR


def test_decode_error_during_core_reset():
    model = counted_model()
    response = model.access(0x01C, core_in_reset=True)
    assert response.data_phase() == ERROR_CYCLES
    assert read(model, m.REG_STICKY, core_in_reset=True) == 0x7
    assert read(model, m.REG_ID, core_in_reset=True) == m.ID_VALUE


def test_core_side_error_does_not_set_decode_error():
    model = counted_model()
    for offset in m.CORE_REGISTERS:
        assert model.access(offset, core_in_reset=True).data_phase() == ERROR_CYCLES
        assert write(model, offset, 0x3, core_in_reset=True).data_phase() == ERROR_CYCLES
    assert model.counters.poison == 1
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED
    assert read(model, m.REG_STICKY) == m.STICKY_POISON_LIMIT | m.STICKY_PROTOCOL_ERROR


def test_decode_error_kept_through_core_reset_and_counter_clear():
    model = m.RmwModel()
    model.access(0x01C)
    model.core_reset()
    write(model, m.REG_COMMAND, m.COMMAND_CNT_CLEAR)
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR


def test_fabric_reset_clears_decode_error():
    model = counted_model()
    write(model, m.REG_CLEAR_COLOR, 0x55555555)
    write(model, m.REG_RETRY_LIMIT, 9)

    # hresetn in either ERROR cycle acts after the transfer
    model.access(0x01C)
    model.fabric_reset()
    assert read(model, m.REG_STICKY) == 0
    assert read(model, m.REG_CLEAR_COLOR) == 0
    assert read(model, m.REG_RETRY_LIMIT) == m.RETRY_LIMIT_RESET
    assert read(model, m.REG_CNT_POISON) == 1
    assert model.tags.read(5) == m.STATE_UNCOMPRESSED

    # First transfer after the reset is handled normally
    assert model.access(0x01C).data_phase() == ERROR_CYCLES
    assert read(model, m.REG_STICKY) == m.STICKY_DECODE_ERROR


# Committed codec vectors

def test_codec_vectors_match_model():
    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "codec_vectors.hex"
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_vectors.py")
    words = [int(line, 16) for line in lines if not line.startswith("//")]
    assert len(words) == 512 * 14
    for index in range(512):
        record = words[14 * index:14 * index + 14]
        header = record[0]
        old_state = header & 0xF
        clear_color = (header >> 16) & 0xFFFFFFFF
        assert (header >> 48) & 0xFFFF == index
        assert old_state <= 5
        be = record[9]
        be_beats = [(be >> (64 * beat)) & ((1 << 64) - 1) for beat in range(4)]
        encoding, poison = m.rmw(m.line_of_beats(record[1:5]), old_state, clear_color,
                                 record[5:9], be_beats)
        assert not poison
        assert (header >> 4) & 0xF == encoding.state
        assert (header >> 8) & 0xF == encoding.beats
        assert record[10:14] == encoding.beat_list() + [0] * (4 - encoding.beats)
