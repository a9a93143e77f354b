import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import adf_model as adf
from adf_model import READ, WRITE, Cause, Effect, Flit, Header, StuckBit

# line byte b holds 0xc0 | b, so every byte is nonzero and names its position
RAMP = bytes(0xC0 | b for b in range(64))


def padded(data: bytes) -> bytes:
    return data + bytes(32 - len(data))


def state_with(extractors=6, enable=0xF, fmt=None, table=0, action=0, line=0, data=RAMP):
    state = adf.AdfState(extractors=extractors)
    state.table_enable = enable
    if fmt is not None:
        state.load_format(table, action, fmt)
    state.load_line(table, line, data)
    return state


def head(**fields) -> Flit:
    return Header(**fields).flit()


def body(*values) -> list:
    return [Flit(False, value) for value in values]


# format entry

def test_format_entry_fields():
    """Percheron-ADF interface manual, section Format entry."""
    # valid, size class 3, reserved [7:4] all ones, descriptor 0 = byte 5 width 4, descriptor 1 = byte 31 width 8
    entry = adf.decode_format(0x3FC5F7)
    assert entry.valid
    assert entry.size_class == 3
    assert entry.legal
    assert entry.descriptors[0] == (5, 4)
    assert entry.descriptors[1] == (31, 8)
    assert entry.descriptors[2:] == ((0, 1),) * 4


def test_format_entry_last_descriptor():
    """Percheron-ADF interface manual, section Format entry."""
    # descriptor 7 in [63:57]: byte 28, width code 3
    word = 0xF800_0000_0000_0000
    assert len(adf.decode_format(word).descriptors) == 6
    assert adf.decode_format(word, extractors=8).descriptors[7] == (28, 8)
    assert not adf.decode_format(word).valid


@pytest.mark.parametrize("extractors", [3, 9])
def test_extractors_out_of_range(extractors):
    """Percheron-ADF interface manual, section Format entry."""
    with pytest.raises(ValueError):
        adf.AdfState(extractors=extractors)


def test_extractors_default():
    """Percheron-ADF interface manual, section Format entry."""
    assert adf.EXTRACTORS == 6
    assert [adf.destination(k) for k in range(8)] == [0, 8, 16, 24, 4, 12, 20, 28]


# slice

@pytest.mark.parametrize("size_class, offset, entry", [
    (0, 62, bytes([0xFE, 0xFF])),
    (1, 60, bytes([0xFC, 0xFD, 0xFE, 0xFF])),
    (2, 56, bytes(range(0xF8, 0x100))),
    (3, 48, bytes(range(0xF0, 0x100))),
    (4, 32, bytes(range(0xE0, 0x100))),
])
def test_size_class_at_last_offset(size_class, offset, entry):
    """Percheron-ADF interface manual, sections Slice and Fetch errors (line crossing)."""
    # four extractors of 8 bytes at 0, 8, 16, 24 copy the entry straight through
    fmt = adf.encode_format(True, size_class, [(0, 8), (8, 8), (16, 8), (24, 8)])
    state = state_with(extractors=4, fmt=fmt, line=9)
    result = state.lookup(0, 0, 9, offset)
    assert result.error is False
    assert result.slice == padded(entry)


@pytest.mark.parametrize("size_class, offset", [(0, 63), (1, 61), (2, 57), (3, 49), (4, 33)])
def test_line_crossing(size_class, offset):
    """Percheron-ADF interface manual, section Fetch errors (line crossing)."""
    state = state_with(fmt=adf.encode_format(True, size_class))
    result = state.lookup(0, 0, 0, offset)
    assert result.error is True
    assert result.causes == {Cause.LINE_CROSSING}
    assert result.slice is None


def test_line_layout():
    """Percheron-ADF interface manual, section Line and entry layout."""
    # line byte 37 is byte 5 of the bank 2 word
    state = adf.AdfState()
    state.table_enable = 0x1
    for bank in range(4):
        state.write_word(adf.bank_macro(0, bank), 77, 0)
    state.write_word(adf.bank_macro(0, 2), 77, 0xAB << 40)
    state.load_format(0, 3, adf.encode_format(True, 0, [(0, 1)] + [(31, 1)] * 5))
    assert state.lookup(0, 3, 77, 37).slice == padded(bytes([0xAB]))


