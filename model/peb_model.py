# ============================================================================
# peb_model.py : reference model of the bridge's TLP and link rules
# ============================================================================
"""Reference model of Tarragon-PEB as seen at its ports.

TLPs are lists of 32-bit DWs in which bits [7:0] hold the TLP's byte 0 of
that DW, the order in which they appear on the 256-bit streams.
"""

from dataclasses import dataclass, field

# TLP codes
FMT_3DW_NODATA = 0b000
FMT_4DW_NODATA = 0b001
FMT_3DW_DATA = 0b010
FMT_4DW_DATA = 0b011
FMT_PAD = 0b111
TYPE_MEM = 0b00000
TYPE_CPL = 0b01010

STATUS_SC = 0b000
STATUS_UR = 0b001
STATUS_CA = 0b100

PAD_DW = 0xFFFFFFFF
RCB = 64
SUB_REQUEST_BOUNDARY = 256
MAX_PAYLOAD_BYTES = {0: 128, 1: 256, 2: 512, 3: 512}

SEQ_MODULUS = 4096
MAX_OUTSTANDING_FRAMES = 128
RING_BEATS = 512
MIN_FRAME_BYTES = 60
BEAT_BYTES = 32


# ----------------------------------------------------------------------------
# Byte and DW helpers
# ----------------------------------------------------------------------------
def dw_from_bytes(data):
    return [int.from_bytes(bytes(data[i:i + 4]), "little") for i in range(0, len(data), 4)]


def bytes_from_dw(dws):
    out = []
    for dw in dws:
        out.extend(dw.to_bytes(4, "little"))
    return out


def be_first_offset(be):
    for i in range(4):
        if be >> i & 1:
            return i
    return 0


def be_last_offset(be):
    for i in range(3, -1, -1):
        if be >> i & 1:
            return i
    return 0


def request_byte_count(length_dw, first_be, last_be):
    """Bytes covered by a memory read, from its first to its last enabled byte."""
    if length_dw == 1:
        if first_be == 0:
            return 1
        return be_last_offset(first_be) - be_first_offset(first_be) + 1
    return length_dw * 4 - be_first_offset(first_be) - (3 - be_last_offset(last_be))


def first_byte_address(address, first_be):
    return (address & ~3) + be_first_offset(first_be)


# ----------------------------------------------------------------------------
# TLP headers
# ----------------------------------------------------------------------------
@dataclass
class Read:
    address: int
    length_dw: int
    first_be: int = 0xF
    last_be: int = 0xF
    requester_id: int = 0
    tag: int = 0
    tc: int = 0
    attr: int = 0

    @property
    def byte_count(self):
        return request_byte_count(self.length_dw, self.first_be, self.last_be)

    @property
    def first_byte(self):
        return first_byte_address(self.address, self.first_be)


def encode_dw0(fmt, tlp_type, length_dw, tc=0, attr=0, tag=0, ep=0, td=0):
    length = length_dw & 0x3FF
    byte0 = fmt << 5 | tlp_type
    byte1 = (tag >> 9 & 1) << 7 | tc << 4 | (tag >> 8 & 1) << 3
    byte2 = td << 7 | ep << 6 | (attr & 3) << 4 | length >> 8
    byte3 = length & 0xFF
    return byte0 | byte1 << 8 | byte2 << 16 | byte3 << 24


def decode_dw0(dw0):
    length = (dw0 >> 16 & 3) << 8 | dw0 >> 24 & 0xFF
    return {
        "fmt": dw0 >> 5 & 7,
        "type": dw0 & 0x1F,
        "tc": dw0 >> 12 & 7,
        "attr": dw0 >> 20 & 3,
        "ep": dw0 >> 22 & 1,
        "td": dw0 >> 23 & 1,
        "tag_high": (dw0 >> 15 & 1) << 9 | (dw0 >> 11 & 1) << 8,
        "length_dw": length if length else 1024,
    }


