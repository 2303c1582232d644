# ============================================================================
# test_peb_model.py : unit tests of the bridge reference model
# ============================================================================
import itertools
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import peb_model as m  # noqa: E402


# Read splitting
def test_split_4k_aligned_gives_sixteen_full_sub_requests():
    read = m.Read(address=0x1000, length_dw=1024, requester_id=0x0A00, tag=0x2A5, tc=2)
    subs = m.split_read(read, 0x0100, itertools.count(0x40))
    assert len(subs) == 16
    assert all(s.length_dw == 64 and s.first_be == 0xF and s.last_be == 0xF for s in subs)
    assert [s.address for s in subs] == [0x1000 + 256 * k for k in range(16)]
    assert all(s.requester_id == 0x0100 and s.tc == 2 for s in subs)
    assert [s.tag for s in subs] == list(range(0x40, 0x50))


def test_split_unaligned_keeps_byte_enables_on_the_ends():
    read = m.Read(address=0x10F4, length_dw=70, first_be=0xE, last_be=0x3)
    subs = m.split_read(read, 0x0100, itertools.count())
    assert [(s.address, s.length_dw) for s in subs] == [(0x10F4, 3), (0x1100, 64), (0x1200, 3)]
    assert (subs[0].first_be, subs[0].last_be) == (0xE, 0xF)
    assert (subs[1].first_be, subs[1].last_be) == (0xF, 0xF)
    assert (subs[2].first_be, subs[2].last_be) == (0xF, 0x3)


def test_split_one_dw_last_piece_takes_the_last_byte_enable():
    read = m.Read(address=0x10FC, length_dw=2, first_be=0xC, last_be=0x1)
    subs = m.split_read(read, 0x0100, itertools.count())
    assert [(s.address, s.length_dw, s.first_be, s.last_be) for s in subs] == [
        (0x10FC, 1, 0xC, 0x0), (0x1100, 1, 0x1, 0x0)]


def test_split_above_4g_uses_four_dw_headers():
    read = m.Read(address=0x1_0000_0080, length_dw=64)
    subs = m.split_read(read, 0x0100, itertools.count())
    assert len(subs) == 2
    assert len(m.encode_read(subs[0])) == 4
    assert m.decode_read(m.encode_read(subs[1])) == subs[1]


# Byte counts
@pytest.mark.parametrize("length, first_be, last_be, count", [
    (1, 0xF, 0x0, 4), (1, 0x1, 0x0, 1), (1, 0x6, 0x0, 2), (1, 0x0, 0x0, 1),
    (2, 0xE, 0x1, 4), (64, 0xF, 0xF, 256), (1024, 0xF, 0xF, 4096), (3, 0x8, 0x1, 6)])
def test_request_byte_count(length, first_be, last_be, count):
    assert m.request_byte_count(length, first_be, last_be) == count


# Completion headers
def test_completion_fields_of_a_4k_read():
    read = m.Read(address=0x2000, length_dw=1024, requester_id=0x0A00, tag=0x2A5, tc=2, attr=2)
    first = m.completion_fields(read, 0x2000, 0x0100)
    second = m.completion_fields(read, 0x2100, 0x0100)
    assert first["byte_count"] == 4096 and first["lower_address"] == 0
    assert second["byte_count"] == 3840 and second["lower_address"] == 0
    assert first["tag"] == 0x2A5 and first["attr"] == 2 and first["requester_id"] == 0x0A00


def test_completion_roundtrip():
    cpl = m.Completion(completer_id=0x100, status=m.STATUS_UR, byte_count=4096,
                       requester_id=0xA00, tag=0x3FF, lower_address=0x44, length_dw=0,
                       tc=5, attr=3, ep=0)
    assert m.decode_completion(m.encode_completion(cpl)) == cpl


# RCB and max payload
@pytest.mark.parametrize("max_payload", [0, 1, 2])
def test_greedy_split_is_legal(max_payload):
    read = m.Read(address=0x3004, length_dw=1000, first_be=0xC, last_be=0x7)
    pieces = m.greedy_completions(read, 1 << 40, max_payload)
    assert m.check_completion_sequence(read, pieces, max_payload, 0x100)
    assert max(length for _, length in pieces) <= m.MAX_PAYLOAD_BYTES[max_payload]


def test_split_off_rcb_is_rejected():
    read = m.Read(address=0x3000, length_dw=64)
    with pytest.raises(ValueError):
        m.check_completion_sequence(read, [(0x3000, 100), (0x3064, 156)], 1, 0x100)


def test_partial_acceptance_stops_on_rcb():
    read = m.Read(address=0x3000, length_dw=64)
    assert m.greedy_completions(read, 0x3050, 2) == [(0x3000, 64)]