@pytest.mark.parametrize("width, source, field", [
    (1, 31, bytes([0xFF])),
    (2, 31, bytes([0xFF, 0x00])),
    (4, 30, bytes([0xFE, 0xFF, 0x00, 0x00])),
    (8, 27, bytes([0xFB, 0xFC, 0xFD, 0xFE, 0xFF, 0x00, 0x00, 0x00])),
])
def test_width_source_truncation(width, source, field):
    """Percheron-ADF interface manual, section Slice."""
    # entry bytes are 0xe0 to 0xff, and the other extractors copy entry byte 31 (0xff) to 8, 16 and 24
    fmt = adf.encode_format(True, 4, [(source, width), (31, 1), (31, 1), (31, 1)])
    state = state_with(extractors=4, fmt=fmt)
    expected = bytearray(padded(field))
    expected[8] = expected[16] = expected[24] = 0xFF
    assert state.lookup(0, 0, 0, 32).slice == bytes(expected)


@pytest.mark.parametrize("width, field", [
    (1, bytes([0xF0])),
    (2, bytes([0xF0, 0xF1])),
    (4, bytes([0xF0, 0xF1, 0xF2, 0xF3])),
    (8, bytes([0xF0, 0xF1, 0xF2, 0xF3])),
])
def test_width_destination_truncation(width, field):
    """Percheron-ADF interface manual, section Slice."""
    # size class 3 at offset 48 gives entry bytes 0xf0 to 0xff and zero from byte 16, so
    # descriptors 0 to 6 on byte 31 add nothing and descriptor 7 alone lands at slice byte 28
    fmt = adf.encode_format(True, 3, [(31, 1)] * 7 + [(0, width)])
    state = state_with(extractors=8, fmt=fmt)
    assert state.lookup(0, 0, 0, 48).slice == bytes(28) + field + bytes(4 - len(field))


def test_width_fills_last_destination():
    """Percheron-ADF interface manual, section Slice."""
    fmt = adf.encode_format(True, 3, [(31, 1), (31, 1), (31, 1), (8, 8)])
    state = state_with(extractors=4, fmt=fmt)
    assert state.lookup(0, 0, 0, 48).slice == bytes(24) + bytes(range(0xF8, 0x100))


def test_overlapping_fields_or():
    """Percheron-ADF interface manual, section Slice."""
    # descriptor 4 lands at byte 4, inside the 8-byte field of descriptor 0: 0xf4 | 0xf8 and 0xf5 | 0xf9
    fmt = adf.encode_format(True, 3, [(0, 8), (31, 1), (31, 1), (31, 1), (8, 2), (31, 1)])
    state = state_with(fmt=fmt)
    expected = bytes([0xF0, 0xF1, 0xF2, 0xF3, 0xFC, 0xFD, 0xF6, 0xF7])
    assert state.lookup(0, 0, 0, 48).slice == padded(expected)


def test_bytes_past_entry_size_are_zero():
    """Percheron-ADF interface manual, section Slice."""
    # a 4-byte entry at offset 10, read as 8 bytes from entry byte 2
    fmt = adf.encode_format(True, 1, [(2, 8), (31, 1), (31, 1), (31, 1), (31, 1), (31, 1)])
    state = state_with(fmt=fmt)
    assert state.lookup(0, 0, 0, 10).slice == padded(bytes([0xCC, 0xCD]))


# fetch errors

def test_error_table_disabled():
    """Percheron-ADF interface manual, section Fetch errors (table disabled)."""
    fmt = adf.encode_format(True, 0)
    state = state_with(enable=0b1011, fmt=fmt, table=2)
    assert state.lookup(2, 0, 0, 0).causes == {Cause.TABLE_DISABLED}
    state.table_enable = 0b0100
    assert state.lookup(2, 0, 0, 0).error is False


@pytest.mark.parametrize("fmt", [
    adf.encode_format(False, 0),
    adf.encode_format(True, 5),
    adf.encode_format(True, 6),
    adf.encode_format(True, 7),
])
def test_error_invalid_entry(fmt):
    """Percheron-ADF interface manual, section Fetch errors (invalid entry)."""
    state = state_with(fmt=fmt)
    result = state.lookup(0, 0, 0, 0)
    assert result.error is True
    assert Cause.INVALID_ENTRY in result.causes


def test_error_bist():
    """Percheron-ADF interface manual, section Fetch errors (BIST)."""
    state = state_with(fmt=adf.encode_format(True, 0))
    assert state.lookup(0, 0, 0, 0, bist=True).causes == {Cause.BIST}
    state.bist_running = True
    assert Cause.BIST in state.lookup(0, 0, 0, 0).causes


