"""Frame, template and table builders for Chaves-SFE."""

import zlib

# Protocol numbers
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_VLAN = 0x8100
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17

TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_PSH = 0x08
TCP_ACK = 0x10

SOMEIP_REQUEST = 0x00
SOMEIP_REQUEST_NO_RETURN = 0x01
SOMEIP_NOTIFICATION = 0x02
SOMEIP_RESPONSE = 0x80
SOMEIP_ERROR = 0x81
SD_MESSAGE_ID = 0xFFFF8100
SD_SUBSCRIBE = 0x06
SD_SUBSCRIBE_ACK = 0x07

MIN_FRAME = 60
MAX_FRAME = 1518
TEMPLATE_MAX_BYTES = 104

# Filter kinds and actions
KIND_METHOD = 0
KIND_EVENTGROUP = 1
KIND_DOIP = 2

ACTION_HOST = 0
ACTION_RESPOND = 1
ACTION_RESPOND_HOST = 2
ACTION_DROP = 3
ACTION_FANOUT = 4

# Template kinds
TMPL_UDP_SOMEIP = 0
TMPL_UDP_PLAIN = 1
TMPL_UDP_SD_ACK = 2
TMPL_TCP_CTRL = 3
TMPL_TCP_SOMEIP = 4
TMPL_TCP_PLAIN = 5
TCP_TEMPLATE_KINDS = (TMPL_TCP_CTRL, TMPL_TCP_SOMEIP, TMPL_TCP_PLAIN)

# Connection states and message phases
STATE_FREE = 0
STATE_SYN_RCVD = 1
STATE_ESTABLISHED = 2
STATE_LAST_ACK = 3

PHASE_NONE = 0
PHASE_HEADER = 1
PHASE_ANSWER = 2
PHASE_COPY = 3

TTL_FOREVER = 0x3FFF

# Register map
REGISTERS = {
    "ID": 0x0000,
    "CONTROL": 0x0001,
    "STATUS": 0x0002,
    "LOCAL_MAC_HI": 0x0003,
    "LOCAL_MAC_LO": 0x0004,
    "LOCAL_IP": 0x0005,
    "SOMEIP_PORT": 0x0006,
    "SD_PORT": 0x0007,
    "DOIP_PORT": 0x0008,
    "VLAN_ID0": 0x0009,
    "VLAN_ID1": 0x000A,
    "VLAN_ID2": 0x000B,
    "SERVED_PORT0": 0x000C,
    "SERVED_PORT1": 0x000D,
    "SERVED_PORT2": 0x000E,
    "SERVED_PORT3": 0x000F,
    "TICK_DIVIDER": 0x0010,
    "ISN_BASE": 0x0011,
    "TCP_TEMPLATES": 0x0012,
    "TCP_ERR_TMPL": 0x0013,
    "CONN_IDLE": 0x0014,
    "CONN_VALID0": 0x0018,
    "CONN_VALID1": 0x0019,
    "CONN_VALID2": 0x001A,
    "CONN_VALID3": 0x001B,
    "CONN_VALID4": 0x001C,
    "CONN_VALID5": 0x001D,
    "CONN_VALID6": 0x001E,
    "CONN_VALID7": 0x001F,
    "BIST_CONTROL": 0x0020,
    "BIST_STATUS": 0x0021,
}

REGISTER_RESET = {
    "ID": 0x53464531,
    "CONTROL": 0x0000001F,
    "SOMEIP_PORT": 30501,
    "SD_PORT": 30490,
    "DOIP_PORT": 13400,
    "TICK_DIVIDER": 120000000,
    "ISN_BASE": 0x10000000,
    "CONN_IDLE": 100,
}

# Smallest TICK_DIVIDER, above the longest expiry scan
TICK_DIVIDER_MIN = 600

COUNTERS = (
    "RX_FRAMES", "RX_BAD", "RX_FILTERED", "RX_UNMAPPED_VLAN", "FWD_DROP", "RESP_DROP", "TX_FRAMES", "RESPONSES",
    "TX_NO_SUBSCRIBER", "TRK_OOO", "TRK_COLLIDE", "TRK_NOCONN", "TRK_NOSLOT", "TRK_BUSY", "SUBSCRIBES",
    "TRK_UNACKED",
)
COUNTER_BASE = 0x0100