def tlp_length_dw(dw0):
    fields = decode_dw0(dw0)
    header = 4 if fields["fmt"] & 1 else 3
    data = fields["length_dw"] if fields["fmt"] & 2 else 0
    return header + data + fields["td"]


def encode_read(read, four_dw=None):
    if four_dw is None:
        four_dw = read.address >= 1 << 32
    fmt = FMT_4DW_NODATA if four_dw else FMT_3DW_NODATA
    dw0 = encode_dw0(fmt, TYPE_MEM, read.length_dw, read.tc, read.attr, read.tag)
    dw1 = [read.requester_id >> 8 & 0xFF, read.requester_id & 0xFF, read.tag & 0xFF,
           read.last_be << 4 | read.first_be]
    header = [dw0, dw_from_bytes(dw1)[0]]
    if four_dw:
        header.append(dw_from_bytes(list((read.address >> 32).to_bytes(4, "big")))[0])
    header.append(dw_from_bytes(list((read.address & 0xFFFFFFFC).to_bytes(4, "big")))[0])
    return header


def decode_read(tlp):
    fields = decode_dw0(tlp[0])
    dw1 = bytes_from_dw([tlp[1]])
    four_dw = fields["fmt"] & 1
    low = int.from_bytes(bytes(bytes_from_dw([tlp[3 if four_dw else 2]])), "big") & 0xFFFFFFFC
    high = int.from_bytes(bytes(bytes_from_dw([tlp[2]])), "big") if four_dw else 0
    return Read(address=high << 32 | low, length_dw=fields["length_dw"],
                first_be=dw1[3] & 0xF, last_be=dw1[3] >> 4,
                requester_id=dw1[0] << 8 | dw1[1],
                tag=fields["tag_high"] | dw1[2], tc=fields["tc"], attr=fields["attr"])


@dataclass
class Completion:
    completer_id: int
    status: int
    byte_count: int
    requester_id: int
    tag: int
    lower_address: int
    length_dw: int
    tc: int = 0
    attr: int = 0
    ep: int = 0
    data: list = field(default_factory=list)


def encode_completion(cpl):
    fmt = FMT_3DW_DATA if cpl.length_dw else FMT_3DW_NODATA
    dw0 = encode_dw0(fmt, TYPE_CPL, cpl.length_dw, cpl.tc, cpl.attr, cpl.tag, cpl.ep)
    byte_count = cpl.byte_count & 0xFFF
    dw1 = dw_from_bytes([cpl.completer_id >> 8, cpl.completer_id & 0xFF,
                         cpl.status << 5 | byte_count >> 8, byte_count & 0xFF])[0]
    dw2 = dw_from_bytes([cpl.requester_id >> 8, cpl.requester_id & 0xFF, cpl.tag & 0xFF,
                         cpl.lower_address & 0x7F])[0]
    return [dw0, dw1, dw2] + list(cpl.data)


def decode_completion(tlp):
    fields = decode_dw0(tlp[0])
    dw1 = bytes_from_dw([tlp[1]])
    dw2 = bytes_from_dw([tlp[2]])
    has_data = fields["fmt"] & 2
    byte_count = (dw1[2] & 0xF) << 8 | dw1[3]
    return Completion(completer_id=dw1[0] << 8 | dw1[1], status=dw1[2] >> 5,
                      byte_count=byte_count if byte_count else 4096,
                      requester_id=dw2[0] << 8 | dw2[1], tag=fields["tag_high"] | dw2[2],
                      lower_address=dw2[3] & 0x7F,
                      length_dw=fields["length_dw"] if has_data else 0,
                      tc=fields["tc"], attr=fields["attr"], ep=fields["ep"],
                      data=list(tlp[3:3 + fields["length_dw"]]) if has_data else [])