def test_error_forced_slot():
    """Percheron-ADF interface manual, section Fetch errors (forced slot)."""
    state = state_with(fmt=adf.encode_format(True, 0))
    assert state.lookup(0, 0, 0, 0, forced=True).causes == {Cause.FORCED_SLOT}


def test_slot_grant():
    """Percheron-ADF interface manual, section Slots."""
    busy = [True] * 10 + [False] + [True] * 200
    assert adf.slot_grant(busy, 0) == (10, False)

    # a request in cycle 5 waits through cycles 5 to 68 and then takes the hit of cycle 69
    busy = [True] * 300
    assert adf.slot_grant(busy, 5) == (69, True)
    busy[68] = False
    assert adf.slot_grant(busy, 5) == (68, False)
    busy[68] = True
    busy[69] = False
    assert adf.slot_grant(busy, 5) == (69, False)


# hit timing

def test_hit_answered_in_cycle_seven():
    """Percheron-ADF interface manual, section Timing of a hit."""
    # table 1: action 5 in [13:7], line 3 in [15:8], offset 4 in [11:6]
    fmt = adf.encode_format(True, 1, [(0, 4)] + [(31, 1)] * 5)
    state = state_with(fmt=fmt, table=1, action=5, line=3)
    pipeline = adf.HitPipeline(state)
    outputs = [pipeline.step(0b0010, 5 << 7, 3 << 8, 4 << 6)]
    outputs += [pipeline.step() for _ in range(12)]

    assert [out.op_valid for out in outputs] == [0] * 7 + [0b0010] + [0] * 5
    assert all(out.hit_error == 0 for out in outputs)
    expected = padded(bytes([0xC4, 0xC5, 0xC6, 0xC7]))
    assert outputs[6].slices[1] is None
    assert all(out.slices[1] == expected for out in outputs[7:])
    assert outputs[7].slices[0] is None
    assert outputs[7].op_data is None


def test_failing_hit_answered_in_cycle_four():
    """Percheron-ADF interface manual, sections Timing of a hit and Fetch errors."""
    state = state_with(enable=0x7, fmt=adf.encode_format(True, 0), table=3)
    pipeline = adf.HitPipeline(state)
    outputs = [pipeline.step(0b1000)] + [pipeline.step() for _ in range(10)]
    assert [out.hit_error for out in outputs] == [0] * 4 + [0b1000] + [0] * 6
    assert all(out.op_valid == 0 for out in outputs)


def test_hits_every_cycle_every_table():
    """Percheron-ADF interface manual, section Timing of a hit."""
    # tables 0 and 2 enabled, 1 and 3 disabled, a hit on each in cycles 0 to 19
    state = adf.AdfState()
    state.table_enable = 0b0101
    for t in range(4):
        state.load_format(t, 0, adf.encode_format(True, 0))
        state.load_line(t, 0, RAMP)
    pipeline = adf.HitPipeline(state)
    outputs = [pipeline.step(0xF) for _ in range(20)] + [pipeline.step() for _ in range(10)]
    for n, out in enumerate(outputs):
        assert out.hit_error == (0b1010 if 4 <= n < 24 else 0)
        assert out.op_valid == (0b0101 if 7 <= n < 27 else 0)
    # every descriptor is left at byte 0, width 1, so entry byte 0 lands at 0, 4, 8, 12, 16 and 24
    slice_value = sum(0xC0 << 8 * byte for byte in (0, 4, 8, 12, 16, 24))
    assert outputs[29].slices[0] == outputs[29].slices[2] == slice_value.to_bytes(32, "little")
    assert outputs[29].slices[1] is outputs[29].slices[3] is None


def test_op_data_packing():
    """Percheron-ADF interface manual, section Slice."""
    slices = [bytes([1]) + bytes(31), bytes(31) + bytes([2]), bytes(32), bytes([3]) + bytes(31)]
    assert adf.pack_slices(slices) == 1 | 2 << (256 + 248) | 3 << 768