# Table name: (first address, rows, row width in bits)
TABLES = {
    "overflow": (0x0200, 16, 64),
    "filter": (0x0800, 512, 64),
    "template": (0x1000, 1024, 64),
    "subscr": (0x1800, 256, 48),
    "conn_key": (0x2000, 256, 64),
    "conn_state": (0x2400, 256, 64),
    "reasm": (0x4000, 2048, 64),
}


def counter_address(port, name):
    return COUNTER_BASE + 16 * port + COUNTERS.index(name)


def table_writes(table, row, value):
    """SPI writes (address, data) that load one table row."""
    base, rows, width = TABLES[table]
    if not 0 <= row < rows:
        raise ValueError(f"{table} row {row} out of range")
    value &= (1 << width) - 1
    return [(base + 2 * row, value & 0xFFFFFFFF), (base + 2 * row + 1, value >> 32)]


def table_address(table, row):
    return TABLES[table][0] + 2 * row


# Addresses and numbers
def mac_int(mac):
    if isinstance(mac, int):
        return mac
    if isinstance(mac, (bytes, bytearray)):
        return int.from_bytes(mac, "big")
    return int(mac.replace(":", "").replace("-", ""), 16)


def ip_int(address):
    if isinstance(address, int):
        return address
    if isinstance(address, (bytes, bytearray)):
        return int.from_bytes(address, "big")
    parts = [int(part) for part in address.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def be16(value):
    return (value & 0xFFFF).to_bytes(2, "big")


def be32(value):
    return (value & 0xFFFFFFFF).to_bytes(4, "big")


def mac_bytes(mac):
    return mac_int(mac).to_bytes(6, "big")


def ip_bytes(address):
    return ip_int(address).to_bytes(4, "big")


# Checksums
def ones_sum(data, total=0):
    """One's complement sum of 16-bit big-endian words, folded to 16 bits."""
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    return ~ones_sum(data) & 0xFFFF


def pseudo_header(src_ip, dst_ip, protocol, length):
    return ip_bytes(src_ip) + ip_bytes(dst_ip) + bytes([0, protocol]) + be16(length)


def fcs(frame):
    """Ethernet FCS in wire order (CRC-32, least significant byte first)."""
    return (zlib.crc32(bytes(frame)) & 0xFFFFFFFF).to_bytes(4, "little")


def wire(frame, bad_fcs=False):
    """Preamble, SFD, frame and FCS as sent on the line."""
    check = fcs(frame)
    if bad_fcs:
        check = bytes(byte ^ 0xFF for byte in check)
    return bytes([0x55] * 7 + [0xD5]) + bytes(frame) + check


# Layers
def ethernet(dst_mac, src_mac, ethertype, payload, vid=None, pcp=0, pad=True):
    header = mac_bytes(dst_mac) + mac_bytes(src_mac)
    if vid is not None:
        header += be16(ETHERTYPE_VLAN) + be16((pcp << 13) | (vid & 0xFFF))
    frame = header + be16(ethertype) + bytes(payload)
    if pad and len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    return frame


def ipv4(src_ip, dst_ip, protocol, payload, ident=0, ttl=64, flags_fragment=0x4000, options=b"", tos=0):
    if len(options) % 4:
        raise ValueError("IPv4 options must be a multiple of 4 bytes")
    header_length = 20 + len(options)
    header = bytearray(
        bytes([0x40 | (header_length // 4), tos])
        + be16(header_length + len(payload))
        + be16(ident)
        + be16(flags_fragment)
        + bytes([ttl, protocol])
        + be16(0)
        + ip_bytes(src_ip)
        + ip_bytes(dst_ip)
        + bytes(options)
    )
    header[10:12] = be16(internet_checksum(header))
    return bytes(header) + bytes(payload)


def udp(src_ip, dst_ip, src_port, dst_port, payload):
    length = 8 + len(payload)
    segment = bytearray(be16(src_port) + be16(dst_port) + be16(length) + be16(0) + bytes(payload))
    check = internet_checksum(pseudo_header(src_ip, dst_ip, PROTOCOL_UDP, length) + segment)
    segment[6:8] = be16(check or 0xFFFF)
    return bytes(segment)


def tcp(src_ip, dst_ip, src_port, dst_port, seq, ack, flags, payload=b"", window=0xFFFF, options=b""):
    if len(options) % 4:
        raise ValueError("TCP options must be a multiple of 4 bytes")
    offset = (20 + len(options)) // 4
    segment = bytearray(
        be16(src_port) + be16(dst_port) + be32(seq) + be32(ack)
        + bytes([offset << 4, flags]) + be16(window) + be16(0) + be16(0)
        + bytes(options) + bytes(payload)
    )
    check = internet_checksum(pseudo_header(src_ip, dst_ip, PROTOCOL_TCP, len(segment)) + segment)
    segment[16:18] = be16(check)
    return bytes(segment)


def someip(message_id, request_id, message_type=SOMEIP_REQUEST, payload=b"", return_code=0,
           interface_version=1, protocol_version=1, length=None):
    if length is None:
        length = 8 + len(payload)
    return (be32(message_id) + be32(length) + be32(request_id)
            + bytes([protocol_version, interface_version, message_type, return_code]) + bytes(payload))


def sd_entry_eventgroup(entry_type, service, instance, major, ttl, eventgroup, options_first=1, index_first=0,
                        counter=0):
    return (bytes([entry_type, index_first, 0, options_first << 4]) + be16(service) + be16(instance)
            + bytes([major]) + (ttl & 0xFFFFFF).to_bytes(3, "big") + be16(counter & 0x000F) + be16(eventgroup))


def sd_option_ipv4(address, port, protocol=PROTOCOL_UDP, option_type=0x04):
    return be16(9) + bytes([option_type, 0]) + ip_bytes(address) + bytes([0, protocol]) + be16(port)


def sd_message(entries, options, session=1, flags=0xC0):
    """A whole SOME/IP-SD message (SOME/IP header included)."""
    body = (bytes([flags, 0, 0, 0]) + be32(len(entries)) + bytes(entries)
            + be32(len(options)) + bytes(options))
    return someip(SD_MESSAGE_ID, session & 0xFFFF, SOMEIP_NOTIFICATION, body)


def sd_subscribe(service, eventgroup, ttl, endpoint_ip, endpoint_port, instance=1, major=1, session=1,
                 entry_type=SD_SUBSCRIBE):
    """SD message with one SubscribeEventgroup entry and one IPv4 endpoint option."""
    entry = sd_entry_eventgroup(entry_type, service, instance, major, ttl, eventgroup)
    return sd_message(entry, sd_option_ipv4(endpoint_ip, endpoint_port), session=session)


def doip(payload_type, payload=b"", version=2):
    return bytes([version, version ^ 0xFF]) + be16(payload_type) + be32(len(payload)) + bytes(payload)


# Whole frames
def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload, vid=None, pcp=0, ident=0,
              ip_options=b"", pad=True):
    datagram = ipv4(src_ip, dst_ip, PROTOCOL_UDP, udp(src_ip, dst_ip, src_port, dst_port, payload), ident=ident,
                    options=ip_options)
    return ethernet(dst_mac, src_mac, ETHERTYPE_IPV4, datagram, vid=vid, pcp=pcp, pad=pad)


def tcp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, seq, ack, flags, payload=b"", vid=None, pcp=0,
              ident=0, window=0xFFFF, pad=True):
    segment = tcp(src_ip, dst_ip, src_port, dst_port, seq, ack, flags, payload, window=window)
    datagram = ipv4(src_ip, dst_ip, PROTOCOL_TCP, segment, ident=ident)
    return ethernet(dst_mac, src_mac, ETHERTYPE_IPV4, datagram, vid=vid, pcp=pcp, pad=pad)


def frame_words(frame):
    """The frame as core stream words (last, error, bytes, data), as the RX MAC delivers it."""
    words = []
    for index in range(0, len(frame), 4):
        chunk = bytes(frame[index:index + 4])
        last = index + 4 >= len(frame)
        words.append((int(last), 0, len(chunk) - 1 if last else 0, int.from_bytes(chunk.ljust(4, b"\x00"), "big")))
    return words


# Filter table
def filter_hash(kind, key):
    high = ((key >> 27) << 4) | ((kind & 3) << 2)
    return ((key & 0x1FF) ^ ((key >> 9) & 0x1FF) ^ ((key >> 18) & 0x1FF) ^ high) & 0x1FF


def filter_row(kind, key, action, template=0, sd_slot=0, valid=True, response_length=0):
    return ((int(valid) << 63) | ((kind & 3) << 61) | ((key & 0xFFFFFFFF) << 29) | ((action & 7) << 26)
            | ((template & 31) << 21) | ((sd_slot & 63) << 15) | ((response_length & 0xFF) << 7))


def filter_fields(row):
    return {
        "valid": (row >> 63) & 1,
        "kind": (row >> 61) & 3,
        "key": (row >> 29) & 0xFFFFFFFF,
        "action": (row >> 26) & 7,
        "template": (row >> 21) & 31,
        "sd_slot": (row >> 15) & 63,
        "response_length": (row >> 7) & 0xFF,
    }


def someip_key(service, method):
    return ((service & 0xFFFF) << 16) | (method & 0xFFFF)


def eventgroup_key(service, eventgroup):
    return ((service & 0xFFFF) << 16) | (eventgroup & 0xFFFF)


class FilterTable:
    """Places entries at their hash row, or in the first free overflow entry when that row is taken. Overflow
    entries are taken from first_overflow on, wrapping round, so that a test can use any of the 16."""

    def __init__(self, first_overflow=0):
        self.rows = {}
        self.overflow = {}
        self.first_overflow = first_overflow

    def add(self, kind, key, action, template=0, sd_slot=0, response_length=0):
        row = filter_row(kind, key, action, template, sd_slot, response_length=response_length)
        index = filter_hash(kind, key)
        if index not in self.rows:
            self.rows[index] = row
            return ("filter", index)
        if len(self.overflow) >= 16:
            raise ValueError(f"overflow table full at kind {kind} key {key:#010x}")
        entry = (self.first_overflow + len(self.overflow)) % 16
        self.overflow[entry] = row
        return ("overflow", entry)

    def writes(self):
        result = []
        for index in sorted(self.rows):
            result += table_writes("filter", index, self.rows[index])
        for entry in sorted(self.overflow):
            result += table_writes("overflow", entry, self.overflow[entry])
        return result


# Frame offsets
def frame_shift(tagged):
    return 4 if tagged else 0


def l4_checksum_offset(kind):
    return 50 if kind in TCP_TEMPLATE_KINDS else 40


def substituted_fields(kind, tagged):
    """(untagged offset, length, name) of every field that the response builder writes, checksums included."""
    fields = [
        (0, 6, "dst_mac"),
        (6, 6, "src_mac"),
        (18, 2, "ident"),
        (24, 2, "ip_checksum"),
        (26, 4, "src_ip"),
        (30, 4, "dst_ip"),
        (34, 2, "src_port"),
        (36, 2, "dst_port"),
        (l4_checksum_offset(kind), 2, "l4_checksum"),
    ]
    if kind == TMPL_UDP_SOMEIP:
        fields += [(42, 4, "message_id"), (50, 4, "request_id")]
    elif kind == TMPL_UDP_SD_ACK:
        fields += [(50, 4, "request_id"), (70, 2, "sd_service"), (75, 3, "sd_ttl"), (80, 2, "sd_eventgroup")]
    elif kind in TCP_TEMPLATE_KINDS:
        fields += [(38, 4, "tcp_seq"), (42, 4, "tcp_ack")]
        if kind == TMPL_TCP_SOMEIP:
            fields += [(54, 4, "message_id"), (62, 4, "request_id")]
    shift = frame_shift(tagged)
    return [(offset + (shift if offset >= 12 else 0), length, name) for offset, length, name in fields]


def template_bases(kind, frame, tagged):
    """Checksum bases of a template frame whose substituted fields are already zero."""
    shift = frame_shift(tagged)
    ip_start = 14 + shift
    total_length = (frame[ip_start + 2] << 8) | frame[ip_start + 3]
    base_ip = ones_sum(frame[ip_start:ip_start + 20])
    protocol = PROTOCOL_TCP if kind in TCP_TEMPLATE_KINDS else PROTOCOL_UDP
    l4_length = total_length - 20
    base_l4 = ones_sum(bytes([0, protocol]) + be16(l4_length) + frame[ip_start + 20:ip_start + total_length])
    return base_ip, base_l4


def template_frame(kind, frame, tagged=None):
    """The template's frame bytes: the sample frame with every substituted field and VID at zero."""
    frame = bytearray(frame)
    if tagged is None:
        tagged = frame[12:14] == be16(ETHERTYPE_VLAN)
    for offset, length, _ in substituted_fields(kind, tagged):
        frame[offset:offset + length] = bytes(length)
    if tagged:
        frame[14] &= 0xF0
        frame[15] = 0
    return bytes(frame), tagged


def template_rows(kind, frame, tagged=None):
    """Row 0 (map) and the frame rows of one template, built from a sample response frame."""
    if not MIN_FRAME <= len(frame) <= 248:
        raise ValueError(f"template frame length {len(frame)} outside 60..248")
    frame, tagged = template_frame(kind, frame, tagged)
    base_ip, base_l4 = template_bases(kind, frame, tagged)
    rows = [((kind & 7) << 61) | (int(tagged) << 60) | (len(frame) << 51) | (base_ip << 35) | (base_l4 << 19)]
    padded = frame + bytes(-len(frame) % 8)
    for index in range(0, len(padded), 8):
        rows.append(int.from_bytes(padded[index:index + 8], "big"))
    return rows


def template_map(row):
    return {
        "kind": (row >> 61) & 7,
        "tagged": (row >> 60) & 1,
        "length": (row >> 51) & 0x1FF,
        "base_ip": (row >> 35) & 0xFFFF,
        "base_l4": (row >> 19) & 0xFFFF,
    }


def template_row_number(template, row):
    """Global TEMPLATE row (0..1023) of a template's row."""
    return template * 32 + row


def tcp_payload_length(frame):
    """TCP payload length of a TCP frame (IPv4 total length - 40), as written into a filter entry's response length."""
    ip_start = 14 + frame_shift(frame[12:14] == be16(ETHERTYPE_VLAN))
    return ((frame[ip_start + 2] << 8) | frame[ip_start + 3]) - 40


def template_writes(template, kind, frame, tagged=None):
    result = []
    for row, value in enumerate(template_rows(kind, frame, tagged)):
        result += table_writes("template", template_row_number(template, row), value)
    return result


# Subscriptions
def ttl14(wire_ttl):
    if wire_ttl == 0xFFFFFF:
        return TTL_FOREVER
    return min(wire_ttl, 0x3FFE)


def subscr_row_number(sd_slot, port):
    return ((sd_slot & 63) << 2) | (port & 3)


def subscr_row(service, eventgroup, port, ttl):
    return ((service & 0xFFFF) << 32) | ((eventgroup & 0xFFFF) << 16) | ((port & 3) << 14) | (ttl & 0x3FFF)


def subscr_fields(row):
    return {
        "service": (row >> 32) & 0xFFFF,
        "eventgroup": (row >> 16) & 0xFFFF,
        "port": (row >> 14) & 3,
        "ttl": row & 0x3FFF,
    }


# Connections
def conn_index(remote_ip, remote_port):
    ip = ip_int(remote_ip)
    value = 0
    for shift in (0, 8, 16, 24):
        value ^= (ip >> shift) & 0xFF
    return value ^ (remote_port & 0xFF) ^ ((remote_port >> 8) & 0xFF)


def conn_tag(remote_ip, remote_port, served_index):
    """12-bit tag that the tracker keeps in flip-flops for each connection row."""
    ip = ip_int(remote_ip)
    return ((ip & 0xFFF) ^ ((ip >> 12) & 0xFFF) ^ (ip >> 24) ^ (remote_port & 0xFFF) ^ ((remote_port >> 12) << 8)
            ^ ((served_index & 3) << 10))


def conn_key_row(remote_ip, remote_port, served_index, state, slot=0, phase=PHASE_NONE, unacked=False):
    return ((ip_int(remote_ip) << 32) | ((remote_port & 0xFFFF) << 16) | ((served_index & 3) << 14)
            | ((state & 3) << 12) | ((slot & 31) << 7) | ((phase & 3) << 5) | (int(unacked) << 4))


def conn_key_fields(row):
    return {
        "remote_ip": (row >> 32) & 0xFFFFFFFF,
        "remote_port": (row >> 16) & 0xFFFF,
        "served_index": (row >> 14) & 3,
        "state": (row >> 12) & 3,
        "slot": (row >> 7) & 31,
        "phase": (row >> 5) & 3,
        "unacked": bool((row >> 4) & 1),
    }


def conn_state_row(next_expected, send_seq):
    return ((next_expected & 0xFFFFFFFF) << 32) | (send_seq & 0xFFFFFFFF)


def isn(isn_base, index):
    return (isn_base ^ (index << 24)) & 0xFFFFFFFF


def reasm_row_number(slot, row):
    """Global REASM row of a slot's row (bank = global row % 4, bank address = global row // 4)."""
    return slot * 64 + row