# Frames and padding
def test_short_frame_is_padded_to_60_bytes():
    read = m.Read(address=0x1000, length_dw=1)
    header = m.build_header(0x020000000002, 0x020000000001, 0x88B5, 0, 1, 5, 7)
    frame = m.build_frame(header, [m.encode_read(read)])
    assert len(frame) == 60
    assert frame[44:] == [0xFF] * 16
    beats = m.frame_beats(frame)
    assert len(beats) == 2 and beats[-1][1] == 4
    fields, tlps = m.parse_frame(frame)
    assert fields["seq"] == 5 and fields["ack"] == 7 and len(tlps) == 1


def test_receiver_ignores_everything_after_a_pad_dw():
    header = m.build_header(1, 2, 0x88B5, 0, 0, 0, 0)
    write = [m.encode_dw0(m.FMT_3DW_DATA, m.TYPE_MEM, 1), 0, 0x1000, 0x12345678]
    frame = header + m.bytes_from_dw(write + [m.PAD_DW, 0x00000000, 0x12345678])
    _, tlps = m.parse_frame(frame)
    assert tlps == [write]


def test_tlp_length_counts_the_digest():
    assert m.tlp_length_dw(m.encode_dw0(m.FMT_3DW_DATA, m.TYPE_MEM, 4, td=1)) == 8
    assert m.tlp_length_dw(m.encode_dw0(m.FMT_4DW_NODATA, m.TYPE_MEM, 16, td=1)) == 5
    assert m.tlp_length_dw(m.encode_dw0(m.FMT_4DW_DATA, m.TYPE_MEM, 0, td=1)) == 1029


def test_receiver_keeps_the_digest_with_its_tlp():
    header = m.build_header(1, 2, 0x88B5, 0, 0, 0, 0)
    first = [m.encode_dw0(m.FMT_3DW_DATA, m.TYPE_MEM, 4, td=1), 0x000000FF, 0x00100000,
             0x5A5A5A5A, 0x5A5A5A5A, 0x5A5A5A5A, 0x5A5A5A5A, 0x1234ABCD]
    second = [m.encode_dw0(m.FMT_3DW_DATA, m.TYPE_MEM, 4), 0x000000FF, 0x00200000,
              0x11111111, 0x22222222, 0x33333333, 0x44444444]
    _, tlps = m.parse_frame(m.build_frame(header, [first, second]))
    assert tlps == [first, second]


def test_completion_digest_is_not_data():
    cpl = m.Completion(completer_id=0x100, status=m.STATUS_SC, byte_count=8,
                       requester_id=0xA00, tag=0x041, lower_address=0x10, length_dw=2,
                       data=[0x01020304, 0x05060708])
    tlp = m.encode_completion(cpl)
    tlp[0] |= 1 << 23
    assert m.decode_completion(tlp + [0xC0FFEE00]).data == cpl.data
    assert m.tlp_length_dw(tlp[0]) == 6


def test_control_frame_is_two_beats():
    header = m.build_header(1, 2, 0x88B5, m.FLAG_CTRL, 0, 0, 9)
    beats = m.frame_beats(m.build_frame(header, []))
    assert len(beats) == 2 and beats[1][1] == 4


def test_header_byte_order():
    header = m.build_header(0x0200000000AB, 0x020000000001, 0x88B5, m.FLAG_NAK, 3, 0xABC, 0x123)
    assert header[0] == 0x02 and header[5] == 0xAB
    assert header[12:14] == [0x88, 0xB5]
    assert header[16:20] == [0xBC, 0x0A, 0x23, 0x01]


# Sequence numbers
def test_receiver_go_back_n_with_one_nak_per_gap():
    rx = m.Receiver()
    assert rx.receive(0) == "accept"
    assert rx.receive(2) == "nak"
    assert rx.send_header() == (True, 1)
    assert rx.receive(3) == "nak"
    assert rx.nak_owed is False
    assert rx.receive(1) == "accept"
    assert rx.receive(1) == "duplicate"
    assert rx.receive(2, good=False) == "nak"
    assert rx.nak_owed is True
    assert rx.discards == 4


def test_receiver_wraps_at_4096():
    rx = m.Receiver()
    for seq in range(4100):
        assert rx.receive(seq % 4096) == "accept"
    assert rx.expected == 4100 % 4096
    assert rx.receive(4095) == "duplicate"


def test_sender_ring_limits_and_replay():
    tx = m.Sender()
    for _ in range(30):
        tx.send(17)
    assert not tx.can_send(17)
    assert tx.acknowledge(3) == []
    assert tx.can_send(17)
    assert tx.acknowledge(5, nak=True)[0] == 5
    assert tx.replays == 1


def test_sender_outstanding_frame_limit():
    tx = m.Sender()
    for _ in range(128):
        tx.send(1)
    assert not tx.can_send(1)
    tx.acknowledge(1)
    assert tx.can_send(1)


def test_seq_before_wraps():
    assert m.seq_before(4095, 0)
    assert not m.seq_before(0, 4095)