def test_reset_window():
    """Percheron-ADF interface manual, section Reset."""
    # F = 10 and R = 19: the error of the hit of cycle 7 falls in F+1, the slice of the hit of cycle 5 in F+2
    fmt = adf.encode_format(True, 0)
    state = state_with(enable=0b0010, fmt=fmt, table=1)
    state.load_format(0, 0, fmt)
    pipeline = adf.HitPipeline(state)
    outputs = []
    for n in range(40):
        hits = 0b0010 if n in (5, 15, 19, 20, 21) else 0b0001 if n == 7 else 0
        outputs.append(pipeline.step(hits, rst_n=0 if 10 <= n < 19 else 1))
        if n == 10:
            assert state.table_enable == 0
        if n == 20:
            state.table_enable = 0b0010

    # the hit of cycle 20 finds the table disabled by reset, the one of cycle 21 is enabled again
    assert [n for n, out in enumerate(outputs) if out.hit_error] == [11, 24]
    assert outputs[11].optional_error == 0b0001
    assert [n for n, out in enumerate(outputs) if out.op_valid] == [28]
    assert outputs[24].optional_error == 0
    assert outputs[28].optional_valid == 0


def test_reset_too_short():
    """Percheron-ADF interface manual, section Reset."""
    pipeline = adf.HitPipeline(adf.AdfState())
    for _ in range(8):
        pipeline.step(rst_n=0)
    with pytest.raises(ValueError):
        pipeline.step(rst_n=1)


# configuration: headers and pass-through

def test_header_layout():
    """Percheron-ADF interface manual, section Header flit."""
    assert Header(opcode=WRITE, length=1, target=2, address=5).pack() == 0x0111_0000_0000_0005
    full = Header.unpack(0xFCC0_7FFF_FFFF_FF00)
    assert full == Header(hop=63, done=True, error=True, reserved=(1 << 39) - 1)


def test_done_request_unchanged():
    """Percheron-ADF interface manual, section Handling of a request."""
    flits = [head(done=True, opcode=WRITE, length=1, target=0, address=3)] + body(0x1234)
    result = adf.run_stage(flits)
    assert result.forwarded == flits
    assert result.effects == []
    assert result.state.read_word(adf.format_macro(0), 3) is None


def test_hop_decrement():
    """Percheron-ADF interface manual, section Handling of a request."""
    # a request for a later stage passes even when it is illegal here
    flits = [head(hop=5, opcode=WRITE, length=1, target=0, address=3, reserved=0x77)] + body(0x1234)
    flits += [head(hop=1, opcode=3, target=9)]
    result = adf.run_stage(flits)
    assert result.forwarded == [head(hop=4, opcode=WRITE, length=1, target=0, address=3, reserved=0x77)] \
        + body(0x1234) + [head(hop=0, opcode=3, target=9)]
    assert result.effects == []


# configuration: targets

@pytest.mark.parametrize("table", range(4))
def test_format_table_write_read(table):
    """Percheron-ADF interface manual, sections Targets and Handling of a request."""
    write = [head(opcode=WRITE, length=1, target=table, address=0x7F)] + body(0x0123_4567_89AB_CDEF)
    read = [head(opcode=READ, target=table, address=0x7F)]
    result = adf.run_stage(write + read)
    assert result.forwarded == [head(done=True, opcode=WRITE, length=1, target=table, address=0x7F)] \
        + body(0x0123_4567_89AB_CDEF) \
        + [head(done=True, opcode=READ, length=1, target=table, address=0x7F)] + body(0x0123_4567_89AB_CDEF)
    assert result.effects == [Effect("format", table=table, address=0x7F, value=0x0123_4567_89AB_CDEF)]


@pytest.mark.parametrize("target", range(16, 32))
def test_action_bank_write_read(target):
    """Percheron-ADF interface manual, sections Targets and Line and entry layout."""
    # target[3:2] is the table and target[1:0] the bank, and the low half travels first
    table, bank = target // 4 - 4, target % 4
    low, high = 0x0706_0504_0302_0100, 0x0F0E_0D0C_0B0A_0908
    write = [head(opcode=WRITE, length=2, target=target, address=200)] + body(low, high)
    read = [head(opcode=READ, target=target, address=200)]
    state = adf.AdfState()
    for other in range(4):
        state.write_word(adf.bank_macro(table, other), 200, 0)
    result = adf.run_stage(write + read, state)

    assert result.forwarded == [head(done=True, opcode=WRITE, length=2, target=target, address=200)] \
        + body(low, high) + [head(done=True, opcode=READ, length=2, target=target, address=200)] + body(low, high)
    word = 0x0F0E_0D0C_0B0A_0908_0706_0504_0302_0100
    assert result.effects == [Effect("bank", table=table, bank=bank, address=200, value=word)]
    assert state.read_line(table, 200) == bytes(16 * bank) + bytes(range(16)) + bytes(48 - 16 * bank)