# ----------------------------------------------------------------------------
# Read splitter
# ----------------------------------------------------------------------------
def split_read(read, bridge_id, tags):
    """Sub-requests of a read, cut at every 256-byte address boundary.

    tags supplies one fabric tag per sub-request in order.
    """
    start = read.address & ~3
    end = start + read.length_dw * 4
    subs = []
    address = start
    while address < end:
        stop = min(end, (address // SUB_REQUEST_BOUNDARY + 1) * SUB_REQUEST_BOUNDARY)
        first = address == start
        last = stop == end
        length_dw = (stop - address) // 4
        first_be = read.first_be if first else 0xF
        last_be = read.last_be if last else 0xF
        if length_dw == 1:
            if not first and last:
                first_be = read.last_be
            elif first and last and read.length_dw > 1:
                first_be = read.first_be & read.last_be
            last_be = 0
        subs.append(Read(address=address, length_dw=length_dw, first_be=first_be,
                         last_be=last_be, requester_id=bridge_id, tag=next(tags),
                         tc=read.tc, attr=read.attr))
        address = stop
    return subs


# ----------------------------------------------------------------------------
# Completions toward the host
# ----------------------------------------------------------------------------
def completion_fields(read, first_byte, bridge_id, status=STATUS_SC):
    """Byte Count and Lower Address of a completion starting at first_byte."""
    remaining = read.first_byte + read.byte_count - first_byte
    return {"completer_id": bridge_id, "status": status, "byte_count": remaining,
            "requester_id": read.requester_id, "tag": read.tag,
            "lower_address": first_byte & 0x7F, "tc": read.tc, "attr": read.attr}


def completion_payload_dw(first_byte, last_byte):
    """DWs carried for the bytes first_byte..last_byte inclusive."""
    return ((last_byte | 3) - (first_byte & ~3) + 1) // 4


def legal_split_points(read, max_payload):
    """Every address at which a completion may end, besides the request's end."""
    begin = read.first_byte
    end = begin + read.byte_count
    boundary = (begin // RCB + 1) * RCB
    points = []
    while boundary < end:
        points.append(boundary)
        boundary += RCB
    return points


def check_completion_sequence(read, pieces, max_payload, bridge_id):
    """pieces: list of (first_byte, byte_length). Raises on a rule break."""
    limit = MAX_PAYLOAD_BYTES[max_payload]
    cursor = read.first_byte
    end = read.first_byte + read.byte_count
    for first_byte, byte_length in pieces:
        if first_byte != cursor:
            raise ValueError(f"completion starts at {first_byte:#x}, expected {cursor:#x}")
        stop = first_byte + byte_length
        if stop > end:
            raise ValueError("completion runs past the request")
        if stop != end and stop % RCB:
            raise ValueError(f"completion ends at {stop:#x}, off the RCB")
        if completion_payload_dw(first_byte, stop - 1) * 4 > limit:
            raise ValueError("completion exceeds max payload")
        cursor = stop
    if cursor != end:
        raise ValueError("request not fully completed")
    return True


def greedy_completions(read, accepted_until, max_payload):
    """Completions covering the bytes accepted so far, each as large as allowed.

    accepted_until is the address below which every byte has arrived. The
    result is one legal sequence among several.
    """
    limit = MAX_PAYLOAD_BYTES[max_payload]
    end = read.first_byte + read.byte_count
    cursor = read.first_byte
    stop_at = min(accepted_until, end)
    pieces = []
    while cursor < stop_at:
        stop = stop_at
        if completion_payload_dw(cursor, stop - 1) * 4 > limit:
            stop = (cursor & ~3) + limit
        if stop != end and stop % RCB:
            stop = stop // RCB * RCB
        if stop <= cursor:
            break
        pieces.append((cursor, stop - cursor))
        cursor = stop
    return pieces


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
FLAG_CTRL = 1
FLAG_NAK = 2
FLAG_INIT = 4
FLAG_INIT_ACK = 8


def mac_bytes(value):
    return list(value.to_bytes(6, "big"))


def build_header(dst, src, ethertype, flags, session, seq, ack):
    header = mac_bytes(dst) + mac_bytes(src) + [ethertype >> 8, ethertype & 0xFF]
    header += [flags, session & 0xF, seq & 0xFF, seq >> 8 & 0xF, ack & 0xFF, ack >> 8 & 0xF]
    header += [0] * 12
    return header


def build_frame(header, tlps):
    """Frame bytes: header beat, TLPs packed by DW, pad DWs to 60 bytes."""
    body = [dw for tlp in tlps for dw in tlp]
    while BEAT_BYTES + 4 * len(body) < MIN_FRAME_BYTES:
        body.append(PAD_DW)
    return header + bytes_from_dw(body)


def frame_beats(frame):
    beats = []
    for i in range(0, len(frame), BEAT_BYTES):
        chunk = frame[i:i + BEAT_BYTES]
        beats.append((chunk, BEAT_BYTES - len(chunk)))
    return beats


def parse_frame(frame):
    header = frame[:BEAT_BYTES]
    fields = {
        "dst": int.from_bytes(bytes(header[0:6]), "big"),
        "src": int.from_bytes(bytes(header[6:12]), "big"),
        "ethertype": header[12] << 8 | header[13],
        "flags": header[14],
        "session": header[15] & 0xF,
        "seq": (header[17] & 0xF) << 8 | header[16],
        "ack": (header[19] & 0xF) << 8 | header[18],
    }
    body = dw_from_bytes(frame[BEAT_BYTES:])
    tlps = []
    index = 0
    while index < len(body):
        if body[index] >> 5 & 7 == FMT_PAD:
            break
        size = tlp_length_dw(body[index])
        if index + size > len(body):
            raise ValueError("TLP runs past the end of the frame")
        tlps.append(body[index:index + size])
        index += size
    return fields, tlps


# ----------------------------------------------------------------------------
# Sequence numbers, ACK and NAK
# ----------------------------------------------------------------------------
def seq_before(a, b):
    """True when a precedes b within half the sequence space."""
    return 0 < (b - a) % SEQ_MODULUS < SEQ_MODULUS // 2


class Receiver:
    """Go-back-N receive side: accept, duplicate, discard with one NAK per gap."""

    def __init__(self):
        self.expected = 0
        self.nak_owed = False
        self.nak_blocked = False
        self.ack_owed = False
        self.discards = 0
        self.released = 0

    def receive(self, seq, good=True, address_ok=True):
        if not address_ok:
            self.discards += 1
            return "discard"
        if good and seq == self.expected:
            self.expected = (self.expected + 1) % SEQ_MODULUS
            self.nak_blocked = False
            self.ack_owed = True
            self.released += 1
            return "accept"
        self.discards += 1
        if good and seq_before(seq, self.expected):
            self.ack_owed = True
            return "duplicate"
        if not self.nak_blocked:
            self.nak_owed = True
        return "nak"

    def send_header(self):
        """Flags and ack carried by the next frame; clears what it carries."""
        nak = self.nak_owed
        if nak:
            self.nak_owed = False
            self.nak_blocked = True
        self.ack_owed = False
        return nak, self.expected


class Sender:
    """Go-back-N send side: ring of unacknowledged frames and replay."""

    def __init__(self):
        self.next_seq = 0
        self.unacked = []
        self.replays = 0

    def ring_beats(self):
        return sum(body for _, body in self.unacked)

    def can_send(self, body_beats):
        return (len(self.unacked) < MAX_OUTSTANDING_FRAMES
                and self.ring_beats() + body_beats <= RING_BEATS)

    def send(self, body_beats):
        if not self.can_send(body_beats):
            raise ValueError("ring full")
        seq = self.next_seq
        self.unacked.append((seq, body_beats))
        self.next_seq = (self.next_seq + 1) % SEQ_MODULUS
        return seq

    def acknowledge(self, ack, nak=False):
        """Drop every frame before ack; on NAK return the seqs to resend."""
        while self.unacked and seq_before(self.unacked[0][0], ack):
            self.unacked.pop(0)
        if nak and self.unacked:
            self.replays += 1
            return [seq for seq, _ in self.unacked]
        return []

    def timeout(self):
        if not self.unacked:
            return []
        self.replays += 1
        return [seq for seq, _ in self.unacked]