def test_table_enable_write_read():
    """Percheron-ADF interface manual, sections Targets and Registers."""
    # the address is ignored and bits above [3:0] are dropped
    flits = [head(opcode=WRITE, length=1, target=4, address=0xFF)] + body(0xFFFF_FFFF_FFFF_FFF5)
    flits += [head(opcode=READ, target=4, address=0x12)]
    result = adf.run_stage(flits)
    assert result.forwarded[2:] == [head(done=True, opcode=READ, length=1, target=4, address=0x12)] + body(0x5)
    assert result.effects == [Effect("table_enable", value=0x5)]
    assert result.state.table_enable == 0x5


def test_bist_control_and_status():
    """Percheron-ADF interface manual, sections Registers and Memory BIST."""
    state = adf.AdfState()
    state.table_enable = 0xF
    flits = [head(opcode=WRITE, length=1, target=5)] + body(0x1)
    flits += [head(opcode=READ, target=5), head(opcode=READ, target=6)]
    stage = adf.ConfigStage(state)
    forwarded = [out for flit in flits for out in stage.accept(flit)]

    # register reads do not wait, so they see the run in progress
    assert forwarded == [head(done=True, opcode=WRITE, length=1, target=5)] + body(0x1) \
        + [head(done=True, opcode=READ, length=1, target=5)] + body(1) \
        + [head(done=True, opcode=READ, length=1, target=6)] + body(0x1)
    assert state.table_enable == 0

    stage.finish_bist()
    forwarded = stage.accept(head(opcode=READ, target=5)) + stage.accept(head(opcode=READ, target=6))
    assert forwarded == [head(done=True, opcode=READ, length=1, target=5)] + body(0) \
        + [head(done=True, opcode=READ, length=1, target=6)] + body(0x6)
    assert [effect.kind for effect in stage.effects] == ["bist_start", "bist_end"]


def test_bist_control_write_zero():
    """Percheron-ADF interface manual, section Registers."""
    result = adf.run_stage([head(opcode=WRITE, length=1, target=5)] + body(0xFFFF_FFFF_FFFF_FFFE))
    assert result.forwarded == [head(done=True, opcode=WRITE, length=1, target=5)] + body(0xFFFF_FFFF_FFFF_FFFE)
    assert result.effects == []
    assert not result.state.bist_running


def test_bist_start_during_run():
    """Percheron-ADF interface manual, section Order of requests that meet."""
    start = [head(opcode=WRITE, length=1, target=5)] + body(0x1)
    result = adf.run_stage(start + start)
    assert result.forwarded == [head(done=True, opcode=WRITE, length=1, target=5)] + body(0x1) \
        + [head(done=True, opcode=WRITE, length=1, target=5)] + body(0x1)
    assert result.effects == [Effect("bist_start")]


def test_waiting_writes_after_bist():
    """Percheron-ADF interface manual, sections Memory BIST and Order of requests that meet."""
    flits = [head(opcode=WRITE, length=1, target=5)] + body(0x1)
    flits += [head(opcode=WRITE, length=1, target=4)] + body(0xF)
    flits += [head(opcode=READ, target=1, address=9)]
    result = adf.run_stage(flits)
    assert [effect.kind for effect in result.effects] == ["bist_start", "bist_end", "table_enable"]
    assert result.state.table_enable == 0xF
    assert result.forwarded[-1] == Flit(False, 0)


def test_config_write_seen_by_hit():
    """Percheron-ADF interface manual, sections Handling of a request and Slice."""
    flits = []
    for bank in range(4):
        low = 0x0706_0504_0302_0100 + 0x1010_1010_1010_1010 * bank
        high = low + 0x0808_0808_0808_0808
        flits += [head(opcode=WRITE, length=2, target=24 + bank, address=40)] + body(low, high)
    flits += [head(opcode=WRITE, length=1, target=2, address=100)] + body(adf.encode_format(True, 2, [(4, 2)] + [(31, 1)] * 5))
    flits += [head(opcode=WRITE, length=1, target=4)] + body(0x4)
    result = adf.run_stage(flits)
    hit = result.state.lookup(2, 100, 40, 50)
    assert hit.error is False
    assert hit.slice == padded(bytes([0x36, 0x37]))


# configuration: illegal requests

@pytest.mark.parametrize("request_flits, reason", [
    ([head(opcode=2, target=4)], adf.Illegal.OPCODE),
    ([head(opcode=3, length=1, target=4)] + body(0x9), adf.Illegal.OPCODE),
    ([head(opcode=READ, target=7)], adf.Illegal.TARGET),
    ([head(opcode=WRITE, length=1, target=8)] + body(0x9), adf.Illegal.TARGET),
    ([head(opcode=READ, target=15)], adf.Illegal.TARGET),
    ([head(opcode=READ, length=1, target=4)] + body(0x9), adf.Illegal.LENGTH),
    ([head(opcode=WRITE, length=2, target=4)] + body(0x9, 0xA), adf.Illegal.LENGTH),
    ([head(opcode=WRITE, length=1, target=16)] + body(0x9), adf.Illegal.LENGTH),
    ([head(opcode=WRITE, length=3, target=20)] + body(0x9, 0xA, 0xB), adf.Illegal.LENGTH),
    ([head(opcode=READ, target=1, address=0x80)], adf.Illegal.FORMAT_ADDRESS),
    ([head(opcode=WRITE, length=1, target=0, address=0xFF)] + body(0x9), adf.Illegal.FORMAT_ADDRESS),
    ([head(opcode=WRITE, length=1, target=6)] + body(0x9), adf.Illegal.STATUS_WRITE),
])
def test_illegal_request(request_flits, reason):
    """Percheron-ADF interface manual, section Handling of a request."""
    header = Header.unpack(request_flits[0].data)
    assert adf.illegal_reason(header) == reason
    result = adf.run_stage(request_flits)
    assert result.forwarded == [header.replace(done=True, error=True).flit()] + request_flits[1:]
    assert result.effects == []
    assert result.state.table_enable == 0
    assert result.state.bist_status == 0


def test_legal_request_kinds():
    """Percheron-ADF interface manual, section Handling of a request."""
    assert adf.illegal_reason(Header(opcode=READ, target=6)) is None
    assert adf.illegal_reason(Header(opcode=READ, target=3, address=0x7F)) is None
    assert adf.illegal_reason(Header(opcode=WRITE, length=2, target=31, address=0xFF)) is None


# configuration: partial requests and stray data

def test_partial_request():
    """Percheron-ADF interface manual, section Handling of a request."""
    flits = [head(opcode=WRITE, length=2, target=17, address=4)] + body(0xAAAA)
    flits += [head(opcode=READ, target=4)]
    result = adf.run_stage(flits)
    assert result.forwarded == [head(done=True, error=True, opcode=WRITE, length=1, target=17, address=4)] \
        + body(0xAAAA) + [head(done=True, opcode=READ, length=1, target=4)] + body(0)
    assert result.effects == []


def test_partial_request_of_unknown_target():
    """Percheron-ADF interface manual, section Handling of a request."""
    flits = [head(opcode=WRITE, length=3, target=12)] + body(0x1, 0x2)
    flits += [head(opcode=WRITE, length=1, target=4)] + body(0x3)
    result = adf.run_stage(flits)
    assert result.forwarded == [head(done=True, error=True, opcode=WRITE, length=2, target=12)] + body(0x1, 0x2) \
        + [head(done=True, opcode=WRITE, length=1, target=4)] + body(0x3)
    assert result.state.table_enable == 0x3


def test_stray_data_dropped():
    """Percheron-ADF interface manual, section Handling of a request."""
    flits = body(0x11) + [head(opcode=READ, target=4)] + body(0x22, 0x33)
    result = adf.run_stage(flits)
    assert result.forwarded == [head(done=True, opcode=READ, length=1, target=4)] + body(0)
    assert result.open_request is None


def test_request_held_until_complete():
    """Percheron-ADF interface manual, section Handling of a request."""
    flits = [head(opcode=WRITE, length=2, target=16)] + body(0x1)
    result = adf.run_stage(flits)
    assert result.forwarded == []
    assert result.open_request == flits


# registers and reset

def test_register_reset_values():
    """Percheron-ADF interface manual, section Registers."""
    state = adf.AdfState()
    assert (state.table_enable, state.bist_control, state.bist_status) == (0, 0, 0)


def test_reset_keeps_memories():
    """Percheron-ADF interface manual, section Reset."""
    state = state_with(fmt=0x55, table=1, action=2)
    state.bist_status = 0x6
    stage = adf.ConfigStage(state)
    stage.accept(head(opcode=WRITE, length=2, target=16))
    stage.reset()
    assert (state.table_enable, state.bist_control, state.bist_status) == (0, 0, 0)
    assert state.read_word(adf.format_macro(1), 2) == 0x55
    assert stage.accept(Flit(False, 0x1)) == []
    assert stage.accept(head(opcode=READ, target=6)) == [head(done=True, opcode=READ, length=1, target=6)] + body(0)


def test_reset_during_bist():
    """Percheron-ADF interface manual, section Reset."""
    state = state_with(fmt=0x55, table=1, action=2)
    stage = adf.ConfigStage(state)
    stage.accept(head(opcode=WRITE, length=1, target=5))
    stage.accept(Flit(False, 1))
    stage.reset()
    assert not state.bist_running
    assert state.read_word(adf.format_macro(1), 2) is None


# memory bist

def test_march_operation_count():
    """Percheron-ADF interface manual, section Memory BIST, and the implementation plan, section BIST."""
    run = adf.march_c_minus(adf.AdfState())
    assert run.operations == (5120,) * 16 + (2560,) * 4
    assert adf.BIST_OPERATIONS == 10 * 256 * 2 <= adf.BIST_MAX_CYCLES


def test_bist_clean_run():
    """Percheron-ADF interface manual, section Memory BIST."""
    state = state_with(fmt=adf.encode_format(True, 0), line=5)
    flits = [head(opcode=WRITE, length=1, target=5)] + body(0x1)
    flits += [head(opcode=WRITE, length=1, target=4)] + body(0xF)
    result = adf.run_stage(flits, state)
    assert state.bist_status == 0x6
    assert all(state.read_word(m, a) == 0 for m in range(20) for a in range(adf.macro_depth(m)))
    assert state.lookup(0, 0, 5, 0).causes == {Cause.INVALID_ENTRY}
    assert result.effects[1] == Effect("bist_end", value=0x6)


def test_bist_one_stuck_bit():
    """Percheron-ADF interface manual, sections Registers and Memory BIST."""
    # bank 2 of table 1 is macro 6, and bit 5 at address 37 stuck at 1
    state = adf.AdfState(faults=[StuckBit(6, 37, 5, 1)])
    run = adf.march_c_minus(state)
    assert (run.first_macro, run.first_address, run.sticky) == (6, 37, 1 << 6)
    assert run.status == 0x40_0025_006A
    assert state.read_word(6, 37) == 0x20


def test_bist_stuck_format_bit():
    """Percheron-ADF interface manual, section Memory BIST."""
    # format table 2 is macro 18
    state = adf.AdfState(faults=[StuckBit(18, 100, 4, 0)])
    run = adf.march_c_minus(state)
    assert run.status == 0x4_0000_0064_012A
    assert run.operations[18] == 2560


def test_bist_first_failure_in_time():
    """Percheron-ADF implementation plan, section BIST."""
    # macro 2 at address 200 reads 1 against 0 in element 2, while macro 9 at address 5 holds
    # its background bit and fails only at the r1 of element 3
    state = adf.AdfState(faults=[StuckBit(2, 200, 0, 1), StuckBit(9, 5, 1, 0)])
    run = adf.march_c_minus(state)
    assert (run.first_macro, run.first_address) == (2, 200)
    assert run.status == 0x204_00C8_002A


def test_bist_address_order():
    """Percheron-ADF implementation plan, section BIST."""
    # both bits hold their checkerboard value, so both first fail in the upward element 3
    state = adf.AdfState(faults=[StuckBit(1, 90, 1, 1), StuckBit(5, 30, 0, 0)])
    run = adf.march_c_minus(state)
    assert (run.first_macro, run.first_address) == (5, 30)
    assert run.status == 0x22_001E_005A


def test_bist_tie_lowest_macro():
    """Percheron-ADF implementation plan, section BIST."""
    # both faults fail the r0 of element 2 at address 10 in the same cycle
    state = adf.AdfState(faults=[StuckBit(17, 10, 0, 1), StuckBit(12, 10, 7, 0)])
    run = adf.march_c_minus(state)
    assert (run.first_macro, run.first_address) == (12, 10)
    assert run.status == 0x2_1000_000A_00CA
