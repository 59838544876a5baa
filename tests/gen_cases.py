#!/usr/bin/env python3
"""Writes the testbench case images in tests/cases, with stimulus and expected frames from the reference model."""

import copy
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import frames as fr  # noqa: E402
from sfe_model import SfeModel  # noqa: E402

# Image layout, as read by tb/sfe_tb_pkg.sv
IMAGE_MAGIC = 0x53464554
HEADER_WORDS = 16
HEADER_LENGTH = 1
HEADER_WATCHDOG_US = 2
HEADER_MIN_FRAMES = 3
HEADER_OPTIONS = 4
HEADER_CONTROL = 5
HEADER_SOURCE = 6
HEADER_MAC_MAP = 10

OP_END = 0x00
OP_WAIT_NS = 0x01
OP_WAIT_UNTIL = 0x02
OP_SET_FLAG = 0x03
OP_WAIT_FLAG = 0x04
OP_CLEAR_FLAG = 0x05
OP_EPOCH = 0x06
OP_RANDOM_WAIT = 0x07
OP_NOTE = 0x08
OP_SPI_WRITE = 0x10
OP_SPI_READ = 0x11
OP_SPI_POLL = 0x12
OP_SPI_READ_SKIPS = 0x13
OP_SPI_RAW = 0x14
OP_SPI_WRITE_STATUS = 0x15
OP_SPI_CUT = 0x16
OP_SPI_LONG = 0x17
OP_RESET_PIN = 0x20
OP_LOAD_EXPECT = 0x21
OP_DRAIN = 0x22
OP_RANDOM_RESET_PIN = 0x23
OP_HOLD_CORE_CLK = 0x24
OP_TEST_MODE = 0x25
OP_SPI_READ_LATENCY = 0x26
OP_SPI_WRITE_RESET = 0x27
OP_FRAME = 0x30
OP_IDLE = 0x31

SEND_BAD_FCS = 1 << 0
SEND_RX_ER = 1 << 1
SEND_NO_FCS = 1 << 2
SEND_ABORT = 1 << 3
SEND_PROBE = 1 << 4

EXPECT_OPTIONAL = 1 << 0
EXPECT_CORRUPTIBLE = 1 << 1
EXPECT_PROBE_RESPONSE = 1 << 2
EXPECT_PROBE_FRAME = 1 << 3
EXPECT_NEVER_GOOD = 1 << 4
EXPECT_IGNORE_IDENT = 1 << 5
EXPECT_PROBE_TCP = 1 << 6
EXPECT_CUT = 1 << 7
EXPECT_MARK = 0xE0

STREAM_RESPONSE = 0

# Line and SPI timing of the bench
REF_NS = 20
GAP_NS = 48 * REF_NS
SPI_TRANSACTION_NS = 64 * 100 + 50 + 200
STATUS_ACCEPTED = 0xA5


def wire_ns(length, fcs=True):
    """Time on the line of a frame of length bytes (FCS excluded), preamble included, gap excluded."""
    return (8 + length + (4 if fcs else 0)) * 4 * REF_NS


def slot_ns(length):
    return wire_ns(length) + GAP_NS


class Block:
    """A list of expected frames, loaded into the bench's queues by one LOAD_EXPECT."""

    def __init__(self):
        self.entries = []

    def add(self, port, stream, frame, options=0, tag=0):
        self.entries.append((port, stream, bytes(frame), options, tag))

    def words(self):
        result = [len(self.entries)]
        for port, stream, frame, options, tag in self.entries:
            result.append((EXPECT_MARK << 24) | (options << 16) | (port << 8) | stream)
            result.append((tag << 16) | len(frame))
            result += pack(frame)
        return result


def pack(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "big") for index in range(0, len(padded), 4)]


class BlockRef:
    def __init__(self, block):
        self.block = block


class Case:
    """One bench run: the control program, four stimulus programs and the expected frames."""

    def __init__(self, name, watchdog_us, min_frames=None, figures=False, mac_cycles=(0, 0, 0, 0)):
        self.name = name
        self.watchdog_us = watchdog_us
        self.min_frames = min_frames
        rx_ref, rx_core, tx_core, tx_ref = mac_cycles
        self.options = (int(figures) & 1) | (rx_ref << 28) | (rx_core << 24) | (tx_core << 20) | (tx_ref << 16)
        self.model = SfeModel()
        self.control = []
        self.sources = [[] for _ in range(4)]
        self.blocks = []
        self.mac_map = {}
        self.next_flag = 0
        self.spare_flags = []
        self.cleared_flags = []
        self.next_tag = 1
        self.expected_frames = 0

    # Resources
    def flag(self):
        if self.next_flag == 255 and self.spare_flags:
            return self.spare_flags.pop(0)
        self.next_flag += 1
        if self.next_flag >= 256:
            raise ValueError("out of bench flags")
        return self.next_flag

    def release_flags(self, flags):
        """Flags of a finished phase, cleared at its end. A port's program may pass the start of the next phase as
        soon as it sets its own done flag, so they are handed out again only after one more phase has finished."""
        self.control += [(OP_CLEAR_FLAG << 24) | flag for flag in flags]
        self.spare_flags += self.cleared_flags
        self.cleared_flags = list(flags)

    def tag(self):
        value = self.next_tag
        self.next_tag += 1
        if self.next_tag >= 4096:
            raise ValueError("out of probe tags")
        return value

    def map_mac(self, mac, stream):
        mac = fr.mac_int(mac)
        if self.mac_map.get(mac, stream) != stream:
            raise ValueError(f"MAC {mac:012x} used by two streams")
        self.mac_map[mac] = stream

    # Control program
    def note(self, number):
        self.control.append((OP_NOTE << 24) | number)

    def wait_ns(self, ns):
        self.control.append((OP_WAIT_NS << 24) | int(ns))

    def write(self, address, data, status=STATUS_ACCEPTED, model=True):
        if status == STATUS_ACCEPTED:
            self.control += [(OP_SPI_WRITE << 24) | address, data & 0xFFFFFFFF]
        else:
            self.control += [(OP_SPI_WRITE_STATUS << 24) | address, data & 0xFFFFFFFF, status]
        if model:
            self.model.write(address, data)

    def write_reg(self, name, data):
        self.write(fr.REGISTERS[name], data)

    def load(self, writes):
        for address, data in writes:
            self.write(address, data)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.model.read(address)
        self.control += [(OP_SPI_READ << 24) | address, expected & 0xFFFFFFFF, mask]

    def read_reg(self, name, expected=None, mask=0xFFFFFFFF):
        self.read(fr.REGISTERS[name], expected, mask)

    def read_counter(self, port, name, expected=None):
        self.read(fr.counter_address(port, name), expected)

    def read_counter_skips(self, port, name, stream_port, stream, base=0, negate=False, nonzero=False):
        """Counter against the number of optional frames of one stream that did not appear; nonzero: at least one
        must be missing."""
        self.control += [(OP_SPI_READ_SKIPS << 24) | fr.counter_address(port, name), (stream_port << 8) | stream,
                         base & 0xFFFFFFFF, int(negate) | (int(nonzero) << 1)]

    def poll(self, address, mask, value, tries):
        self.control += [(OP_SPI_POLL << 24) | address, mask, value, tries]

    def cut(self, mosi, bits):
        """A transaction with spi_cs_n raised after the given number of bits; MISO is not checked."""
        self.control += [(OP_SPI_CUT << 24) | bits, mosi >> 32, mosi & 0xFFFFFFFF]

    def long_write(self, address, data, extra, extra_bits=64):
        """A write that goes on for extra_bits more bits (extra, left-aligned in 64), which must change nothing
        and read MISO 0."""
        mosi = (0x02 << 56) | (address << 40) | ((data & 0xFFFFFFFF) << 8)
        extra = (extra << (64 - extra_bits)) & ((1 << 64) - 1)
        self.control += [(OP_SPI_LONG << 24) | extra_bits, mosi >> 32, mosi & 0xFFFFFFFF, extra >> 32,
                         extra & 0xFFFFFFFF, STATUS_ACCEPTED]
        self.model.write(address, data)

    def raw(self, mosi, miso):
        self.control += [OP_SPI_RAW << 24, mosi >> 32, mosi & 0xFFFFFFFF, miso >> 32, miso & 0xFFFFFFFF]

    def reset_pin(self, ns, model=True):
        self.control.append((OP_RESET_PIN << 24) | int(ns))
        if model:
            self.model_reset_pin()

    def write_reset(self, address, data, delay_ns):
        """An SPI write that rst_n meets delay_ns after the write's request point. A table write must put back what its
        row holds, so that the model is right whether or not it lands, and a register takes its reset value anyway."""
        if address >= fr.TABLES["filter"][0] and self.model.read(address) != data & 0xFFFFFFFF:
            raise ValueError(f"write at reset to {address:#06x} would change it")
        self.control += [(OP_SPI_WRITE_RESET << 24) | address, data & 0xFFFFFFFF, round(delay_ns)]
        self.model_reset_pin()

    def model_reset_pin(self):
        """rst_n: registers and counters to their reset values, tables kept, core state cleared."""
        self.model.registers = {name: fr.REGISTER_RESET.get(name, 0) for name in fr.REGISTERS}
        self.model.counters = [[0] * 16 for _ in range(4)]
        self.model.overflow = [0] * 16
        self.model._reset_core()

    def check_counters(self, names=None, ports=range(4)):
        for port in ports:
            for name in names or fr.COUNTERS:
                self.read_counter(port, name)

    def clear_counters(self, names=None, ports=range(4)):
        for port in ports:
            for name in names or fr.COUNTERS:
                self.write(fr.counter_address(port, name), 0)

    # Image
    def words(self):
        control = self.control + [OP_END << 24]
        sources = [source + [OP_END << 24] for source in self.sources]
        image = [0] * HEADER_WORDS
        placed = {}

        def place(program):
            start = len(image)
            image.extend(program)
            return start

        image[HEADER_CONTROL] = place(control)
        for port in range(4):
            image[HEADER_SOURCE + port] = place(sources[port])
        mac_words = [len(self.mac_map)]
        for mac, stream in sorted(self.mac_map.items()):
            mac_words += [(stream << 16) | (mac >> 32), mac & 0xFFFFFFFF]
        image[HEADER_MAC_MAP] = place(mac_words)
        for block in self.blocks:
            placed[id(block)] = place(block.words())
        for index, word in enumerate(image):
            if isinstance(word, BlockRef):
                image[index] = placed[id(word.block)]
        image[0] = IMAGE_MAGIC
        image[HEADER_LENGTH] = len(image)
        image[HEADER_WATCHDOG_US] = self.watchdog_us
        image[HEADER_MIN_FRAMES] = self.expected_frames if self.min_frames is None else self.min_frames
        image[HEADER_OPTIONS] = self.options
        if len(image) > (1 << 18):
            raise ValueError(f"case {self.name} is {len(image)} words, over the bench's image size")
        return image

    def write_file(self, directory, generator):
        image = self.words()
        path = pathlib.Path(directory) / f"{self.name}.hex"
        lines = [f"// Generated by {generator} from the reference model; do not edit",
                 f"// Case image of run +test={self.name}, {len(image)} words, "
                 f"{self.expected_frames} expected frames"]
        lines += [f"{word:08x}" for word in image]
        path.write_text("\n".join(lines) + "\n")
        return path


class Traffic:
    """One phase of traffic: timed frames on the four ports and timed control steps, run through the model in the
    order in which the chip decides them."""

    def __init__(self, case, idle_ns=2000, timeout_ns=400000, phase_ns=None):
        """phase_ns: the phase starts at a ref_clk edge that comes phase_ns to phase_ns plus a quarter of a core cycle
        after a core_clk edge, so that its frames and steps meet core_clk at one phase."""
        self.case = case
        self.idle_ns = idle_ns
        self.timeout_ns = timeout_ns
        self.phase_ns = phase_ns
        self.cursor = [0] * 4
        self.events = []
        self.block = Block()
        self.start_flag = case.flag()
        self.done_flags = [case.flag() for _ in range(4)]
        self.sequence = 0

    def send(self, port, frame, at=None, gap_ns=GAP_NS, options=0, mark=0, probe=None, good=None,
             expect_options=0, expect=None, model_args=None, uncertain=False):
        """Schedule one frame; returns (start, end) in ns from the phase's epoch.

        probe: None, "response", "tcp_response" or "frame" marks the frame's response as a latency probe. good: whether the chip
        sees a good frame (default from options). expect: a function (out_port, frame, kind) -> options or None to
        drop the expectation, applied to each model output. uncertain: a reset may meet the frame, so each output
        that the frame would have with no reset held may appear, whole or cut, or not at all; the model's state
        is left as it was.
        """
        frame = bytes(frame)
        start = self.cursor[port] if at is None else at
        if at is not None and at < self.cursor[port]:
            raise ValueError(f"port {port}: frame at {at} ns overlaps the previous one")
        with_fcs = not options & (SEND_NO_FCS | SEND_ABORT)
        length = len(frame) if not options & SEND_ABORT else mark
        # The bench starts a frame on the first ref_clk edge after its time and the chip samples its last dibit
        # one edge later, so the chip sees its end within 40 ns of start + wire time.
        duration = wire_ns(length, with_fcs)
        end = start + duration + 40
        self.cursor[port] = start + duration + gap_ns
        tag = self.case.tag()
        if probe:
            options |= SEND_PROBE
        source = self.case.sources[port]
        source += [OP_WAIT_UNTIL << 24, start, (OP_FRAME << 24) | options, (tag << 16) | len(frame), mark]
        source += pack(frame)
        if good is None:
            good = not options & (SEND_BAD_FCS | SEND_RX_ER | SEND_NO_FCS | SEND_ABORT)
        self.case.map_mac(frame[6:12], 1 + port)
        self.sequence += 1
        self.events.append((end, self.sequence, "frame", (port, frame, good, tag, probe, expect_options, expect,
                                                          model_args or {}, uncertain)))
        return start, end

    def write_at(self, at, address, data):
        """An SPI write that starts at a time from the epoch; the chip takes it when its data bits are in."""
        self.control_at(at, lambda: self.case.write(address, data, model=False),
                        lambda: self.case.model.write(address, data))
        return at + SPI_TRANSACTION_NS

    def control_at(self, at, emit, effect=None, effect_delay=SPI_TRANSACTION_NS - 250):
        """A control step at a time from the epoch: emit() adds its program words, effect() changes the model
        when the step takes effect in the chip."""
        self.sequence += 1
        self.events.append((at, self.sequence, "control", (emit, effect, effect_delay)))

    def finish(self):
        case = self.case
        control_steps = sorted((event for event in self.events if event[2] == "control"),
                               key=lambda event: (event[0], event[1]))

        # Model in decision order
        timeline = []
        for at, sequence, kind, payload in self.events:
            if kind == "frame":
                timeline.append((at, sequence, kind, payload))
            else:
                emit, effect, delay = payload
                if effect:
                    timeline.append((at + delay, sequence, kind, effect))
        timeline.sort(key=lambda event: (event[0], event[1]))
        for at, _, kind, payload in timeline:
            if kind == "control":
                payload()
                continue
            port, frame, good, tag, probe, expect_options, expect, model_args, uncertain = payload
            if uncertain:
                model = copy.deepcopy(case.model)
                model.registers["CONTROL"] = 0
                outputs = model.receive(port, frame, **model_args)
            else:
                outputs = case.model.receive(port, frame, good=good, **model_args)
            for out_port, out_frame, out_kind in outputs:
                options = expect_options
                if uncertain:
                    options |= EXPECT_OPTIONAL | EXPECT_CORRUPTIBLE | EXPECT_IGNORE_IDENT
                if out_kind == "aborted":
                    options |= EXPECT_OPTIONAL | EXPECT_CORRUPTIBLE | EXPECT_NEVER_GOOD
                if out_kind == "response":
                    stream = STREAM_RESPONSE
                    if probe == "response":
                        options |= EXPECT_PROBE_RESPONSE
                    if probe == "tcp_response":
                        options |= EXPECT_PROBE_RESPONSE | EXPECT_PROBE_TCP
                    if probe == "frame":
                        options |= EXPECT_PROBE_FRAME
                else:
                    stream = 1 + port
                if expect:
                    options = expect(out_port, out_frame, out_kind, options)
                    if options is None:
                        continue
                self.block.add(out_port, stream, out_frame, options, tag)
                if not options & (EXPECT_OPTIONAL | EXPECT_CORRUPTIBLE):
                    case.expected_frames += 1
        local_mac = (case.model.registers["LOCAL_MAC_HI"] << 32) | case.model.registers["LOCAL_MAC_LO"]
        case.mac_map[local_mac] = STREAM_RESPONSE

        # Programs
        case.blocks.append(self.block)
        phase = 0 if self.phase_ns is None else round(10 * self.phase_ns)
        case.control += [OP_LOAD_EXPECT << 24, BlockRef(self.block), (OP_EPOCH << 24) | phase,
                         (OP_SET_FLAG << 24) | self.start_flag]
        for at, _, _, (emit, _, _) in control_steps:
            case.control += [OP_WAIT_UNTIL << 24, at]
            emit()
        for flag in self.done_flags:
            case.control.append((OP_WAIT_FLAG << 24) | flag)
        case.control += [(OP_DRAIN << 24) | self.idle_ns, self.timeout_ns]
        case.release_flags([self.start_flag] + self.done_flags)

    def open(self):
        """Stimulus programs wait for the phase's start; call before send()."""
        for port in range(4):
            self.case.sources[port].append((OP_WAIT_FLAG << 24) | self.start_flag)

    def close(self):
        for port in range(4):
            self.case.sources[port].append((OP_SET_FLAG << 24) | self.done_flags[port])
        self.finish()


# Addresses of the bench's stations
LOCAL_MAC = 0x025FE0000001
LOCAL_IP = fr.ip_int("192.168.10.1")
HOST_IP = fr.ip_int("192.168.10.100")
MULTICAST_IP = fr.ip_int("239.192.0.10")
OTHER_IP = fr.ip_int("192.168.20.50")
SOMEIP_PORT = 30501
SD_PORT = 30490
EVENT_PORT = 30600
CLIENT_PORT = 40000
VLAN_IDS = (0x101, 0x102, 0x103)
UNMAPPED_VID = 0x777

# Services, methods and eventgroups
SERVICE = 0x1234
METHOD_HASHED = fr.someip_key(SERVICE, 0x0001)
METHOD_HOST_REQUEST = fr.someip_key(SERVICE, 0x0002)
METHOD_LONGEST = fr.someip_key(SERVICE, 0x0003)
METHOD_FULL_LENGTH = fr.someip_key(SERVICE, 0x0004)
METHOD_SHORT_MAP = fr.someip_key(SERVICE, 0x0005)
EVENT_SERVICE = 0x4321
EVENTGROUP = 0x0010
EVENT_ID = fr.someip_key(EVENT_SERVICE, 0x8001)
OTHER_EVENT_ID = fr.someip_key(0x5555, 0x8001)
SD_SLOT = 5

# A template longer than a response may be, in bytes without the FCS. The builder sends its first
# TEMPLATE_MAX_BYTES bytes, the longest response there is.
LONGEST_RESPONSE = 160


def station_mac(port, index=1):
    """MAC address of a station behind a port (02:00:00:00:0p:ii)."""
    return 0x020000000000 | (port << 8) | index


def station_ip(port, index=1):
    return fr.ip_int("192.168.10.0") | (10 * (port + 1) + index)


def colliding_method(key, service=SERVICE):
    """A method key of the same service that hashes to the row of key."""
    row = fr.filter_hash(fr.KIND_METHOD, key)
    for method in range(0x0100, 0x10000):
        candidate = fr.someip_key(service, method)
        if candidate != key and fr.filter_hash(fr.KIND_METHOD, candidate) == row:
            return candidate
    raise ValueError("no colliding key")


METHOD_OVERFLOW = colliding_method(METHOD_HASHED)


def toggling(length, phase=0):
    """Payload whose bytes toggle every word."""
    return bytes((0x55 if (index // 4 + phase) % 2 else 0xAA) for index in range(length))


# Templates, each built from a sample response whose substituted fields the builder overwrites
TEMPLATE_SOMEIP = 0
TEMPLATE_SD_ACK = 1
TEMPLATE_DOIP = 2
TEMPLATE_SOMEIP_TAGGED = 3
TEMPLATE_LONGEST = 4
TEMPLATE_FULL_LENGTH = 5
TEMPLATE_SHORT_MAP = 6
TEMPLATE_SYNACK = 8
TEMPLATE_ACK = 9
TEMPLATE_FINACK = 10
TEMPLATE_RST = 11
TEMPLATE_TCP_ERROR = 12
TEMPLATE_TCP_RESPONSE = 16


def template_sample(template):
    if template == TEMPLATE_SOMEIP:
        payload = fr.someip(0, 0, fr.SOMEIP_RESPONSE, payload=b"\x5a\xa5")
        return fr.TMPL_UDP_SOMEIP, fr.udp_frame(0, 0, 0, 0, 0, 0, payload)
    if template == TEMPLATE_SOMEIP_TAGGED:
        payload = fr.someip(0, 0, fr.SOMEIP_RESPONSE, payload=b"\x5a\xa5")
        return fr.TMPL_UDP_SOMEIP, fr.udp_frame(0, 0, 0, 0, 0, 0, payload, vid=0, pcp=5)
    if template == TEMPLATE_SD_ACK:
        entry = fr.sd_entry_eventgroup(fr.SD_SUBSCRIBE_ACK, 0, 1, 1, 0, 0)
        option = fr.sd_option_ipv4(MULTICAST_IP, EVENT_PORT)
        message = fr.sd_message(entry, option, session=0)
        return fr.TMPL_UDP_SD_ACK, fr.udp_frame(0, 0, 0, 0, 0, 0, message)
    if template == TEMPLATE_LONGEST:
        payload = fr.someip(0, 0, fr.SOMEIP_RESPONSE, payload=toggling(LONGEST_RESPONSE - 58))
        return fr.TMPL_UDP_SOMEIP, fr.udp_frame(0, 0, 0, 0, 0, 0, payload)
    if template == TEMPLATE_FULL_LENGTH:
        payload = fr.someip(0, 0, fr.SOMEIP_RESPONSE, payload=toggling(fr.TEMPLATE_MAX_BYTES - 58))
        return fr.TMPL_UDP_SOMEIP, fr.udp_frame(0, 0, 0, 0, 0, 0, payload)
    if template == TEMPLATE_DOIP:
        return fr.TMPL_UDP_PLAIN, fr.udp_frame(0, 0, 0, 0, 0, 0, fr.doip(0x8002, b"\x0e\x80\x00\x00\x00"))
    tcp_flags = {TEMPLATE_SYNACK: fr.TCP_SYN | fr.TCP_ACK, TEMPLATE_ACK: fr.TCP_ACK,
                 TEMPLATE_FINACK: fr.TCP_FIN | fr.TCP_ACK, TEMPLATE_RST: fr.TCP_RST | fr.TCP_ACK}
    if template in tcp_flags:
        return fr.TMPL_TCP_CTRL, fr.tcp_frame(0, 0, 0, 0, 0, 0, 0, 0, tcp_flags[template])
    if template == TEMPLATE_TCP_ERROR:
        message = fr.someip(0, 0, fr.SOMEIP_ERROR, return_code=0x03)
        return fr.TMPL_TCP_SOMEIP, fr.tcp_frame(0, 0, 0, 0, 0, 0, 0, 0, fr.TCP_ACK | fr.TCP_PSH, message)
    if template == TEMPLATE_TCP_RESPONSE:
        message = fr.someip(0, 0, fr.SOMEIP_RESPONSE)
        return fr.TMPL_TCP_SOMEIP, fr.tcp_frame(0, 0, 0, 0, 0, 0, 0, 0, fr.TCP_ACK | fr.TCP_PSH, message)
    raise ValueError(template)


def load_templates(case, templates):
    for template in templates:
        kind, sample = template_sample(template)
        case.load(fr.template_writes(template, kind, sample))


def load_addresses(case):
    case.write_reg("LOCAL_MAC_HI", LOCAL_MAC >> 32)
    case.write_reg("LOCAL_MAC_LO", LOCAL_MAC & 0xFFFFFFFF)
    case.write_reg("LOCAL_IP", LOCAL_IP)


def load_vlans(case):
    for port, vid in enumerate(VLAN_IDS):
        case.write_reg(f"VLAN_ID{port}", (1 << 31) | vid)


def clear_subscriptions(case, slot):
    """Rows of one sd slot to TTL 0; the even half holds the TTL."""
    for port in range(3):
        case.write(fr.table_address("subscr", fr.subscr_row_number(slot, port)), 0)


def release(case, control=0):
    case.write_reg("CONTROL", control)


# Frames of the bench's stations
def someip_request(port, message_id, session, client=1, message_type=fr.SOMEIP_REQUEST, vid=None, payload=None,
                   src_port=CLIENT_PORT, ident=0):
    if payload is None:
        payload = toggling(2, session)
    message = fr.someip(message_id, (client << 16) | (session & 0xFFFF), message_type, payload=payload)
    return fr.udp_frame(LOCAL_MAC, station_mac(port, client), station_ip(port, client), LOCAL_IP, src_port,
                        SOMEIP_PORT, message, vid=vid, ident=ident)


def sd_subscribe_frame(port, ttl, session, service=EVENT_SERVICE, eventgroup=EVENTGROUP, client=1, vid=None,
                       length=None):
    """A subscription; with length, its SD message is cut so that the frame has length bytes, with the IPv4 and UDP
    lengths and checksums of the cut datagram."""
    message = fr.sd_subscribe(service, eventgroup, ttl, station_ip(port, client), EVENT_PORT, session=session)
    if length is not None:
        message = message[:length - (42 if vid is None else 46)]
    return fr.udp_frame(LOCAL_MAC, station_mac(port, client), station_ip(port, client), LOCAL_IP, SD_PORT,
                        SD_PORT, message, vid=vid)


def host_bound_frame(port, sequence, length=60, client=2):
    """A frame from a PHY port that is not addressed to the chip."""
    payload = toggling(max(length - 42, 0), sequence)
    return fr.udp_frame(station_mac(3, 1), station_mac(port, client), station_ip(port, client), OTHER_IP,
                        CLIENT_PORT + sequence % 100, 7000, payload)


def notification(sequence, event_id=EVENT_ID, payload_length=2):
    message = fr.someip(event_id, sequence & 0xFFFF, fr.SOMEIP_NOTIFICATION,
                        payload=toggling(payload_length, sequence))
    return fr.udp_frame(0x01005E400000 | (MULTICAST_IP & 0x7FFFFF), station_mac(3, 1), HOST_IP, MULTICAST_IP,
                        EVENT_PORT, SOMEIP_PORT, message)


def vlan_frame(vid, sequence, length=60, client=3):
    payload = toggling(max(length - 46, 0), sequence)
    return fr.udp_frame(station_mac(3, 9), station_mac(3, client), HOST_IP, station_ip(0, 7), 7001, 7002, payload,
                        vid=vid)


# Runs
RW_REGISTERS = ("CONTROL", "LOCAL_MAC_HI", "LOCAL_MAC_LO", "LOCAL_IP", "SOMEIP_PORT", "SD_PORT", "DOIP_PORT",
                "VLAN_ID0", "VLAN_ID1", "VLAN_ID2", "SERVED_PORT0", "SERVED_PORT1", "SERVED_PORT2", "SERVED_PORT3",
                "TICK_DIVIDER", "ISN_BASE", "TCP_TEMPLATES", "TCP_ERR_TMPL", "CONN_IDLE")


def case_spi():
    """Every register written and read back, table rows in each SRAM, and the first access after each reset."""
    case = Case("spi", watchdog_us=4000, min_frames=0)

    # First access after power-on reset. The read-write registers are read at their reset values after rst_n
    # below, so here only the others are.
    case.write_reg("LOCAL_IP", 0xC0A80A01)
    case.read_reg("LOCAL_IP")
    for name in fr.REGISTERS:
        if name not in RW_REGISTERS and name != "LOCAL_IP":
            case.read_reg(name)

    # Ones through every read-write register; rst_n at the end brings the zeros back
    for pattern in (0xFFFFFFFF,):
        for name in RW_REGISTERS:
            value = pattern if name != "CONTROL" else pattern | 0x1F
            case.write_reg(name, value)
        for name in RW_REGISTERS:
            case.read_reg(name)
        case.read_reg("STATUS", 0x1F)

    # Read-only registers and unmapped addresses ignore writes
    case.write(fr.REGISTERS["ID"], 0)
    case.read_reg("ID")
    case.write(0x0030, 0x12345678)
    case.read(0x0030, 0)
    case.read(0x3000, 0)

    # Holes beside every table range and between CONN_KEY and CONN_STATE. Each access must leave the register
    # path free, so a register write, its read-back and ID follow it.
    holes = [(0x0220, "read"), (0x07FF, "write"), (0x0C00, "read"), (0x0FFF, "write"), (0x1A00, "read"),
             (0x1FFF, "write"), (0x2600, "read"), (0x3FFF, "write"), (0x5000, "read")]
    holes += [(address, kind) for address in (0x2200, 0x2301, 0x23FF) for kind in ("write", "read")]
    for number, (address, kind) in enumerate(holes):
        if kind == "write":
            case.write(address, 0x5A5A0000 | number)
        else:
            case.read(address, 0)
        case.write_reg("LOCAL_IP", 0x0A000000 | (address << 8) | number)
        case.read_reg("LOCAL_IP")
        case.read_reg("ID")

    # Counters read zero and ignore a written value
    case.read_counter(1, "RX_FRAMES")
    case.write(fr.counter_address(2, "RESPONSES"), 0x1234)
    case.read_counter(2, "RESPONSES")

    # Rows of every SRAM and overflow entry, both halves
    rows = [("overflow", 15), ("filter", 511), ("template", 1023), ("subscr", 255), ("conn_key", 0x5A),
            ("reasm", 2046)]
    for index, (table, row) in enumerate(rows):
        value = (0x0123456789ABCDEF * (index + 1) ^ 0xF0F0F0F0F0F0F0F0) & ((1 << 64) - 1)
        case.load(fr.table_writes(table, row, value))
    for table, row in rows:
        case.read(fr.table_address(table, row))
        case.read(fr.table_address(table, row) + 1)

    # Ones through every overflow entry, which are flip-flops with a read multiplexer of their own; rst_n below
    # clears them, and they are read again as zeros
    for entry in range(16):
        case.load(fr.table_writes("overflow", entry, (1 << 64) - 1))
    for entry in range(16):
        case.read(fr.table_address("overflow", entry))
        case.read(fr.table_address("overflow", entry) + 1)

    # A command that is neither read nor write returns zeros and changes nothing, and so does a write cut short
    # one bit before its request point
    case.raw(0x05_0005_00_FFFFFFFF, 0)
    case.cut((0x02 << 56) | (fr.REGISTERS["LOCAL_IP"] << 40) | (0x12345678 << 8), 55)
    case.read_reg("LOCAL_IP")

    # A write that goes on for 64 more bits that look like a write to another register
    case.long_write(fr.REGISTERS["SD_PORT"], 0x4321, (0x02 << 56) | (fr.REGISTERS["DOIP_PORT"] << 40) | (0x5A5A << 8))
    case.read_reg("SD_PORT")
    case.read_reg("DOIP_PORT")

    # TICK_DIVIDER stores 600 for anything smaller
    case.write(fr.REGISTERS["TICK_DIVIDER"], 5)
    case.read_reg("TICK_DIVIDER")

    # Core soft reset and release, then an access at once
    case.write_reg("CONTROL", 0x01)
    case.read_reg("STATUS", 0x1F)
    case.write_reg("CONTROL", 0x00)
    case.write_reg("SD_PORT", 0x7777)
    case.read_reg("SD_PORT")
    case.read_reg("STATUS", 0x00)

    # Each port soft reset alone
    for port in range(4):
        case.write_reg("CONTROL", 1 << (port + 1))
        case.read_reg("STATUS", 1 << (port + 1))

    # rst_n at its minimum length, first access a write, then registers back at reset
    case.reset_pin(200)
    case.write_reg("DOIP_PORT", 0x1111)
    case.read_reg("ID")
    for name in RW_REGISTERS:
        if name not in ("CONTROL",):
            case.read_reg(name)
    case.read_reg("STATUS", 0x1F)
    for entry in range(16):
        case.read(fr.table_address("overflow", entry))
        case.read(fr.table_address("overflow", entry) + 1)
    return case


# Latency of the two MACs at their lower limits in the interface specification (Latency at the pins), in cycles:
# receive 5 ref_clk and 3 core_clk, transmit FIFO_DEPTH - 1 core_clk and 4 ref_clk, at FIFO_DEPTH 8
CORE_NS = 8.333
FIFO_DEPTH = 8
MAC_CYCLES = (5, 3, FIFO_DEPTH - 1, 4)
RESP_LATENCY = 0x0022

# Each SPI transaction costs 6.65 us of simulated time, so most runs read only the counters that they move and
# the drop counters of the ports they use.
DROP_COUNTERS = ("RX_BAD", "FWD_DROP", "RESP_DROP")


def load_service_filter(case, extra=(), first_overflow=0):
    """The service's keys; the runs put the overflow key into different overflow entries."""
    table = fr.FilterTable(first_overflow)
    table.add(fr.KIND_METHOD, METHOD_HASHED, fr.ACTION_RESPOND, TEMPLATE_SOMEIP)
    table.add(fr.KIND_METHOD, METHOD_OVERFLOW, fr.ACTION_RESPOND, TEMPLATE_SOMEIP)
    table.add(fr.KIND_METHOD, METHOD_HOST_REQUEST, fr.ACTION_RESPOND, TEMPLATE_SOMEIP)
    table.add(fr.KIND_EVENTGROUP, fr.eventgroup_key(EVENT_SERVICE, EVENTGROUP), fr.ACTION_RESPOND, TEMPLATE_SD_ACK,
              SD_SLOT)
    table.add(fr.KIND_METHOD, EVENT_ID, fr.ACTION_FANOUT, 0, SD_SLOT)
    for entry in extra:
        table.add(*entry)
    if fr.filter_hash(fr.KIND_METHOD, METHOD_OVERFLOW) != fr.filter_hash(fr.KIND_METHOD, METHOD_HASHED):
        raise ValueError("overflow key does not collide")
    case.load(table.writes())
    return table


def preload_subscriptions(case, ports=range(3), ttl=fr.TTL_FOREVER):
    for port in range(3):
        row = fr.subscr_row(EVENT_SERVICE, EVENTGROUP, port, ttl if port in ports else 0)
        case.load(fr.table_writes("subscr", fr.subscr_row_number(SD_SLOT, port), row))


def case_workload():
    """The power virus: every receiver at line rate, every transmitter at or under it."""
    case = Case("workload", watchdog_us=3000, figures=True, mac_cycles=MAC_CYCLES)
    load_addresses(case)
    load_templates(case, (TEMPLATE_SOMEIP, TEMPLATE_SD_ACK))
    filter_table = load_service_filter(case, first_overflow=14)
    preload_subscriptions(case)
    release(case)

    # Steady state. SD frames are 98 bytes, so a PHY port's four slots take 374 byte times, and the host paces
    # its four minimum-size frames to that period; every PHY transmitter then carries exactly its line rate. The
    # subscriptions are loaded beforehand, so the first event has all three subscribers.
    periods = 3
    phy_period = slot_ns(98) + 3 * slot_ns(60)
    orders = (("request", "request", "sd", "host"), ("request", "sd", "host", "request"),
              ("sd", "host", "request", "request"))
    traffic = Traffic(case, idle_ns=8000)
    traffic.open()
    session = 0
    for period in range(periods):
        base = period * phy_period
        for port in range(3):
            at = base
            for kind in orders[port]:
                session += 1
                if kind == "request":
                    method = METHOD_HASHED if session % 2 else METHOD_OVERFLOW
                    frame = someip_request(port, method, session)
                elif kind == "sd":
                    frame = sd_subscribe_frame(port, 0xFFFFFF, session)
                else:
                    frame = host_bound_frame(port, session)
                at = traffic.send(port, frame, at=at)[1] - 40 + GAP_NS
        at = base
        for index, kind in enumerate(("notify", "vlan", "request", "vlan")):
            session += 1
            if kind == "notify":
                frame = notification(session)
            elif kind == "request":
                frame = someip_request(3, METHOD_HOST_REQUEST, session)
            else:
                frame = vlan_frame(UNMAPPED_VID, session)
            traffic.send(3, frame, at=base + index * slot_ns(60))
    traffic.close()

    # Uncontended responses for a key in its hash row and a key in an overflow entry. Ports are 3 us apart, far
    # longer than the core needs for one frame, and each has its own transmitter. RESP_LATENCY is read after each
    # round and checked against the pin latency of every port's response. The ref_clk and core_clk phases repeat
    # every 100 ns, and the requests start 20 ns further on in each port and round, so they meet all five.
    for round_index, method in enumerate((METHOD_HASHED, METHOD_OVERFLOW)):
        traffic = Traffic(case)
        traffic.open()
        for port in range(4):
            session += 1
            key = METHOD_HOST_REQUEST if port == 3 else method
            traffic.send(port, someip_request(port, key, session), at=port * 3020 + round_index * 40,
                         probe="response")
        traffic.close()
        case.control.append((OP_SPI_READ_LATENCY << 24) | RESP_LATENCY)

    # Uncontended TCP requests, a whole SOME/IP request in one segment of an established connection on each PHY
    # port, in two rounds that meet all five clock phases. Their registers, templates and filter entry are loaded
    # only here, after the virus periods, so the power window of the run stays where it was.
    load_tcp_registers(case)
    load_templates(case, (TEMPLATE_SYNACK, TEMPLATE_TCP_RESPONSE))
    table, row = filter_table.add(fr.KIND_METHOD, TCP_METHOD, fr.ACTION_RESPOND, TEMPLATE_TCP_RESPONSE,
                                  response_length=TCP_RESPONSE_LENGTH)
    case.load(fr.table_writes(table, row, fr.filter_row(fr.KIND_METHOD, TCP_METHOD, fr.ACTION_RESPOND,
                                                         TEMPLATE_TCP_RESPONSE, response_length=TCP_RESPONSE_LENGTH)))
    clients = [(port, 1, TCP_CLIENT_PORT, 4000 + 1000 * port) for port in range(3)]
    open_connections(case, clients)
    for round_index in range(2):
        traffic = Traffic(case)
        traffic.open()
        for port, client, src_port, _ in clients:
            state = case.model.connection(station_ip(port, client), src_port)
            session += 1
            segment = client_frame(port, client, src_port, state["next_expected"], state["send_seq"],
                                   fr.TCP_ACK | fr.TCP_PSH, request_message(session, length=20))
            traffic.send(port, segment, at=port * 3020 + round_index * 60, probe="tcp_response")
        traffic.close()
        case.control.append((OP_SPI_READ_LATENCY << 24) | RESP_LATENCY)

    # Frame cost: four requests ending on one ref_clk edge, every transmitter idle
    for repeat in range(1):
        traffic = Traffic(case)
        traffic.open()
        for port in range(4):
            session += 1
            method = METHOD_HOST_REQUEST if port == 3 else (METHOD_HASHED, METHOD_OVERFLOW)[port % 2]
            traffic.send(port, someip_request(port, method, session), at=0, probe="frame")
        traffic.close()

    # TX_NO_SUBSCRIBER and RX_UNMAPPED_VLAN count only at port 3, so the PHY ports' counters must read 0
    case.check_counters(DROP_COUNTERS + ("RX_FILTERED", "TX_NO_SUBSCRIBER", "RX_UNMAPPED_VLAN"))
    case.read_counter(0, "RESPONSES")
    case.read_counter(3, "RESPONSES")
    return case


# TCP client on port 1
TCP_SERVED_PORT = 30509
TCP_CLIENT_PORT = 50001
TCP_METHOD = fr.someip_key(0x2222, 0x0001)
TCP_METHOD_UNKNOWN = fr.someip_key(0x2222, 0x0009)
TCP_RESPONSE_LENGTH = 16


def tcp_client_frame(port, seq, ack, flags, payload=b"", dst_port=TCP_SERVED_PORT, client=1, src_port=TCP_CLIENT_PORT):
    return fr.tcp_frame(LOCAL_MAC, station_mac(port, client), station_ip(port, client), LOCAL_IP, src_port, dst_port,
                        seq, ack, flags, payload)


def load_tcp_registers(case):
    case.write_reg("SERVED_PORT0", (1 << 31) | TCP_SERVED_PORT)
    case.write_reg("TCP_TEMPLATES", TEMPLATE_SYNACK | (TEMPLATE_ACK << 8) | (TEMPLATE_FINACK << 16)
                   | (TEMPLATE_RST << 24))
    case.write_reg("TCP_ERR_TMPL", TEMPLATE_TCP_ERROR)


def tcp_table_writes():
    """Templates other than the SYN-ACK, and the filter entry of the served method."""
    writes = []
    for template in (TEMPLATE_ACK, TEMPLATE_FINACK, TEMPLATE_RST, TEMPLATE_TCP_ERROR, TEMPLATE_TCP_RESPONSE):
        kind, sample = template_sample(template)
        writes += fr.template_writes(template, kind, sample)
    table = fr.FilterTable()
    table.add(fr.KIND_METHOD, TCP_METHOD, fr.ACTION_RESPOND, TEMPLATE_TCP_RESPONSE, response_length=TCP_RESPONSE_LENGTH)
    return writes + table.writes()


def same_tag_port(ip, tag, served_index=0, high=0xC):
    """A client port whose connection from ip gets the given tag."""
    low = fr.conn_tag(ip, high << 12, served_index) ^ tag
    port = (high << 12) | low
    if fr.conn_tag(ip, port, served_index) != tag:
        raise ValueError("no client port with that tag")
    return port


def case_tcp():
    """A served connection from SYN to FIN with reordering and an unanswered request, responses lost, dropped and
    abandoned and sent again, every connection row in use, a host RST for a served connection, and idle
    connections freed, also under served traffic on every PHY port."""
    case = Case("tcp", watchdog_us=6500)
    load_addresses(case)
    load_templates(case, (TEMPLATE_SYNACK,))
    load_tcp_registers(case)
    case.write_reg("VLAN_ID0", (1 << 31) | VLAN_IDS[0])
    case.write_reg("VLAN_ID2", (1 << 31) | VLAN_IDS[2])

    # Expiry ticks run at the minimum divider all along, and connection age steps stay off until the idle test
    case.write_reg("CONN_IDLE", 0)
    case.write_reg("TICK_DIVIDER", IDLE_TICK_CYCLES)
    release(case)
    tcp_early_rows(case, EARLY_ROWS)
    spacing = 7000
    client = station_ip(1, 1)

    # Handshake, with the SYN sent twice
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, tcp_client_frame(1, 1000, 0, fr.TCP_SYN), at=0)
    traffic.send(1, tcp_client_frame(1, 1000, 0, fr.TCP_SYN), at=spacing)
    traffic.close()
    connection = case.model.connection(client, TCP_CLIENT_PORT)
    index = connection["index"]
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, tcp_client_frame(1, 1001, connection["send_seq"], fr.TCP_ACK), at=0)
    traffic.close()
    for table in ("conn_key", "conn_state"):
        case.read(fr.table_address(table, index))
        case.read(fr.table_address(table, index) + 1)

    # Requests, reordering and close. The client acknowledges each response with its next segment.
    request = fr.someip(TCP_METHOD, 0x00010001, payload=toggling(8))
    unknown = fr.someip(TCP_METHOD_UNKNOWN, 0x00010002, payload=toggling(4))
    second = fr.someip(TCP_METHOD, 0x00010003, payload=toggling(8, 1))
    ack = case.model.connection(client, TCP_CLIENT_PORT)["send_seq"]
    answered = ack + TCP_RESPONSE_LENGTH
    seq = 1001
    # The request is split after 11 bytes, so the last words of its segments carry 1 and 3 payload bytes
    segments = [
        (seq, request[:11], ack),
        (seq + 11, request[11:], ack),
        (seq + len(request) + 100, toggling(8), answered),
        (seq + 11, request[11:], answered),
        (seq + len(request), unknown, answered),
        (seq + len(request) + len(unknown), second, answered + TCP_RESPONSE_LENGTH),
    ]

    # A client on port 2 whose connection has the same tag. Its SYN starts two word times (640 ns) after the first
    # in-order segment on port 1, so its class event finds the tag held and it counts TRK_BUSY.
    tag = fr.conn_tag(client, TCP_CLIENT_PORT, 0)
    same_tag = same_tag_port(station_ip(2, 1), tag)
    traffic = Traffic(case)
    traffic.open()
    traffic.send(2, tcp_client_frame(2, 3000, 0, fr.TCP_SYN, src_port=same_tag), at=640,
                 model_args={"trk_busy": True})
    for segment_seq, payload, segment_ack in segments:
        traffic.send(1, tcp_client_frame(1, segment_seq, segment_ack, fr.TCP_ACK | fr.TCP_PSH, payload))
    traffic.close()

    # The same SYN alone takes a second row for the tag, and a third connection with the tag is refused
    traffic = Traffic(case)
    traffic.open()
    traffic.send(2, tcp_client_frame(2, 3000, 0, fr.TCP_SYN, src_port=same_tag), at=0)
    traffic.send(0, tcp_client_frame(0, 3500, 0, fr.TCP_SYN, client=2, src_port=same_tag_port(station_ip(0, 2), tag)),
                 at=spacing)
    traffic.close()

    traffic = Traffic(case)
    traffic.open()
    connection = case.model.connection(client, TCP_CLIENT_PORT)
    fin_seq = connection["next_expected"]
    traffic.send(1, tcp_client_frame(1, fin_seq, connection["send_seq"], fr.TCP_FIN | fr.TCP_ACK), at=0)
    traffic.send(1, tcp_client_frame(1, fin_seq + 1, connection["send_seq"] + 1, fr.TCP_ACK), at=spacing)

    # No connection on a served port, a reset with no connection, and another TCP port
    traffic.send(2, tcp_client_frame(2, 5000, 0, fr.TCP_ACK, toggling(6)), at=0)
    traffic.send(2, tcp_client_frame(2, 7000, 0, fr.TCP_SYN, dst_port=8080), at=spacing)
    traffic.send(2, tcp_client_frame(2, 9000, 0, fr.TCP_RST, src_port=TCP_CLIENT_PORT + 7), at=2 * spacing)
    traffic.close()
    case.read(fr.table_address("conn_key", index))
    case.read(fr.table_address("conn_key", index) + 1)
    case.check_counters(("TRK_OOO", "TRK_UNACKED", "RESPONSES", "FWD_DROP"), ports=(1,))
    case.read_counter(2, "TRK_NOCONN")
    case.read_counter(2, "TRK_BUSY")
    case.read_counter(0, "TRK_COLLIDE")

    tcp_lost_responses(case)
    tcp_host_reset(case)
    tcp_fresh_segments(case)
    tcp_decisions(case)
    tcp_message_end(case)
    tcp_every_served_port(case)
    tcp_idle_open(case)
    tcp_every_row(case)
    tcp_last_segment_rows(case)
    tcp_idle_free(case)
    tcp_slots(case)
    tcp_age_steps(case)
    tcp_held_slots(case)
    tcp_age_traffic(case)
    tcp_age_held(case)
    tcp_age_bad_end(case)
    return case


# Later TCP cases
HOST_RST_MAC = station_mac(3, 4)
IDLE_TICK_CYCLES = fr.TICK_DIVIDER_MIN
SHARED_ROW = 0x3C
EARLY_ROWS = 220
SYN_SPACING_NS = slot_ns(fr.MIN_FRAME)

# Every client of the run after the early rows, as (port, client, source port). The clients of the same-tag test
# share the tag of the first one.
LATER_CLIENTS = [(1, 1, TCP_CLIENT_PORT), (2, 1, TCP_CLIENT_PORT), (2, 1, TCP_CLIENT_PORT + 7), (0, 1, 50010),
                 (0, 1, 50011), (0, 1, 50012), (2, 1, 50030), (2, 2, 50040), (2, 2, 50041), (1, 4, 50050),
                 (1, 4, 50051), (1, 4, 50052)] + [(port, 3, 50060 + 10 * kind + port) for kind in range(3)
                                                  for port in range(3)]


def spread_tags(used):
    """Connection tags in an order that sets and clears every bit from row to row, skipping those in used, which
    grows with each tag given."""
    for number in range(4096):
        tag = (number * 0x9E5 + 0x3A1) % 4096
        if tag not in used:
            used.add(tag)
            yield tag


def tag_port(ip, tag):
    """A client port above 0x9000 whose connection from ip gets the given tag."""
    return same_tag_port(ip, tag, high=0x9)


def tcp_early_rows(case, count):
    """Most of the connection rows fill with minimum-size SYNs back to back on the three PHY ports, while the other
    templates and the filter entry load over SPI. Their clients get tags that no later client has, so the later
    tests find their tags as if these rows were not there."""
    reserved = {fr.conn_tag(station_ip(port, client), src_port, 0) for port, client, src_port in LATER_CLIENTS}
    early = []
    tags = spread_tags(reserved)
    while len(early) < count:
        port = len(early) % 3
        early.append((port, tag_port(station_ip(port, 7), next(tags))))
    traffic = Traffic(case)
    traffic.open()
    for number, (port, src_port) in enumerate(early):
        at = SYN_SPACING_NS * (number // 3) + 2240 * port
        traffic.send(port, client_frame(port, 7, src_port, 200000 + 1000 * number, 0, fr.TCP_SYN), at=at,
                     expect=ignore_ident)
    at = 0
    for address, data in tcp_table_writes():
        at = traffic.write_at(at, address, data)
    traffic.close()
    if case.model.conn_valid.count(True) != count:
        raise ValueError("an early SYN did not take a row")


def client_frame(port, client, src_port, seq, ack, flags, payload=b""):
    return fr.tcp_frame(LOCAL_MAC, station_mac(port, client), station_ip(port, client), LOCAL_IP, src_port,
                        TCP_SERVED_PORT, seq, ack, flags, payload)


def request_message(session, length=40):
    return fr.someip(TCP_METHOD, 0x00020000 | session, payload=toggling(length - 16, session))


def ignore_ident(out_port, frame, kind, options):
    return options | EXPECT_IGNORE_IDENT


def open_connections(case, connections, spacing=7000, ack=True):
    """SYN of each (port, client, src_port, client ISN), then the ACK of its SYN-ACK, one frame a port at a time."""
    for step in ("syn", "ack") if ack else ("syn",):
        traffic = Traffic(case)
        traffic.open()
        count = [0] * 4
        for port, client, src_port, client_isn in connections:
            at = spacing * count[port] + 2240 * port
            count[port] += 1
            if step == "syn":
                frame = client_frame(port, client, src_port, client_isn, 0, fr.TCP_SYN)
            else:
                state = case.model.connection(station_ip(port, client), src_port)
                frame = client_frame(port, client, src_port, client_isn + 1, state["send_seq"], fr.TCP_ACK)
            traffic.send(port, frame, at=at, expect=ignore_ident)
        traffic.close()


def tcp_lost_responses(case):
    """A response lost on the wire, one dropped for full descriptors and one abandoned by a port soft reset: the
    client sends its last segment again, and the response comes again."""
    client = (0, 1, 50010, 999)
    fillers = [(0, 1, 50011, 20000), (0, 1, 50012, 30000)]

    # The chip's first response to the client then has sequence number 5000
    row = case.model.conn_valid.index(False)
    case.write_reg("ISN_BASE", 4999 ^ (row << 24))
    open_connections(case, [client] + fillers)
    ip = station_ip(0, 1)

    def segment(message, seq, ack, port_number=50010):
        return client_frame(0, 1, port_number, seq, ack, fr.TCP_ACK | fr.TCP_PSH, message)

    # Lost on the wire: the bench checks the response, and the client acts as if it never came
    traffic = Traffic(case)
    traffic.open()
    first = request_message(1)
    second = request_message(2)
    traffic.send(0, segment(first, 1000, 5000), at=0, expect=ignore_ident)
    traffic.send(0, segment(first, 1000, 5000), at=10000, expect=ignore_ident)
    traffic.send(0, segment(second, 1040, 5000 + TCP_RESPONSE_LENGTH), at=20000, expect=ignore_ident)
    traffic.close()

    # Dropped for full descriptors: a 400-byte host frame holds port 0's transmitter while the responses of two
    # other connections take both descriptors
    state = case.model.connection(ip, 50010)
    third = request_message(3)
    traffic = Traffic(case)
    traffic.open()
    traffic.send(3, vlan_frame(VLAN_IDS[0], 200, length=400), at=0)
    for number, (_, _, port_number, _) in enumerate(fillers):
        filler = case.model.connection(ip, port_number)
        traffic.send(0, segment(request_message(10 + number), filler["next_expected"], filler["send_seq"],
                                port_number), at=2000 + 10000 * number, expect=ignore_ident)
    traffic.send(0, segment(third, state["next_expected"], state["send_seq"]), at=22000,
                 model_args={"resp_full": True})
    traffic.send(0, segment(third, state["next_expected"], state["send_seq"]), at=50000, expect=ignore_ident)
    traffic.close()

    # Abandoned by a port soft reset: the response waits behind a 400-byte host frame when port 0 is reset.
    # Neither frame may leave whole, so that the resend, which equals the response but for its identification,
    # can only match its own expected frame.
    state = case.model.connection(ip, 50010)
    fourth = request_message(4)
    abandoned = EXPECT_OPTIONAL | EXPECT_CORRUPTIBLE | EXPECT_IGNORE_IDENT | EXPECT_NEVER_GOOD
    traffic = Traffic(case)
    traffic.open()
    traffic.send(3, vlan_frame(VLAN_IDS[0], 201, length=400), at=0,
                 expect=lambda out, frame, kind, options: options | abandoned)
    traffic.send(0, segment(fourth, state["next_expected"], state["send_seq"]), at=3000,
                 expect=lambda out, frame, kind, options: options | abandoned)
    release_at = traffic.write_at(15000, fr.REGISTERS["CONTROL"], 1 << 1)
    done = traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
    traffic.send(0, segment(fourth, state["next_expected"], state["send_seq"]),
                 at=done + 5000, expect=ignore_ident)
    traffic.close()
    for name in ("RESP_DROP", "TRK_OOO", "RESPONSES"):
        case.read_counter(0, name)


def tcp_host_reset(case):
    """The host answers a segment copied to it with a RST from LOCAL_IP and the served port: the frame is dropped,
    and the connection still answers."""
    client = (2, 1, 50030, 7000)
    open_connections(case, [client])
    state = case.model.connection(station_ip(2, 1), 50030)
    seq = state["next_expected"]
    ack = state["send_seq"]
    traffic = Traffic(case)
    traffic.open()
    traffic.send(2, client_frame(2, 1, 50030, seq + 100, ack, fr.TCP_ACK | fr.TCP_PSH, toggling(8)), at=0,
                 expect=ignore_ident)
    rst = fr.tcp_frame(station_mac(2, 1), HOST_RST_MAC, LOCAL_IP, station_ip(2, 1), TCP_SERVED_PORT, 50030, ack, 0,
                       fr.TCP_RST, vid=VLAN_IDS[2])
    traffic.send(3, rst, at=9000)
    traffic.send(2, client_frame(2, 1, 50030, seq, ack, fr.TCP_ACK | fr.TCP_PSH, request_message(30)), at=18000,
                 expect=ignore_ident)
    traffic.close()
    case.read_counter(3, "RX_FILTERED")
    case.read_counter(2, "TX_FRAMES")


def tcp_fresh_segments(case):
    """On each PHY port segments that find their entry, the second starting a message, then at the minimum gap a
    data segment without an entry (TRK_NOCONN) and a SYN of a new client (a new row): each segment starts its lookup
    afresh."""
    known = [(port, 3, 50060 + port, 11000 + 1000 * port) for port in range(3)]
    open_connections(case, known)
    traffic = Traffic(case)
    traffic.open()
    for port, client, src_port, _ in known:
        state = case.model.connection(station_ip(port, client), src_port)
        at = 20000 * port
        traffic.send(port, client_frame(port, client, src_port, state["next_expected"] + 100, state["send_seq"],
                                        fr.TCP_ACK | fr.TCP_PSH, toggling(8)), at=at, expect=ignore_ident)
        traffic.send(port, client_frame(port, client, src_port, state["next_expected"], state["send_seq"],
                                        fr.TCP_ACK | fr.TCP_PSH, request_message(70 + port)[:8]), expect=ignore_ident)
        traffic.send(port, client_frame(port, client, 50070 + port, 12000, 0, fr.TCP_ACK | fr.TCP_PSH, toggling(8)),
                     expect=ignore_ident)
        traffic.send(port, client_frame(port, client, 50080 + port, 13000, 0, fr.TCP_SYN), expect=ignore_ident)
    traffic.close()
    for port in range(3):
        for name in ("TRK_OOO", "TRK_NOCONN"):
            case.read_counter(port, name)
        # The new row holds phase NONE, whatever the segment before left in the port's state
        case.read(fr.table_address("conn_key", case.model.connection(station_ip(port, 3), 50080 + port)["index"]))


class Segments:
    """Segments of one client, 10 us apart in one phase. Each one's numbers come from a copy of the model that has
    taken the segments before it, as the model will when the phase closes."""

    def __init__(self, case, port, client):
        self.case = case
        self.port = port
        self.client = client
        self.shadow = copy.deepcopy(case.model)
        self.traffic = Traffic(case)
        self.traffic.open()
        self.count = 0

    def state(self, src_port):
        return self.shadow.connection(station_ip(self.port, self.client), src_port)

    def send(self, src_port, seq, ack, flags, payload=b""):
        frame = client_frame(self.port, self.client, src_port, seq, ack, flags, payload)
        self.traffic.send(self.port, frame, at=10000 * self.count, expect=ignore_ident)
        self.shadow.receive(self.port, frame)
        self.count += 1

    def close(self):
        self.traffic.close()


def tcp_decisions(case):
    """The handshake and close decisions that the TCP segment model checks."""
    port, client, src_port = 2, 2, 50040
    data = fr.TCP_ACK | fr.TCP_PSH
    segments = Segments(case, port, client)

    def state():
        return segments.state(src_port)

    # The first request completes the handshake, and a pure ACK of its response gets no reply
    segments.send(src_port, 60000, 0, fr.TCP_SYN)
    segments.send(src_port, 60001, state()["send_seq"], data, request_message(50, length=24))
    segments.send(src_port, state()["next_expected"], state()["send_seq"], fr.TCP_ACK)

    # A repeated SYN and a RST one byte off next expected each get a duplicate ACK, and the entry stays
    segments.send(src_port, 60000, 0, fr.TCP_SYN)
    segments.send(src_port, state()["next_expected"] + 1, 0, fr.TCP_RST)

    # A FIN on the segment that completes a request is not taken, and a segment that goes past the end of its
    # message leaves next expected at the message end
    segments.send(src_port, state()["next_expected"], state()["send_seq"], data | fr.TCP_FIN,
                  request_message(51, length=24))
    message = request_message(52, length=24)
    segments.send(src_port, state()["next_expected"], state()["send_seq"], data,
                  message + request_message(53, length=24)[:10])

    # FIN, the FIN again in LAST_ACK, a RST with another sequence number (the FIN-ACK again, entry kept), a last
    # ACK with a wrong ack number (entry kept) and the right one
    segments.send(src_port, state()["next_expected"], state()["send_seq"], fr.TCP_FIN | fr.TCP_ACK)
    segments.send(src_port, state()["next_expected"] - 1, state()["send_seq"], fr.TCP_FIN | fr.TCP_ACK)
    segments.send(src_port, state()["next_expected"] + 1000, 0, fr.TCP_RST)
    segments.send(src_port, state()["next_expected"], state()["send_seq"] + 5, fr.TCP_ACK)
    row = state()["index"]
    segments.send(src_port, state()["next_expected"], state()["send_seq"], fr.TCP_ACK)
    segments.close()
    case.read(fr.table_address("conn_key", row))

    # A client that restarts on the same address and port: its new SYN gets the challenge ACK, its RST at the
    # acknowledged number frees the entry, and its SYN again opens a new connection
    src_port = 50041
    segments = Segments(case, port, client)
    segments.send(src_port, 70000, 0, fr.TCP_SYN)
    segments.send(src_port, 70001, state()["send_seq"], fr.TCP_ACK)
    segments.send(src_port, 80000, 0, fr.TCP_SYN)
    segments.send(src_port, state()["next_expected"], 0, fr.TCP_RST)
    segments.send(src_port, 80000, 0, fr.TCP_SYN)
    segments.close()
    for name in ("TRK_OOO", "TRK_NOCONN", "RESPONSES"):
        case.read_counter(port, name)


TCP_DOIP_PORT = 13401


def tcp_message_end(case):
    """Segments that carry bytes of the next message (0xC3) past their message's end, which must leave the slot's
    later bytes as they were: a first segment, a continuation after the header, a continuation that completes a
    length field split over two segments, a header with a length over 512, and a DoIP header of 8 bytes whose end
    shares a word with the next bytes."""
    port, client, src_port = 2, 2, 50040
    ip = station_ip(port, client)
    following = bytes([0xC3]) * 24
    slot = min(number for number in range(32) if number not in case.model.slots)
    for row in range(2, 8):
        case.load(fr.table_writes("reasm", fr.reasm_row_number(slot, row), 0xA5A5A5A5A5A5A5A5))
    open_connections(case, [(port, client, src_port, 90000)])

    def send(segments, dst_port=TCP_SERVED_PORT, served_index=0, isn=0):
        """Segments 10 us apart, each with the numbers of the connection after the segments before it, or isn for
        a SYN. Every message must go to the slot that was loaded."""
        shadow = copy.deepcopy(case.model)
        traffic = Traffic(case)
        traffic.open()
        for number, (flags, payload) in enumerate(segments):
            state = shadow.connection(ip, src_port, served_index)
            seq, ack = (isn, 0) if flags & fr.TCP_SYN else (state["next_expected"], state["send_seq"])
            frame = fr.tcp_frame(LOCAL_MAC, station_mac(port, client), ip, LOCAL_IP, src_port, dst_port, seq, ack,
                                 flags, payload)
            traffic.send(port, frame, at=10000 * number, expect=ignore_ident)
            shadow.receive(port, frame)
            if payload and shadow.connection(ip, src_port, served_index).get("slot", slot) != slot:
                raise ValueError("a message is not in the slot that was loaded")
        traffic.close()

    def read_rows(rows):
        for row in rows:
            case.read(fr.table_address("reasm", fr.reasm_row_number(slot, row)))
            case.read(fr.table_address("reasm", fr.reasm_row_number(slot, row)) + 1)

    # 21 bytes in one segment, then 40 bytes split after 20, each answered and acknowledged by the next segment
    data = fr.TCP_ACK | fr.TCP_PSH
    send([(data, request_message(80, length=21) + following)])
    read_rows(range(2, 8))
    message = request_message(81, length=40)
    send([(data, message[:20]), (data, message[20:] + following)])
    read_rows(range(4, 8))

    # 30 bytes whose length field is split after its second byte
    message = request_message(82, length=30)
    send([(data, message[:6]), (data, message[6:] + following)])
    read_rows(range(3, 7))

    # A length over 512 gets the RST, and nothing after the header is written
    message = bytearray(request_message(83, length=16))
    message[4:8] = (0x400).to_bytes(4, "big")
    send([(data, bytes(message) + following)])
    read_rows(range(2, 5))
    if case.model.connection(ip, src_port)["index"] is not None:
        raise ValueError("the bad header did not free the connection")

    # DoIP, in the same slot: a message of 20 bytes, then one of 8 whose header ends in the word that holds its
    # bytes 6 to 9, so its end comes from that word and not from the 20 bytes before
    case.write_reg("SERVED_PORT1", (1 << 31) | (1 << 30) | TCP_DOIP_PORT)
    send([(fr.TCP_SYN, b"")], TCP_DOIP_PORT, 1, isn=95000)
    send([(fr.TCP_ACK, b""), (data, fr.doip(DOIP_TYPE, toggling(12))), (data, fr.doip(DOIP_TYPE) + following),
          (fr.TCP_RST, b"")], TCP_DOIP_PORT, 1)
    case.write_reg("SERVED_PORT1", 0)
    read_rows(range(0, 4))
    case.read_counter(port, "TRK_OOO")


# More SOME/IP served ports for the client of the message-end test
TCP_OTHER_SERVED_PORTS = (30510, 30511, 30512)


def tcp_every_served_port(case):
    """One client address and port with a connection on each of SERVED_PORT0 to SERVED_PORT3. Each SYN must take a
    row of its own, whose CONN_KEY holds its served port, and each request is answered from its own connection's
    sequence numbers."""
    port, client, src_port = 2, 2, 50040
    ip = station_ip(port, client)
    connections = list(enumerate((TCP_SERVED_PORT,) + TCP_OTHER_SERVED_PORTS))
    for served_index, dst_port in connections[1:]:
        case.write_reg(f"SERVED_PORT{served_index}", (1 << 31) | dst_port)

    # The SYNs, then the request that completes each handshake, then a RST at next expected on each
    for step in ("syn", "request", "reset"):
        traffic = Traffic(case)
        traffic.open()
        for served_index, dst_port in connections:
            state = case.model.connection(ip, src_port, served_index)
            client_isn = 96000 + 1000 * served_index
            seq, ack, flags, payload = client_isn, 0, fr.TCP_SYN, b""
            if step == "request":
                seq, ack = client_isn + 1, state["send_seq"]
                flags, payload = fr.TCP_ACK | fr.TCP_PSH, request_message(84 + served_index, length=24)
            if step == "reset":
                seq, ack, flags = state["next_expected"], state["send_seq"], fr.TCP_RST
            frame = fr.tcp_frame(LOCAL_MAC, station_mac(port, client), ip, LOCAL_IP, src_port, dst_port, seq, ack,
                                 flags, payload)
            traffic.send(port, frame, expect=ignore_ident)
        traffic.close()

        # The low word of each key row holds the served port
        if step == "syn":
            rows = [case.model.connection(ip, src_port, served_index)["index"] for served_index, _ in connections]
            if None in rows or len(set(rows)) != len(rows):
                raise ValueError("the connections do not have a row each")
            for row in rows:
                case.read(fr.table_address("conn_key", row))
    for served_index, _ in connections[1:]:
        case.write_reg(f"SERVED_PORT{served_index}", 0)
    if any(case.model.connection(ip, src_port, served_index)["index"] is not None for served_index, _ in connections):
        raise ValueError("a RST did not free its connection")
    case.read_counter(port, "TRK_OOO")


def tcp_idle_open(case):
    """An idle connection and one in mid-message, which holds a reassembly slot, left for the idle test."""
    idle = (1, 4, 50050, 9000)
    partial = (1, 4, 50051, 9100)
    open_connections(case, [idle, partial])
    state = case.model.connection(station_ip(1, 4), 50051)
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, client_frame(1, 4, 50051, state["next_expected"], state["send_seq"], fr.TCP_ACK | fr.TCP_PSH,
                                 request_message(40)[:8]), at=0, expect=ignore_ident)
    traffic.close()


def tcp_every_row(case):
    """Every row in use: 21 connections whose addresses share the row of the former hashed table (the xor of the
    address and port bytes), seven on each PHY port, and one SYN for each row left. One SYN more is refused. The
    21 connections then send a request with the acknowledgement of their SYN-ACK and are answered."""
    # Every new connection gets a tag of its own, so that no SYN meets another with its tag
    tags = {case.model.conn_tag[row] for row in range(256) if case.model.conn_valid[row]}
    shared = []
    for port in range(3):
        ip = station_ip(port, 5)
        ip_xor = (ip ^ (ip >> 8) ^ (ip >> 16) ^ (ip >> 24)) & 0xFF
        high = 0xC0
        while len(shared) < 7 * (port + 1):
            high += 1
            src_port = (high << 8) | (SHARED_ROW ^ ip_xor ^ high)
            tag = fr.conn_tag(ip, src_port, 0)
            if fr.conn_index(ip, src_port) != SHARED_ROW:
                raise ValueError("client does not share the row")
            if tag not in tags:
                tags.add(tag)
                shared.append((port, 5, src_port, 100000 * (port + 1) + 1000 * len(shared)))
    fill = []
    spread = spread_tags(tags)
    while len(fill) < case.model.conn_valid.count(False) - len(shared) + 1:
        port = len(fill) % 3
        fill.append((port, 6, tag_port(station_ip(port, 6), next(spread)), 7000 * len(fill)))
    open_connections(case, shared + fill, spacing=SYN_SPACING_NS, ack=False)
    last = fill[-1]
    if case.model.connection(station_ip(last[0], last[1]), last[2])["index"] is not None:
        raise ValueError("the last SYN found a row")
    if case.model.conn_valid.count(False):
        raise ValueError("a row is left free")
    for number in range(8):
        case.read_reg(f"CONN_VALID{number}", 0xFFFFFFFF)
    for port in range(3):
        case.read_counter(port, "TRK_COLLIDE")

    traffic = Traffic(case)
    traffic.open()
    for number, (port, client, src_port, client_isn) in enumerate(shared):
        state = case.model.connection(station_ip(port, client), src_port)
        at = 8200 * (number % 7) + 2733 * port
        traffic.send(port, client_frame(port, client, src_port, client_isn + 1, state["send_seq"],
                                        fr.TCP_ACK | fr.TCP_PSH, request_message(number, length=24)),
                     at=at, expect=ignore_ident)
    traffic.close()

    # Two age steps over every row, which all stay in use
    two_age_steps(case)

    # Every row's tag in use: the SYN of each connection still in SYN_RCVD comes again and must find its row, which
    # answers with the SYN-ACK again. A row whose tag was stored wrong would have the SYN refused, as no row is free.
    traffic = Traffic(case)
    traffic.open()
    count = [0] * 3
    for row in range(256):
        key = fr.conn_key_fields(case.model.conn_key[row])
        if key["state"] != fr.STATE_SYN_RCVD:
            continue
        port = (key["remote_ip"] & 0xFF) // 10 - 1
        client = (key["remote_ip"] & 0xFF) % 10
        seq = (case.model.conn_state[row] >> 32) - 1
        traffic.send(port, client_frame(port, client, key["remote_port"], seq, 0, fr.TCP_SYN),
                     at=SYN_SPACING_NS * count[port] + 2240 * port, expect=ignore_ident)
        count[port] += 1
    traffic.close()
    for port in range(3):
        case.read_counter(port, "TRK_COLLIDE")

    # Two more age steps free the rows that no segment has cleared since the first two, and keep every other
    two_age_steps(case)


# Row of the last served segment of each PHY port before the idle steps
LAST_SEGMENT_ROWS = (9, 100, 155)


def tcp_last_segment_rows(case):
    """Each PHY port's last served segment before the idle steps finds one row, whose SYN comes again. The port's
    hold entries still name that row while it idles, which must not hold the row or any other at the steps that free
    them. These rows and groups come from the mutant draw of the tracker's held-row decode."""
    traffic = Traffic(case)
    traffic.open()
    for port, row in enumerate(LAST_SEGMENT_ROWS):
        key = fr.conn_key_fields(case.model.conn_key[row])
        if not case.model.conn_valid[row] or key["state"] != fr.STATE_SYN_RCVD:
            raise ValueError(f"row {row} holds no connection in SYN_RCVD")
        if (key["remote_ip"] & 0xFF) // 10 - 1 != port:
            raise ValueError(f"row {row} holds no client of port {port}")
        client = (key["remote_ip"] & 0xFF) % 10
        seq = (case.model.conn_state[row] >> 32) - 1
        traffic.send(port, client_frame(port, client, key["remote_port"], seq, 0, fr.TCP_SYN), at=2240 * port,
                     expect=ignore_ident)
    traffic.close()


def two_age_steps(case):
    """Exactly two age steps, then every CONN_VALID word. With CONN_IDLE 2 and ticks 5 us apart step k comes at the
    2k-th tick after the write, between W + 10k - 5 us and W + 10k us for a write taken at W, so a write of 0 taken
    22.1 to 22.9 us later falls between the second and the third step. A write is taken 5.6 to 6.0 us after its
    transaction starts, and one transaction takes 6.65 us."""
    case.write_reg("CONN_IDLE", 2)
    case.wait_ns(int(4.5 * IDLE_TICK_CYCLES * CORE_NS) - SPI_TRANSACTION_NS)
    case.model.tick(4)
    case.write_reg("CONN_IDLE", 0)
    for number in range(8):
        case.read_reg(f"CONN_VALID{number}")


def tcp_idle_free(case):
    """With an age step at every tick, every connection is idle long enough to be freed with its slot. The client
    of the idle connections then opens a new one, which takes the lowest row and the lowest slot."""
    case.write_reg("CONN_IDLE", 1)
    ticks = 12
    case.wait_ns(ticks * IDLE_TICK_CYCLES * CORE_NS)
    case.model.tick(ticks)
    case.write_reg("CONN_IDLE", 0)
    if any(case.model.conn_valid):
        raise ValueError("a connection was not freed")

    # Every row was in use before, so every word must read 0. A row whose stamp follows the epoch would stay.
    for number in range(8):
        case.read_reg(f"CONN_VALID{number}")
    case.read(fr.table_address("conn_key", 0))

    later = (1, 4, 50052, 9200)
    open_connections(case, [later])
    state = case.model.connection(station_ip(1, 4), 50052)
    message = request_message(41)
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, client_frame(1, 4, 50052, state["next_expected"], state["send_seq"], fr.TCP_ACK | fr.TCP_PSH,
                                 message[:8]), at=0, expect=ignore_ident)
    traffic.close()
    state = case.model.connection(station_ip(1, 4), 50052)
    if (state["index"], state["slot"]) != (0, 0):
        raise ValueError("the new connection does not take row 0 and slot 0")
    case.read(fr.table_address("conn_key", 0))
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, client_frame(1, 4, 50052, state["next_expected"], state["send_seq"], fr.TCP_ACK | fr.TCP_PSH,
                                 message[8:]), at=0, expect=ignore_ident)
    traffic.close()


def tcp_slots(case):
    """Every reassembly slot in use at once. The three PHY ports start messages on the same ref_clk edge, so slots
    are taken on neighbouring cycles, and each message has its own length, so two messages in one slot cannot both
    be answered. A 33rd message finds no slot. Then segments that acknowledge a response and start the next message
    free and take slots on neighbouring cycles, and the 33rd message gets the slot that a plain acknowledgement
    frees."""
    later = case.model.connection(station_ip(1, 4), 50052)
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, client_frame(1, 4, 50052, later["next_expected"], later["send_seq"], fr.TCP_ACK), at=0)
    traffic.close()

    tags = {fr.conn_tag(station_ip(1, 4), 50052, 0)}
    clients = []
    src_port = 51000
    while len(clients) < 33:
        port = len(clients) % 3
        src_port += 1
        tag = fr.conn_tag(station_ip(port, 8), src_port, 0)
        if tag not in tags:
            tags.add(tag)
            clients.append((port, 8, src_port, 300000 + 1000 * len(clients)))
    open_connections(case, clients, spacing=SYN_SPACING_NS, ack=False)
    messages = [request_message(60 + number, length=24 + number) for number in range(len(clients))]

    def segment(number, payload):
        port, client, src_port, _ = clients[number]
        state = case.model.connection(station_ip(port, client), src_port)
        return client_frame(port, client, src_port, state["next_expected"], state["send_seq"], fr.TCP_ACK | fr.TCP_PSH,
                            payload)

    # First 8 bytes of each message, which also complete the handshake; the 33rd alone afterwards
    traffic = Traffic(case)
    traffic.open()
    for number in range(32):
        traffic.send(clients[number][0], segment(number, messages[number][:8]), at=7000 * (number // 3),
                     expect=ignore_ident)
    traffic.send(clients[32][0], segment(32, messages[32][:8]), at=7000 * 12, expect=ignore_ident)
    traffic.close()
    if case.model.counter(clients[32][0], "TRK_NOSLOT") != 1 or len(case.model.slots) != 32:
        raise ValueError("the slots are not all in use")

    # The rest of each message, answered from the header in its slot
    traffic = Traffic(case)
    traffic.open()
    for number in range(32):
        traffic.send(clients[number][0], segment(number, messages[number][8:]), at=11000 * (number // 3),
                     expect=ignore_ident)
    traffic.close()

    # Acknowledgements that start the next message on three ports at once, the 33rd refused again, a plain
    # acknowledgement that frees a slot, and the 33rd then taken
    follow = [request_message(100 + number, length=28) for number in range(3)]
    traffic = Traffic(case)
    traffic.open()
    for number in range(3):
        traffic.send(clients[number][0], segment(number, follow[number][:8]), at=0, expect=ignore_ident)
    traffic.send(clients[32][0], segment(32, messages[32][:8]), at=10000, expect=ignore_ident)
    port, client, src_port, _ = clients[3]
    state = case.model.connection(station_ip(port, client), src_port)
    traffic.send(port, client_frame(port, client, src_port, state["next_expected"], state["send_seq"], fr.TCP_ACK),
                 at=20000)
    traffic.send(clients[32][0], segment(32, messages[32][:8]), at=30000, expect=ignore_ident)
    traffic.close()
    traffic = Traffic(case)
    traffic.open()
    for number in range(3):
        traffic.send(clients[number][0], segment(number, follow[number][8:]), at=0, expect=ignore_ident)
    traffic.send(clients[32][0], segment(32, messages[32][8:]), at=12000, expect=ignore_ident)
    traffic.close()
    case.read_counter(clients[32][0], "TRK_NOSLOT")


# Age steps every 10 us: CONN_IDLE 2 at the minimum TICK_DIVIDER of 600 cycles, 5 us a tick
AGE_IDLE = 2
AGE_STEP_NS = AGE_IDLE * IDLE_TICK_CYCLES * CORE_NS


def tcp_age_steps(case):
    """Connections against age steps at their exact count. The write of CONN_IDLE is taken 5.6 to 6.0 us after
    its transaction starts at A, and the first tick after it comes within one tick, so step k falls between
    A + 10k + 0.6 us and A + 10k + 6.0 us. Decisions and register reads are placed between steps. A busy
    connection survives six steps and is freed at the fourth step after its last segment, a connection opened
    between steps is freed at the fourth step after its SYN, and the idle connections of the slot test go at the
    fourth step."""
    busy = (0, 9, 52000, 21000)
    opened = (1, 9, 52001, 22000)
    open_connections(case, [busy])
    port, client, src_port, _ = busy
    traffic = Traffic(case)
    traffic.open()
    start = 2000
    traffic.write_at(start, fr.REGISTERS["CONN_IDLE"], AGE_IDLE)

    def step_at(number):
        return start + number * AGE_STEP_NS

    for number in range(1, 12):
        traffic.control_at(int(step_at(number) + 4500), lambda: None, lambda: case.model.tick(AGE_IDLE),
                           effect_delay=0)

    # Segment ends in the middle between steps
    for number in range(1, 7):
        state = case.model.connection(station_ip(port, client), src_port)
        frame = client_frame(port, client, src_port, state["next_expected"] + 100, state["send_seq"],
                             fr.TCP_ACK | fr.TCP_PSH, toggling(8))
        traffic.send(port, frame, at=int(step_at(number) + 9500 - wire_ns(len(frame)) - 40), expect=ignore_ident)
    frame = client_frame(opened[0], opened[1], opened[2], opened[3], 0, fr.TCP_SYN)
    traffic.send(opened[0], frame, at=int(step_at(1) + 9500 - wire_ns(len(frame)) - 40), expect=ignore_ident)

    # CONN_VALID1 holds the slot test's rows 32 and 33 and the rows of these two connections, read between steps
    for number in (3, 4, 5, 9, 10):
        captured = {}

        def capture(captured=captured):
            captured["value"] = case.model.read(fr.REGISTERS["CONN_VALID1"])

        def emit(captured=captured):
            case.read_reg("CONN_VALID1", captured["value"])

        traffic.control_at(int(step_at(number) + 7100), emit, capture, effect_delay=2400)
    traffic.write_at(int(step_at(11) + 4000), fr.REGISTERS["CONN_IDLE"], 0)
    traffic.close()
    rows = [case.model.connection(station_ip(p, c), s)["index"] for p, c, s, _ in (busy, opened)]
    if any(row is not None for row in rows):
        raise ValueError("an aged connection is still in use")
    for name in ("TRK_OOO", "TRK_NOCONN"):
        case.read_counter(port, name)


# Held slots: clients that fill the lower slots, and one client on each PHY port whose slot a step passes over
SLOT_FILL_CLIENTS = 24
SLOT_HELD_ORDER = (2, 0, 1)
SLOT_HELD_IDLE = 7
SLOT_HELD_STEP_NS = SLOT_HELD_IDLE * IDLE_TICK_CYCLES * CORE_NS


def tcp_held_slots(case):
    """An age step passes over the slots of segments in flight on all three PHY ports at once, while every lower slot
    is in use. The fill clients take slots 0 to 23 and then one client on each port takes slots 24 to 26 (port 2
    first). With steps 35 us apart, every fill client sends again between the first and the fourth step, so only the
    three held clients reach age 3, and each sends the middle of its message across the fourth step. The step passes
    over their rows and slots, so the message of a new client after it must take slot 27, and slots 24 to 26 keep
    their headers. The write of CONN_IDLE is taken 5.6 to 6.0 us after its transaction starts at A, so step k falls
    between A + 35k + 0.6 us and A + 35k + 6.0 us. A core reset frees everything at the end."""
    fill = []
    held = {}
    tags = set()
    src_port = 55000
    while len(fill) < SLOT_FILL_CLIENTS or len(held) < 3:
        src_port += 1
        port = len(fill) % 3 if len(fill) < SLOT_FILL_CLIENTS else SLOT_HELD_ORDER[len(held)]
        tag = fr.conn_tag(station_ip(port, 8), src_port, 0)
        if tag in tags:
            continue
        tags.add(tag)
        client = (port, 8, src_port, 500000 + 1000 * (len(fill) + len(held)))
        if len(fill) < SLOT_FILL_CLIENTS:
            fill.append(client)
        else:
            held[port] = client
    src_port += 1
    while fr.conn_tag(station_ip(1, 8), src_port, 0) in tags:
        src_port += 1
    later = (1, 8, src_port, 540000)
    messages = {client: request_message(200 + number, length=40) for number, client in enumerate(fill)}
    for port, client in held.items():
        messages[client] = request_message(230 + port, length=400)
    messages[later] = request_message(240, length=40)

    def segment(client, start, end):
        port, number, src_port, _ = client
        state = case.model.connection(station_ip(port, number), src_port)
        return client_frame(port, number, src_port, state["next_expected"], state["send_seq"],
                            fr.TCP_ACK | fr.TCP_PSH, messages[client][start:end])

    # Handshakes, then the first 8 bytes of every message in slot order. These also complete the handshakes.
    open_connections(case, fill + [held[port] for port in SLOT_HELD_ORDER], spacing=SYN_SPACING_NS, ack=False)
    traffic = Traffic(case)
    traffic.open()
    spacing = slot_ns(len(segment(fill[0], 0, 8)))
    for number, client in enumerate(fill):
        traffic.send(client[0], segment(client, 0, 8), at=spacing * (number // 3) + 2240 * client[0],
                     expect=ignore_ident)
    for number, port in enumerate(SLOT_HELD_ORDER):
        traffic.send(port, segment(held[port], 0, 8), at=spacing * (SLOT_FILL_CLIENTS // 3) + 2240 * (2 + number),
                     expect=ignore_ident)
    traffic.close()
    slots = [case.model.connection(station_ip(p, c), s)["slot"] for p, c, s, _ in fill]
    held_slots = [case.model.connection(station_ip(p, c), s)["slot"] for p, c, s, _ in
                  (held[port] for port in SLOT_HELD_ORDER)]
    if sorted(slots) != list(range(SLOT_FILL_CLIENTS)) or held_slots != [24, 25, 26]:
        raise ValueError("the held-slot test does not fill slots 0 to 26 in order")

    start = 2000

    def step_at(number):
        return start + number * SLOT_HELD_STEP_NS

    def clear(end, margin=1500):
        """A decision at end, pushed past any step window that it comes within margin of."""
        for number in range(1, 6):
            if step_at(number) + 600 - margin < end < step_at(number) + 6000 + margin:
                return step_at(number) + 6000 + margin
        return end

    traffic = Traffic(case)
    traffic.open()
    traffic.write_at(start, fr.REGISTERS["CONN_IDLE"], SLOT_HELD_IDLE)
    held_tags = {fr.conn_tag(station_ip(p, c), s, 0) for p, c, s, _ in held.values()}
    for number in range(1, 6):
        tags_now = held_tags if number == 4 else ()
        traffic.control_at(int(step_at(number) + 3300), lambda: None,
                           lambda tags_now=tags_now: case.model.tick(SLOT_HELD_IDLE, held_tags=tags_now),
                           effect_delay=0)

    # Every fill client sends its next 8 bytes between the first and the fourth step, and the new client its SYN
    wire = wire_ns(len(segment(fill[0], 8, 16)))
    end = [step_at(1) + 7500 + 2240 * port for port in range(3)]
    for client in fill:
        port = client[0]
        end[port] = clear(end[port])
        traffic.send(port, segment(client, 8, 16), at=int(end[port] - 40 - wire), expect=ignore_ident)
        end[port] += spacing
    syn = client_frame(later[0], later[1], later[2], later[3], 0, fr.TCP_SYN)
    syn_end = clear(end[later[0]])
    traffic.send(later[0], syn, at=int(syn_end - 40 - wire_ns(len(syn))), expect=ignore_ident)

    # The held clients' segments: class event at least 3 us before the fourth step's window, last word at least 3 us
    # after it. The host transmitter takes one of their copies and drops the others, which FWD_DROP counts.
    def copy_optional(out_port, out_frame, kind, options):
        return options | (EXPECT_OPTIONAL if out_port == 3 else EXPECT_IGNORE_IDENT)

    held_ends = []
    for number, port in enumerate(SLOT_HELD_ORDER):
        frame = segment(held[port], 8, 258)
        at = int(step_at(4) - 10000 + 1000 * number)
        _, held_end = traffic.send(port, frame, at=at, expect=copy_optional)
        held_ends.append(held_end)
        if not (at + 48 * 4 * REF_NS <= step_at(4) - 2400 and step_at(4) + 9000 <= held_end):
            raise ValueError("the fourth age step is not inside a held segment's flight")
    if max(end[later[0]], syn_end + SYN_SPACING_NS) > step_at(4) - 10000 or max(end) > step_at(4) - 10000:
        raise ValueError("the fill clients' segments run into the held segments")

    # The new client's first bytes after the fourth step, before the fifth
    shadow = copy.deepcopy(case.model)
    shadow.write(fr.REGISTERS["CONN_IDLE"], SLOT_HELD_IDLE)
    shadow.receive(later[0], syn)
    state = shadow.connection(station_ip(later[0], 8), later[2])
    first = client_frame(later[0], later[1], later[2], later[3] + 1, state["send_seq"], fr.TCP_ACK | fr.TCP_PSH,
                         messages[later][:8])
    first_end = max(held_ends) + GAP_NS + wire_ns(len(first)) + 40
    if first_end > step_at(5) - 1000:
        raise ValueError("the new client's message comes too late")
    traffic.send(later[0], first, at=int(first_end - 40 - wire_ns(len(first))), expect=ignore_ident)
    traffic.write_at(int(step_at(5) + 4000), fr.REGISTERS["CONN_IDLE"], 0)
    traffic.close()

    # The new client's row names slot 27, and the held slots keep their own headers
    state = case.model.connection(station_ip(later[0], 8), later[2])
    if state["slot"] != 27:
        raise ValueError("the new client did not take slot 27")
    case.read(fr.table_address("conn_key", state["index"]))
    case.read(fr.table_address("conn_key", state["index"]) + 1)
    for slot in (24, 25, 26, 27):
        case.read(fr.table_address("reasm", fr.reasm_row_number(slot, 0)))
        case.read(fr.table_address("reasm", fr.reasm_row_number(slot, 0)) + 1)
    for port in range(3):
        case.read_counter_skips(port, "FWD_DROP", 3, 1 + port, base=case.model.counter(port, "FWD_DROP"))
    case.write_reg("CONTROL", 0x01)
    release(case)
    case.wait_ns(2000)


# Age steps every 20 us under served traffic: CONN_IDLE 4 at the minimum TICK_DIVIDER, 5 us a tick
TRAFFIC_IDLE = 4
TRAFFIC_STEP_NS = TRAFFIC_IDLE * IDLE_TICK_CYCLES * CORE_NS
STREAM_SEGMENTS = 10
STREAM_TYPE = 0x9001


def between_steps(at, start, margin=1500):
    """at, in ns from the epoch, must be clear by margin of the window of every age step that follows a write of
    CONN_IDLE 4 starting at start."""
    if at < start + TRAFFIC_STEP_NS + 600 - margin:
        return
    offset = (at - start) % TRAFFIC_STEP_NS
    if not 6000 + margin <= offset <= TRAFFIC_STEP_NS + 600 - margin:
        raise ValueError(f"a decision or read at {at} ns can meet an age step")


def tcp_age_traffic(case):
    """Age steps while served segments are in flight on every PHY port. One client on each PHY port sends ten
    DoIP messages of 480 bytes, one a segment, back to back to the DoIP served port, ports 1 and 2 a third and two
    thirds of a frame behind port 0, and a fourth client on port 0 stays silent after its handshake. The filter has
    no entry for the payload type, so every segment gets a plain acknowledgement and a copy to the host, which
    cannot take three ports' copies and drops some of them. The write of CONN_IDLE is taken 5.6 to 6.0 us after its
    transaction starts at A, so step k falls between A + 20k + 0.6 us and A + 20k + 6.0 us. The silent connection
    must go at the fourth step after its ACK while the streams run, and each streaming connection at the fourth
    step after its own last segment."""
    streaming = [(port, 9, 53000 + port, 400000 + 100000 * port) for port in range(3)]
    silent = (0, 9, 53010, 700000)
    served_index = 1
    case.write_reg("SERVED_PORT1", (1 << 31) | (1 << 30) | TCP_DOIP_PORT)
    if len({fr.conn_tag(station_ip(p, c), s, served_index) for p, c, s, _ in streaming + [silent]}) != 4:
        raise ValueError("two clients of the traffic test share a tag")

    def frame(client, seq, ack, flags, payload=b""):
        port, number, src_port, _ = client
        return tcp_client_frame(port, seq, ack, flags, payload, dst_port=TCP_DOIP_PORT, client=number,
                                src_port=src_port)

    def state(model, client):
        port, number, src_port, _ = client
        return model.connection(station_ip(port, number), src_port, served_index)

    start = 2000

    def step_at(number):
        return start + number * TRAFFIC_STEP_NS

    # Stream timing
    segments = [fr.doip(STREAM_TYPE, toggling(472, number)) for number in range(STREAM_SEGMENTS)]
    length = len(frame(silent, 0, 0, fr.TCP_ACK | fr.TCP_PSH, segments[0]))
    stream_ns = (STREAM_SEGMENTS - 1) * slot_ns(length) + wire_ns(length) + 40
    # Port 0's last segment ends 2.2 us before step 24 can come, so the last segments of all three streams end
    # between steps
    first = int(step_at(24) + 600 - 2200 - stream_ns)
    offsets = [slot_ns(length) * port // 3 for port in range(3)]

    # Handshakes in the order of their decisions, on a copy of the model for the chip's sequence numbers
    shadow = copy.deepcopy(case.model)
    syns = [(silent, 0), (streaming[1], 2240), (streaming[2], 4480), (streaming[0], 14000)]
    for client, _ in syns:
        shadow.receive(client[0], frame(client, client[3], 0, fr.TCP_SYN))
    rows = [state(shadow, client)["index"] for client in streaming + [silent]]
    if len({row // 32 for row in rows}) != 1:
        raise ValueError("the rows of the traffic test are not in one CONN_VALID word")
    valid = f"CONN_VALID{rows[0] // 32}"

    traffic = Traffic(case)
    traffic.open()
    traffic.write_at(start, fr.REGISTERS["CONN_IDLE"], TRAFFIC_IDLE)

    # These model steps hold no tag, so they also age the rows of segments in flight, which the chip passes over.
    # Segments of one connection end 44.6 us apart at most, and four steps span 60 us, so no row can be freed in
    # either, and the ages agree again at every decision.
    for number in range(1, 31):
        traffic.control_at(int(step_at(number) + 4500), lambda: None, lambda: case.model.tick(TRAFFIC_IDLE),
                           effect_delay=0)
    handshakes = [(at, client, frame(client, client[3], 0, fr.TCP_SYN)) for client, at in syns]
    handshakes.append((7000, silent, frame(silent, silent[3] + 1, state(shadow, silent)["send_seq"], fr.TCP_ACK)))
    for at, client, syn_or_ack in sorted(handshakes, key=lambda handshake: handshake[0]):
        _, end = traffic.send(client[0], syn_or_ack, at=at, expect=ignore_ident)
        if client == silent:
            between_steps(end, start)

    # Streams, each behind the ACK of its handshake. Host copies are optional, and FWD_DROP counts the missing ones.
    def expect(out_port, out_frame, kind, options):
        return options | (EXPECT_OPTIONAL if out_port == 3 else EXPECT_IGNORE_IDENT)

    for client, offset in zip(streaming, offsets):
        port, _, _, client_isn = client
        send_seq = state(shadow, client)["send_seq"]
        at = first + offset
        traffic.send(port, frame(client, client_isn + 1, send_seq, fr.TCP_ACK), at=at - slot_ns(fr.MIN_FRAME),
                     expect=ignore_ident)
        for number, message in enumerate(segments):
            seq = client_isn + 1 + number * len(message)
            _, end = traffic.send(port, frame(client, seq, send_seq, fr.TCP_ACK | fr.TCP_PSH, message),
                                  at=at + number * slot_ns(length), expect=expect)
        between_steps(end, start)

    # Between steps 3 and 4 the silent connection is still in use, after step 4 it is free while the streams run.
    # Steps 27, 28 and 29 are the fourth after the last segments of ports 0, 1 and 2.
    for number in (3, 4, 26, 27, 28, 29):
        captured = {}

        def capture(captured=captured):
            captured["value"] = case.model.read(fr.REGISTERS[valid])

        def emit(captured=captured):
            case.read_reg(valid, captured["value"])

        at = int(step_at(number) + 10900)
        between_steps(at + 2400, start)
        traffic.control_at(at, emit, capture, effect_delay=2400)
    at = int(step_at(30) + 10900)
    between_steps(at + 6000, start)
    traffic.write_at(at, fr.REGISTERS["CONN_IDLE"], 0)
    traffic.close()
    if any(state(case.model, client)["index"] is not None for client in streaming + [silent]):
        raise ValueError("a connection of the traffic test is still in use")
    case.write_reg("SERVED_PORT1", 0)
    for port in range(3):
        for name in ("TRK_NOCONN", "TRK_BUSY", "RESP_DROP"):
            case.read_counter(port, name)
        case.read_counter_skips(port, "FWD_DROP", 3, 1 + port, base=case.model.counter(port, "FWD_DROP"))


def tcp_age_held(case):
    """An age step in the flight of a segment passes over the rows of the segment's tag and their slots. Client A has
    a message in progress, B on another port has A's tag, and the idle client C a message of its own. All three are
    silent until their age is 3, and A's segment that completes its message is in flight across the fourth step,
    which frees C with its slot and passes over A and B. A is answered and goes at the fourth step after its
    decision, and B at the fifth step. Client D then starts a message, which must take C's slot and not A's. Steps
    come as in the traffic test, 20 us apart."""
    held = (1, 9, 54001, 800000)
    tag = fr.conn_tag(station_ip(1, 9), 54001, 0)
    candidate = (2, 9, same_tag_port(station_ip(2, 9), tag), 810000)
    idle = (0, 9, 54000, 820000)
    later = (0, 9, 54002, 830000)
    if {fr.conn_tag(station_ip(p, c), s, 0) for p, c, s, _ in (idle, later)} & {tag}:
        raise ValueError("a client of the held-row test has the held tag")

    def segment(client, payload, model=case.model):
        port, number, src_port, _ = client
        state = model.connection(station_ip(port, number), src_port)
        return client_frame(port, number, src_port, state["next_expected"], state["send_seq"],
                            fr.TCP_ACK | fr.TCP_PSH, payload)

    # Handshakes and first bytes in one phase, on a copy of the model in decision order. B's SYN comes after A's
    # decisions, since A's segments hold the tag until then.
    messages = {held: request_message(120, length=272), candidate: request_message(121, length=80),
                idle: request_message(122, length=80), later: request_message(123, length=40)}
    shadow = copy.deepcopy(case.model)
    traffic = Traffic(case)
    traffic.open()
    for at, client, step in ((0, idle, "syn"), (2240, held, "syn"), (7000, idle, "ack"), (9240, held, "ack"),
                             (14000, candidate, "syn"), (21000, candidate, "ack"), (30000, held, 40),
                             (42000, idle, 24), (54000, candidate, 24)):
        port, number, src_port, client_isn = client
        if step == "syn":
            frame = client_frame(port, number, src_port, client_isn, 0, fr.TCP_SYN)
        elif step == "ack":
            state = shadow.connection(station_ip(port, number), src_port)
            frame = client_frame(port, number, src_port, client_isn + 1, state["send_seq"], fr.TCP_ACK)
        else:
            frame = segment(client, messages[client][:step], model=shadow)
        traffic.send(port, frame, at=at, expect=ignore_ident)
        shadow.receive(port, frame)
    traffic.close()
    rows = [case.model.connection(station_ip(p, c), s)["index"] for p, c, s, _ in (idle, held, candidate)]
    slots = [case.model.connection(station_ip(p, c), s)["slot"] for p, c, s, _ in (held, idle, candidate)]
    if rows != [0, 1, 2] or slots != [0, 1, 2]:
        raise ValueError("the held-row test does not start from rows 0 to 2 and slots 0 to 2")

    start = 2000

    def step_at(number):
        return start + number * TRAFFIC_STEP_NS

    traffic = Traffic(case)
    traffic.open()
    traffic.write_at(start, fr.REGISTERS["CONN_IDLE"], TRAFFIC_IDLE)
    for number in range(1, 10):
        held_tags = {tag} if number == 4 else ()
        traffic.control_at(int(step_at(number) + 4500), lambda: None,
                           lambda held_tags=held_tags: case.model.tick(TRAFFIC_IDLE, held_tags=held_tags),
                           effect_delay=0)

    # A's class event comes after word 9, 48 byte times into the frame. It and the decision are each at least
    # 3 us clear of the fourth step's window and of the windows of the steps around it.
    frame = segment(held, messages[held][40:])
    held_start = int(step_at(4) - 6700 - 48 * 4 * REF_NS)
    _, held_end = traffic.send(held[0], frame, at=held_start, expect=ignore_ident)
    class_at = held_start + 48 * 4 * REF_NS
    if not (step_at(3) + 9000 <= class_at <= step_at(4) - 2400
            and step_at(4) + 9000 <= held_end <= step_at(5) - 2400):
        raise ValueError("the fourth age step is not inside the held segment's flight")

    # D's SYN between the fourth and fifth steps takes C's row, and its first bytes after the fifth step take
    # C's slot. A copy of the model gives the sequence numbers.
    shadow = copy.deepcopy(case.model)
    shadow.write(fr.REGISTERS["CONN_IDLE"], TRAFFIC_IDLE)
    shadow.tick(3 * TRAFFIC_IDLE)
    shadow.tick(TRAFFIC_IDLE, held_tags={tag})
    shadow.receive(held[0], frame)
    port, number, src_port, client_isn = later
    syn = client_frame(port, number, src_port, client_isn, 0, fr.TCP_SYN)
    end = step_at(4) + 17000
    traffic.send(port, syn, at=int(end - 40 - wire_ns(len(syn))), expect=ignore_ident)
    between_steps(end, start)
    shadow.receive(port, syn)
    first = segment(later, messages[later][:24], model=shadow)
    end = step_at(5) + 15000
    traffic.send(port, first, at=int(end - 40 - wire_ns(len(first))), expect=ignore_ident)
    between_steps(end, start)

    # CONN_VALID0 after the third step, after the fourth while A's segment is in flight, and after the fifth,
    # seventh and eighth steps
    for number in (3, 4, 5, 7, 8):
        captured = {}

        def capture(captured=captured):
            captured["value"] = case.model.read(fr.REGISTERS["CONN_VALID0"])

        def emit(captured=captured):
            case.read_reg("CONN_VALID0", captured["value"])

        at = int(step_at(number) + 9500)
        between_steps(at, start)
        traffic.control_at(at - 2400, emit, capture, effect_delay=2400)
    at = int(step_at(9) + 3000)
    between_steps(at + 5600, start)
    between_steps(at + 6000, start)
    traffic.write_at(at, fr.REGISTERS["CONN_IDLE"], 0)
    traffic.close()

    if any(case.model.connection(station_ip(p, c), s)["index"] is not None for p, c, s, _ in messages):
        raise ValueError("a connection of the held-row test is still in use")
    if fr.conn_key_fields(case.model.conn_key[0])["slot"] != 1:
        raise ValueError("D's message did not take C's slot")

    # D's row names C's slot, and A's slot still holds A's header
    for row in (0, 1):
        case.read(fr.table_address("conn_key", row))
        case.read(fr.table_address("conn_key", row) + 1)
    for slot in (0, 1):
        for row in (0, 1):
            case.read(fr.table_address("reasm", fr.reasm_row_number(slot, row)))
            case.read(fr.table_address("reasm", fr.reasm_row_number(slot, row)) + 1)
    for port in range(3):
        for name in ("TRK_NOCONN", "TRK_BUSY"):
            case.read_counter(port, name)
    case.read_counter(1, "RESPONSES")


# Age steps at every tick after a bad frame that ends at word 8 or 9 of a PHY port. Each attempt is (port, kind,
# bytes): a frame with a good FCS and that many bytes before it, or a 100-byte frame whose carrier falls after that
# many bytes. The MAC holds back four bytes as the FCS, so the core gets four bytes fewer of a cut frame.
BAD_END_IDLE = 1
BAD_END_ATTEMPTS = [(1, "short", 33), (1, "short", 40), (1, "cut", 40), (1, "cut", 41), (2, "short", 36)]
BAD_END_CUT_LENGTH = 100
BAD_END_PERIOD_NS = 46000
# An SPI register write is taken 5.55 to 6.0 us after its transaction starts, and a read between its bit 24 and its
# first data bit
SPI_WRITE_TAKEN_NS = (5550, 6000)
SPI_READ_TAKEN_NS = (2350, 3200)


def tcp_age_bad_end(case):
    """A client on port 0 stays silent after its handshake, while a bad frame ends at word 8 or 9 of port 1 (of port 2
    in the last attempt) and that port then stays silent too. CONN_IDLE 1 is written after both, and the connection
    must be freed at the fourth age step after the write. The model gives the window of that step from the write's
    own window, the unknown phase of the ticks and the step's wait, and CONN_VALID0 is read every 6.65 us from before
    the window to after it. A read that can meet the step is not checked at the connection's bit. CONN_IDLE 0 ends
    each attempt, and the next SYN comes after it has been taken."""
    if any(case.model.conn_valid):
        raise ValueError("a connection row is in use before the bad-frame test")
    traffic = Traffic(case)
    traffic.open()
    shadow = copy.deepcopy(case.model)
    for number, (port, kind, length) in enumerate(BAD_END_ATTEMPTS):
        base = number * BAD_END_PERIOD_NS
        bad = host_bound_frame(port, 200 + number, length=BAD_END_CUT_LENGTH if kind == "cut" else 60)
        if kind == "cut":
            options, mark, core_bytes = SEND_ABORT, length, length - 4
        else:
            bad, options, mark, core_bytes = bad[:length], 0, 0, length
        if (core_bytes - 1) // 4 not in (8, 9):
            raise ValueError(f"the bad frame of attempt {number} does not end at word 8 or 9")

        # Handshake, on a copy of the model for the chip's sequence numbers
        src_port, client_isn = 55000 + number, 900000 + 10000 * number
        syn = client_frame(0, 9, src_port, client_isn, 0, fr.TCP_SYN)
        traffic.send(0, syn, at=base, expect=ignore_ident)
        shadow.receive(0, syn)
        state = shadow.connection(station_ip(0, 9), src_port)
        if state["index"] != 0:
            raise ValueError("the silent connection does not take row 0")
        ack = client_frame(0, 9, src_port, client_isn + 1, state["send_seq"], fr.TCP_ACK)
        _, ack_end = traffic.send(0, ack, at=base + 7000, expect=ignore_ident)
        shadow.receive(0, ack)
        shadow.write(fr.REGISTERS["CONN_IDLE"], BAD_END_IDLE)
        shadow.tick(4 * BAD_END_IDLE)
        shadow.write(fr.REGISTERS["CONN_IDLE"], 0)
        _, bad_end = traffic.send(port, bad, at=base + 5000, options=options, mark=mark)

        # The ACK and the bad frame end at least 1 us before the write can be taken, which leaves the ACK's decision
        # ahead of every step
        start = base + 9000
        taken = [start + offset for offset in SPI_WRITE_TAKEN_NS]
        if max(ack_end, bad_end) + 1000 > taken[0]:
            raise ValueError("the write of CONN_IDLE can meet the handshake or the bad frame")
        traffic.write_at(start, fr.REGISTERS["CONN_IDLE"], BAD_END_IDLE)
        steps = copy.deepcopy(case.model)
        steps.write(fr.REGISTERS["CONN_IDLE"], BAD_END_IDLE)
        windows = [(taken[0] + first * CORE_NS, taken[1] + last * CORE_NS)
                   for first, last in (steps.age_step_window(step) for step in range(1, 5))]

        # The model takes each step at the end of its window
        for window in windows:
            traffic.control_at(int(window[1]), lambda: None, lambda: case.model.tick(BAD_END_IDLE), effect_delay=0)

        freeing = windows[3]
        before = after = 0
        at = start + 9950
        for _ in range(4):
            sample = [at + offset for offset in SPI_READ_TAKEN_NS]
            mask = 0xFFFFFFFF
            if sample[1] < freeing[0]:
                before += 1
            elif sample[0] > freeing[1]:
                after += 1
            else:
                mask = ~1 & 0xFFFFFFFF
            captured = {}

            def capture(captured=captured):
                captured["value"] = case.model.read(fr.REGISTERS["CONN_VALID0"])

            def emit(captured=captured, mask=mask):
                case.read_reg("CONN_VALID0", captured["value"], mask)

            traffic.control_at(at, emit, capture, effect_delay=SPI_READ_TAKEN_NS[0])
            at += SPI_TRANSACTION_NS
        if before < 2 or after < 1:
            raise ValueError("the reads do not bracket the fourth age step")
        stop = traffic.write_at(at, fr.REGISTERS["CONN_IDLE"], 0)
        following = base + BAD_END_PERIOD_NS
        if following + wire_ns(len(syn)) < at + SPI_WRITE_TAKEN_NS[1] or following + 9000 < stop:
            raise ValueError("the next attempt can meet the write of CONN_IDLE 0")
    traffic.close()
    if any(case.model.conn_valid):
        raise ValueError("a silent connection is still in use after its fourth age step")
    for port in (1, 2):
        case.read_counter(port, "RX_BAD")


RESET_ROW_CLIENT = station_ip(1, 5)
RESET_ROW_PORT = 50100
RESET_ROW_ATTEMPTS = 41
RESET_ROW_STEP_NS = 2
RESET_ROW_PERIOD_NS = 36000
RESET_TAKE_PERIOD_NS = 22000
RESET_SLOT_PERIOD_NS = 14000
RESET_SLOT_CLIENT = station_ip(1, 6)


def reset_row_syn(port, seq, length=fr.MIN_FRAME):
    """SYN of the client of the reset-row test from a station behind port, padded to length bytes."""
    frame = fr.tcp_frame(LOCAL_MAC, station_mac(port, 5), RESET_ROW_CLIENT, LOCAL_IP, RESET_ROW_PORT,
                         TCP_SERVED_PORT, seq, 0, fr.TCP_SYN)
    return frame + bytes(length - len(frame))


def tcp_reset_row(case):
    """A SYN that took a free row on port 1 is cut by port 1's soft reset, and port 2 sends a SYN of the same client
    whose class event falls around the cycle in which the reset reaches the tracker. The row's CONN_KEY still holds
    the client's earlier connection, as the core reset left it. Port 2's SYN must either meet the tag still held
    (TRK_BUSY, copied to the host) or find no entry and take the row (SYN-ACK), and never find the old connection."""
    # The client's connection on port 1 takes row 0 and is established
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, reset_row_syn(1, 70000), at=0)
    traffic.close()
    state = case.model.connection(RESET_ROW_CLIENT, RESET_ROW_PORT)
    if state["index"] != 0:
        raise ValueError("the client did not take row 0")
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, fr.tcp_frame(LOCAL_MAC, station_mac(1, 5), RESET_ROW_CLIENT, LOCAL_IP, RESET_ROW_PORT,
                                 TCP_SERVED_PORT, 70001, state["send_seq"], fr.TCP_ACK), at=0)
    traffic.close()
    established = case.model.conn_key[0]
    case.read(fr.table_address("conn_key", 0))

    # Each attempt frees every row with the core reset, writes the client's connection back into row 0, and then
    # sends port 1's SYN, which takes row 0 at its word 13 and whose 120-byte frame is cut about 2.4 us later, so that
    # port 2's SYN starts its lookup while port 1's abort still has to free the row. The reset is swept in 2 ns steps,
    # a quarter of a core cycle, across port 2's class event. The middle attempt's reset reaches the tracker in the
    # cycle of that class event, as a run with the tracker's signals printed showed.
    traffic = Traffic(case)
    traffic.open()
    syn_offset = 21000
    syn_start = 3660
    reset_first = syn_start - 1245 - RESET_ROW_STEP_NS * (RESET_ROW_ATTEMPTS // 2)
    for attempt in range(RESET_ROW_ATTEMPTS):
        base = RESET_ROW_PERIOD_NS * attempt
        at = traffic.write_at(base, fr.REGISTERS["CONTROL"], 0x01)
        at = traffic.write_at(at, fr.table_address("conn_key", 0), established & 0xFFFFFFFF)
        traffic.write_at(at, fr.REGISTERS["CONTROL"], 0)
        traffic.send(1, reset_row_syn(1, 100000 + 1000 * attempt, length=120), at=base + syn_offset,
                     uncertain=True, expect=lambda out_port, frame, kind, options: None)
        traffic.write_at(base + syn_offset + reset_first + RESET_ROW_STEP_NS * attempt, fr.REGISTERS["CONTROL"], 1 << 2)
        syn = reset_row_syn(2, 200000 + 1000 * attempt)
        traffic.send(2, syn, at=base + syn_offset + syn_start,
                     expect=lambda out_port, frame, kind, options: options | EXPECT_OPTIONAL)
        traffic.block.add(3, 1 + 2, syn, EXPECT_OPTIONAL, case.next_tag - 1)
    traffic.write_at(RESET_ROW_PERIOD_NS * RESET_ROW_ATTEMPTS, fr.REGISTERS["CONTROL"], 0)
    traffic.close()

    # Every attempt gave exactly one of the two outcomes, and the sweep saw both
    case.read_counter_skips(2, "TRK_BUSY", 2, STREAM_RESPONSE, nonzero=True)
    case.read_counter_skips(2, "TRK_BUSY", 3, 1 + 2, base=RESET_ROW_ATTEMPTS, negate=True, nonzero=True)
    case.read_counter_skips(2, "RESPONSES", 2, STREAM_RESPONSE, base=RESET_ROW_ATTEMPTS, negate=True)
    for name in ("TRK_OOO", "TRK_COLLIDE", "TRK_NOCONN"):
        case.read_counter(2, name, expected=0)
    return established


RESET_WAIT_ATTEMPTS = 12
RESET_WAIT_FIRST_STEP = 11
RESET_WAIT_PERIOD_NS = 37200
RESET_WAIT_BAD_START = 2060
RESET_WAIT_CLIENT = station_ip(0, 5)


def tcp_reset_wait(case, established):
    """The middle of the row sweep again, with a SYN on port 0 of another client whose bad FCS frees the row that it
    took. The finishing step's free goes ahead of the free of a row that a port reset cut, so where the two meet the
    reset's free waits a cycle while port 2's SYN of the same client may come. That SYN must still either meet the tag
    held (TRK_BUSY, copied to the host) or take row 0 (SYN-ACK), and no other row may stay in use."""
    traffic = Traffic(case)
    traffic.open()
    syn_offset = 21000
    syn_start = 3660
    reset_first = syn_start - 1245 - RESET_ROW_STEP_NS * (RESET_ROW_ATTEMPTS // 2)
    for attempt in range(RESET_WAIT_ATTEMPTS):
        base = RESET_WAIT_PERIOD_NS * attempt
        step = RESET_WAIT_FIRST_STEP + attempt
        at = traffic.write_at(base, fr.REGISTERS["CONTROL"], 0x01)
        at = traffic.write_at(at, fr.table_address("conn_key", 0), established & 0xFFFFFFFF)
        traffic.write_at(at, fr.REGISTERS["CONTROL"], 0)
        traffic.send(1, reset_row_syn(1, 100000 + 1000 * step, length=120), at=base + syn_offset,
                     uncertain=True, expect=lambda out_port, frame, kind, options: None)

        # Port 0's SYN takes row 1, and its free comes a cycle before port 2's class event. In the middle attempts that
        # is the cycle after the reset reaches the tracker, as a run with the tracker's signals printed showed.
        bad = fr.tcp_frame(LOCAL_MAC, station_mac(0, 5), RESET_WAIT_CLIENT, LOCAL_IP, RESET_ROW_PORT,
                           TCP_SERVED_PORT, 500000 + 1000 * step, 0, fr.TCP_SYN)
        traffic.send(0, bad + bytes(fr.MIN_FRAME - len(bad)), at=base + syn_offset + RESET_WAIT_BAD_START,
                     options=SEND_BAD_FCS)
        traffic.write_at(base + syn_offset + reset_first + RESET_ROW_STEP_NS * step, fr.REGISTERS["CONTROL"], 1 << 2)
        syn = reset_row_syn(2, 200000 + 1000 * step)
        traffic.send(2, syn, at=base + syn_offset + syn_start,
                     expect=lambda out_port, frame, kind, options: options | EXPECT_OPTIONAL)
        traffic.block.add(3, 1 + 2, syn, EXPECT_OPTIONAL, case.next_tag - 1)

        # Once port 2's SYN is decided, only row 0 may be in use
        traffic.control_at(base + 30500, lambda: case.read(fr.REGISTERS["CONN_VALID0"], expected=0, mask=0xFFFFFFFE))
    traffic.write_at(RESET_WAIT_PERIOD_NS * RESET_WAIT_ATTEMPTS, fr.REGISTERS["CONTROL"], 0)
    traffic.close()

    # Counts of both sweeps together
    attempts = RESET_ROW_ATTEMPTS + RESET_WAIT_ATTEMPTS
    case.read_counter_skips(2, "TRK_BUSY", 2, STREAM_RESPONSE)
    case.read_counter_skips(2, "TRK_BUSY", 3, 1 + 2, base=attempts, negate=True)
    case.read_counter_skips(2, "RESPONSES", 2, STREAM_RESPONSE, base=attempts, negate=True)
    for name in ("TRK_OOO", "TRK_COLLIDE", "TRK_NOCONN"):
        case.read_counter(2, name, expected=0)
    for name in ("RX_BAD", "TRK_BUSY", "TRK_NOCONN"):
        case.read_counter(0, name)


def tcp_reset_take(case):
    """Port 1's soft reset swept across the word at which a SYN without entry takes a free row. However the reset
    meets that word, the cut SYN leaves no row in use."""
    # The SYN takes its row at word 13, 2.37 us before the reset of the middle attempt of the row sweep reaches
    # the tracker, so these resets are swept in 2 ns steps around that word. CONN_VALID0 is read after each reset.
    # The SYN starts 8 us after the release is written, once the receiver has left its reset and seen the line idle.
    traffic = Traffic(case)
    traffic.open()
    syn_offset = 8000
    reset_first = 3660 - 1245 - 2367 - RESET_ROW_STEP_NS * (RESET_ROW_ATTEMPTS // 2)
    for attempt in range(RESET_ROW_ATTEMPTS):
        base = RESET_TAKE_PERIOD_NS * attempt
        traffic.write_at(base, fr.REGISTERS["CONTROL"], 0)
        traffic.send(1, reset_row_syn(1, 300000 + 1000 * attempt, length=120), at=base + syn_offset,
                     uncertain=True, expect=lambda out_port, frame, kind, options: None)
        reset_at = base + syn_offset + reset_first + RESET_ROW_STEP_NS * attempt
        read_at = traffic.write_at(reset_at, fr.REGISTERS["CONTROL"], 1 << 2)
        traffic.control_at(read_at, lambda: case.read(fr.REGISTERS["CONN_VALID0"], expected=0))
    traffic.write_at(RESET_TAKE_PERIOD_NS * RESET_ROW_ATTEMPTS, fr.REGISTERS["CONTROL"], 0)
    traffic.close()
    case.read_counter(1, "TRK_COLLIDE", expected=0)


def reset_slot_segment(seq, ack, flags, payload=b""):
    """Segment of the client of the reset-slot sweep, which connects on port 1."""
    return fr.tcp_frame(LOCAL_MAC, station_mac(1, 6), RESET_SLOT_CLIENT, LOCAL_IP, RESET_ROW_PORT, TCP_SERVED_PORT,
                        seq, ack, flags, payload)


def tcp_reset_slot(case):
    """Port 1's soft reset swept across the first payload word of a data segment that starts a message, the word at
    which it takes the lowest free reassembly slot. Every cut segment leaves the connection as it was, so after the
    sweep the next message must take slot 0."""
    # Connection in row 0, established
    send_seq = case.model.registers["ISN_BASE"] + 1
    client_isn = 400000
    traffic = Traffic(case)
    traffic.open()
    traffic.send(1, reset_slot_segment(client_isn, 0, fr.TCP_SYN), at=0)
    traffic.send(1, reset_slot_segment(client_isn + 1, send_seq, fr.TCP_ACK), at=6800)

    # The first payload word lies where the SYN's did in the row-take sweep, so the resets are timed as there
    reset_first = 3660 - 1245 - 2367 - RESET_ROW_STEP_NS * (RESET_ROW_ATTEMPTS // 2)
    for attempt in range(RESET_ROW_ATTEMPTS):
        start = RESET_SLOT_PERIOD_NS * (attempt + 1)
        cut = fr.someip(TCP_METHOD, 0x00030000 | attempt, payload=toggling(50, attempt))
        traffic.send(1, reset_slot_segment(client_isn + 1, send_seq, fr.TCP_ACK | fr.TCP_PSH, cut), at=start,
                     uncertain=True, expect=lambda out_port, frame, kind, options: None)
        traffic.write_at(start + reset_first + RESET_ROW_STEP_NS * attempt, fr.REGISTERS["CONTROL"], 1 << 2)
        traffic.write_at(start + 6800, fr.REGISTERS["CONTROL"], 0)

    # The first 8 bytes of the next message, with a message ID that no cut segment carries
    message_id = TCP_METHOD + 0x100
    message = fr.someip(message_id, 0x00040000, payload=toggling(24))
    traffic.send(1, reset_slot_segment(client_isn + 1, send_seq, fr.TCP_ACK | fr.TCP_PSH, message[:8]),
                 at=RESET_SLOT_PERIOD_NS * (RESET_ROW_ATTEMPTS + 1))
    traffic.close()

    state = case.model.connection(RESET_SLOT_CLIENT, RESET_ROW_PORT)
    if state["index"] != 0 or state["slot"] != 0 or state["phase"] != fr.PHASE_HEADER:
        raise ValueError("the message after the reset-slot sweep did not start in slot 0")
    case.read(fr.table_address("reasm", 0) + 1, expected=message_id)
    for name in ("RESPONSES", "TRK_NOCONN", "TRK_NOSLOT"):
        case.read_counter(1, name)


RELEASE_AGE_TICK_CYCLES = 600
RELEASE_AGE_CLIENT = station_ip(1, 7)


def tcp_release_age(case):
    """Age steps after a release of the core soft reset, which is no tick. Times are from the start of the release
    write, which is taken at R, 5.6 to 6.0 us later. Ticks come every 5 us from R + 5 us, and with CONN_IDLE 2 step k
    comes at R + 10k us. A SYN decided between the first and the second step is freed at the fifth step, so its row
    is still in use 2.5 us before it. Were the release a tick, every step would come 5 us earlier and the row would
    be free."""
    case.write_reg("CONN_IDLE", 2)
    case.write_reg("TICK_DIVIDER", RELEASE_AGE_TICK_CYCLES)
    case.write_reg("CONTROL", 0x01)
    traffic = Traffic(case)
    traffic.open()
    traffic.write_at(0, fr.REGISTERS["CONTROL"], 0)
    traffic.control_at(16500, lambda: None, lambda: case.model.tick(2), effect_delay=0)

    # Class event at about 17.9 us and decision at 19.6 us, between the steps at R + 10 and R + 20 us
    syn = fr.tcp_frame(LOCAL_MAC, station_mac(1, 7), RELEASE_AGE_CLIENT, LOCAL_IP, RESET_ROW_PORT, TCP_SERVED_PORT,
                       600000, 0, fr.TCP_SYN)
    traffic.send(1, syn, at=13300)
    traffic.control_at(52000, lambda: None, lambda: case.model.tick(7), effect_delay=0)

    # CONN_VALID0 taken at about 53.3 us, between the fourth step at R + 40 us and the fifth at R + 50 us
    captured = {}

    def capture():
        captured["value"] = case.model.read(fr.REGISTERS["CONN_VALID0"])

    traffic.control_at(50700, lambda: case.read_reg("CONN_VALID0", captured["value"]), capture, effect_delay=2600)
    traffic.close()
    if case.model.connection(RELEASE_AGE_CLIENT, RESET_ROW_PORT)["index"] != 0:
        raise ValueError("the SYN after the release did not keep row 0")


LOOKAHEAD_ATTEMPTS = 16
LOOKAHEAD_PERIOD_NS = 47000
LOOKAHEAD_STEP_NS = 5
LOOKAHEAD_SEGMENT_NS = 26339
LOOKAHEAD_FIRST_NS = 30
LOOKAHEAD_CLIENT = station_ip(2, 9)
LOOKAHEAD_FILLER = station_ip(0, 9)
LOOKAHEAD_PORT = 50200


def lookahead_segment(port, client, seq, ack, flags, payload=b""):
    """Segment of the look-ahead sweep from a station behind port, for client's address, padded to 60 bytes."""
    frame = fr.tcp_frame(LOCAL_MAC, station_mac(port, 9), client, LOCAL_IP, LOOKAHEAD_PORT, TCP_SERVED_PORT, seq, ack,
                         flags, payload)
    return frame + bytes(max(0, fr.MIN_FRAME - len(frame)))


def tcp_lookahead_sweep(case):
    """An age step that falls due in the cycle of a segment's class event. After each release of the core soft reset,
    taken at R, a step falls due at every tick, R + 5k us. A client's SYN on port 2 is decided between the first and
    the second step, and another client's SYN on port 0 then takes row 1, so that port 0's hold entries no longer name
    the client's row 0. The client's segment P on port 0 has its class event at the fifth step, which frees row 0
    unless it waits for P and passes over its rows. Where the step comes first P finds no entry, goes to the host and
    counts TRK_NOCONN, and so does the client's next segment Q on port 1. Otherwise both are acknowledged. A step that
    frees the row after P has found it would acknowledge P and leave Q without entry, so Q's TRK_NOCONN must count
    exactly the attempts in which P got no acknowledgement. The release write moves 5 ns later from attempt to
    attempt, which moves the step's due cycle from about 5 cycles before P's class event to about 4 after it, as a
    run with the tracker's signals printed showed. Steps that fall due after the class event wait for P, so at least
    one P must be acknowledged."""
    case.write_reg("TICK_DIVIDER", IDLE_TICK_CYCLES)
    case.write_reg("CONN_IDLE", 1)
    bases = [case.model.counter(port, "TRK_NOCONN") for port in range(2)]
    syn = lookahead_segment(2, LOOKAHEAD_CLIENT, 90000, 0, fr.TCP_SYN)
    filler = lookahead_segment(0, LOOKAHEAD_FILLER, 95000, 0, fr.TCP_SYN)

    # Outputs of P and Q with the step after P's class event and with the step first, from the state after the
    # release and the two SYNs, with the age steps before P
    shadow = copy.deepcopy(case.model)
    shadow.write(fr.REGISTERS["CONTROL"], 0x01)
    shadow.write(fr.REGISTERS["CONTROL"], 0)
    shadow.tick()
    shadow.receive(2, syn)
    send_seq = shadow.connection(LOOKAHEAD_CLIENT, LOOKAHEAD_PORT)["send_seq"]
    shadow.tick()
    shadow.receive(0, filler)
    shadow.tick(2)
    message = request_message(250, length=40)
    first = lookahead_segment(0, LOOKAHEAD_CLIENT, 90001, send_seq, fr.TCP_ACK | fr.TCP_PSH, message[:8])
    second = lookahead_segment(1, LOOKAHEAD_CLIENT, 90009, send_seq, fr.TCP_ACK | fr.TCP_PSH, message[8:12])
    outcomes = []
    for step_first in (False, True):
        model = copy.deepcopy(shadow)
        if step_first:
            model.tick()
        outcomes.append([model.receive(0, first), model.receive(1, second)])
    kept, freed = outcomes
    if ([[(out_port, kind) for out_port, _, kind in outputs] for outputs in kept] != [[(0, "response")], [(1, "response")]]
            or [[out_port for out_port, _, _ in outputs] for outputs in freed] != [[3], [3]]):
        raise ValueError("the look-ahead sweep's segments do not have the two outcomes")

    traffic = Traffic(case)
    traffic.open()
    for attempt in range(LOOKAHEAD_ATTEMPTS):
        base = LOOKAHEAD_PERIOD_NS * attempt
        at = traffic.write_at(base, fr.REGISTERS["CONTROL"], 0x01)
        traffic.write_at(at + LOOKAHEAD_FIRST_NS + LOOKAHEAD_STEP_NS * attempt, fr.REGISTERS["CONTROL"], 0)
        traffic.send(2, syn, at=at + 8000, expect=ignore_ident)
        traffic.send(0, filler, at=at + 12000, expect=ignore_ident)
        # The acknowledgements come from the run's model, in which no step frees the row, and the host copies are
        # added here. Only these copies use their streams in this phase, so they keep their order.
        for port, frame, delay, copies in ((0, first, 0, freed[0]), (1, second, 3000, freed[1])):
            traffic.send(port, frame, at=at + LOOKAHEAD_SEGMENT_NS + delay,
                         expect=lambda out_port, out_frame, kind, options: options | EXPECT_OPTIONAL)
            for out_port, out_frame, _ in copies:
                traffic.block.add(out_port, 1 + port, out_frame, EXPECT_OPTIONAL, case.next_tag - 1)
    traffic.close()
    case.write_reg("CONTROL", 0x01)
    case.write_reg("CONN_IDLE", 0)
    release(case)

    # Each of P and Q got exactly one of its outcomes, some P was acknowledged, and Q went without entry exactly where
    # P did
    base_p, base_q = bases
    case.read_counter_skips(0, "TRK_NOCONN", 0, STREAM_RESPONSE, base=base_p)
    case.read_counter_skips(0, "TRK_NOCONN", 3, 1, base=base_p + LOOKAHEAD_ATTEMPTS, negate=True, nonzero=True)
    case.read_counter_skips(1, "TRK_NOCONN", 3, 2, base=base_q + LOOKAHEAD_ATTEMPTS, negate=True)
    case.read_counter_skips(1, "TRK_NOCONN", 1, STREAM_RESPONSE, base=base_q)
    case.read_counter_skips(1, "TRK_NOCONN", 0, STREAM_RESPONSE, base=base_q)


def case_tcp_reset_race():
    """Port soft resets that meet a served segment as it takes or frees a connection row or a reassembly slot."""
    case = Case("tcp_reset_race", watchdog_us=6000)
    load_addresses(case)
    load_templates(case, (TEMPLATE_SYNACK, TEMPLATE_ACK, TEMPLATE_FINACK))
    load_tcp_registers(case)
    case.write_reg("CONN_IDLE", 0)
    release(case)
    established = tcp_reset_row(case)
    tcp_reset_wait(case, established)

    # Port 2's SYNs may have left a connection, so the core reset frees every row before the next sweeps
    case.write_reg("CONTROL", 0x01)
    release(case)
    tcp_reset_take(case)
    tcp_reset_slot(case)
    tcp_release_age(case)
    tcp_lookahead_sweep(case)
    return case


def case_sd():
    """Subscriptions of two ports on one eventgroup: one refreshes, one expires and its copies stop; a third port
    subscribes for ever and then stops; SD messages that the chip leaves to the host."""
    case = Case("sd", watchdog_us=4000)

    # No release of the core soft reset is a tick. At the reset TICK_DIVIDER the first tick comes a second after a
    # release, so row 61 keeps its TTL through three releases.
    tick_row = 61
    case.load(fr.table_writes("subscr", tick_row, fr.subscr_row(EVENT_SERVICE, EVENTGROUP, 1, 1000)))
    for _ in range(3):
        release(case)
        release(case, 0x1F)
    case.read(fr.table_address("subscr", tick_row))

    load_addresses(case)
    load_templates(case, (TEMPLATE_SD_ACK,))
    table = fr.FilterTable()
    table.add(fr.KIND_EVENTGROUP, fr.eventgroup_key(EVENT_SERVICE, EVENTGROUP), fr.ACTION_RESPOND, TEMPLATE_SD_ACK,
              SD_SLOT)
    table.add(fr.KIND_METHOD, EVENT_ID, fr.ACTION_FANOUT, 0, SD_SLOT)
    table.add(fr.KIND_METHOD, OTHER_EVENT_ID, fr.ACTION_FANOUT, 0, SD_SLOT)
    case.load(table.writes())
    clear_subscriptions(case, SD_SLOT)
    tick_cycles = 1500
    case.write_reg("TICK_DIVIDER", tick_cycles)
    release(case)
    tick_ns = tick_cycles * 8.333
    margin_ns = 4000

    def expire(port):
        def effect():
            row = fr.subscr_row_number(SD_SLOT, port)
            case.model.subscr[row] &= ~0x3FFF
        return effect

    traffic = Traffic(case)
    traffic.open()
    ttl = 3
    session = 100
    subscribed = {}
    # Port 2's subscription carries a VLAN tag
    for port, wire_ttl in ((0, ttl), (1, ttl), (2, 0xFFFFFF)):
        session += 1
        frame = sd_subscribe_frame(port, wire_ttl, session, vid=0x0C8 if port == 2 else None)
        subscribed[port] = traffic.send(port, frame, at=0)[1]

    # Port 0 refreshes every 20 us, port 1 never does. With the events, port 0's transmitter stays under its line
    # rate, so a fan-out copy never waits long enough to be dropped.
    last_refresh = subscribed[0]
    for at in range(20000, 51000, 20000):
        session += 1
        last_refresh = traffic.send(0, sd_subscribe_frame(0, ttl, session), at=at)[1]

    # Expiry windows: the first tick comes up to one period after the write
    windows = {1: (subscribed[1] + (ttl - 1) * tick_ns - margin_ns, subscribed[1] + ttl * tick_ns + margin_ns),
               0: (last_refresh + (ttl - 1) * tick_ns - margin_ns, last_refresh + ttl * tick_ns + margin_ns)}
    for port, (start, end) in windows.items():
        traffic.control_at(int(end), lambda: None, expire(port), effect_delay=0)

    # StopSubscribe from port 2 at 60 us
    session += 1
    traffic.send(2, sd_subscribe_frame(2, 0, session), at=60000)

    # Events every 16 us, and after every subscription has gone
    def window_expect(end_time):
        def expect(out_port, frame, kind, options):
            window = windows.get(out_port)
            if window and window[0] <= end_time <= window[1]:
                return options | EXPECT_OPTIONAL
            return options
        return expect

    # No event ends inside port 0's window, where TX_NO_SUBSCRIBER would depend on the tick phase
    event_times = [at for at in range(10000, 123000, 16000)
                   if not windows[0][0] <= at + wire_ns(60) + 40 <= windows[0][1]]
    # An event of another service whose FANOUT entry names the same sd slot finds no row of its service
    events = sorted([(at, EVENT_ID) for at in event_times] + [(18000, OTHER_EVENT_ID)])
    for at, event_id in events:
        session += 1
        end = at + wire_ns(60) + 40
        traffic.send(3, notification(session, event_id=event_id), at=at, expect=window_expect(end))

    # Several entries, and an offer bundled with a subscription, go to the host
    offer = fr.sd_entry_eventgroup(0x01, EVENT_SERVICE, 1, 1, 5, 0)
    subscribe = fr.sd_entry_eventgroup(fr.SD_SUBSCRIBE, EVENT_SERVICE, 1, 1, 5, EVENTGROUP)
    option = fr.sd_option_ipv4(station_ip(1, 1), EVENT_PORT)
    for entries in (offer + subscribe, subscribe * 3):
        session += 1
        message = fr.sd_message(entries, option, session=session)
        frame = fr.udp_frame(LOCAL_MAC, station_mac(1, 1), station_ip(1, 1), LOCAL_IP, SD_PORT, SD_PORT, message)
        traffic.send(1, frame, at=(60000 if len(entries) == 32 else 75000))
    traffic.close()

    for port in range(3):
        address = fr.table_address("subscr", fr.subscr_row_number(SD_SLOT, port))
        case.read(address)
        case.read(address + 1, mask=0xFFFF)
    case.read_counter(3, "TX_NO_SUBSCRIBER")
    case.read_counter(3, "FWD_DROP")
    for port in range(3):
        case.read_counter(port, "SUBSCRIBES")

    # A port soft reset, then the core soft reset, lands after the TTL bytes of a subscription on port 1 and
    # before its end. The next subscription from that port must be taken with its own TTL, in its row and in
    # its acknowledgement.
    for control in (1 << 2, 0x01):
        traffic = Traffic(case)
        traffic.open()
        session += 1
        traffic.send(1, sd_subscribe_frame(1, 0xAB0001, session), at=0, uncertain=True)
        release_at = traffic.write_at(1600, fr.REGISTERS["CONTROL"], control)
        done = traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
        session += 1
        traffic.send(1, sd_subscribe_frame(1, 0xFFFFFF, session), at=done + 2000,
                     expect=lambda out, frame, kind, options: options | EXPECT_IGNORE_IDENT)
        traffic.close()
        address = fr.table_address("subscr", fr.subscr_row_number(SD_SLOT, 1))
        case.read(address)

    # Subscriptions that end before the last byte of their option (byte 97, 101 behind a tag) are not in the
    # subscribe layout. Each goes to the host, gets no acknowledgement and leaves its row and SUBSCRIBES alone.
    cut_frames = ((0, 89, None), (1, 90, None), (2, 93, None), (0, 96, None), (1, 97, None), (2, 101, 0x0C8))
    for group in (cut_frames[:3], cut_frames[3:]):
        traffic = Traffic(case)
        traffic.open()
        for number, (port, length, vid) in enumerate(group):
            session += 1
            frame = sd_subscribe_frame(port, 1000, session, vid=vid, length=length)
            if len(frame) != length:
                raise ValueError("cut subscription of the wrong length")
            traffic.send(port, frame, at=12000 * number)
        traffic.close()
        for port, _, _ in group:
            case.read(fr.table_address("subscr", fr.subscr_row_number(SD_SLOT, port)))

    # Subscriptions whose entry names another option run (byte 67 or 69) or whose option has another length (bytes
    # 86 to 87) are not in the subscribe layout either
    odd_frames = ((0, 67, 0x01), (1, 69, 0x20), (2, 87, 10))
    traffic = Traffic(case)
    traffic.open()
    for number, (port, offset, value) in enumerate(odd_frames):
        session += 1
        frame = bytearray(sd_subscribe_frame(port, 1000, session))
        frame[offset] = value
        traffic.send(port, bytes(frame), at=12000 * number)
    traffic.close()
    for port, _, _ in odd_frames:
        case.read(fr.table_address("subscr", fr.subscr_row_number(SD_SLOT, port)))
    for port in range(3):
        case.read_counter(port, "SUBSCRIBES")

    # A tagged host frame of 60 bytes to LOCAL_IP and SOMEIP_PORT ends before its SOME/IP message type, so it is no
    # request. With no VLAN enabled it counts RX_UNMAPPED_VLAN.
    session += 1
    message = fr.someip(EVENT_ID, session, fr.SOMEIP_REQUEST)[:14]
    frame = fr.udp_frame(LOCAL_MAC, station_mac(3, 1), HOST_IP, LOCAL_IP, CLIENT_PORT, SOMEIP_PORT, message,
                         vid=UNMAPPED_VID)
    if len(frame) != fr.MIN_FRAME:
        raise ValueError("host frame of the wrong length")
    traffic = Traffic(case)
    traffic.open()
    traffic.send(3, frame, at=0)
    traffic.close()
    case.read_counter(3, "RX_FILTERED")
    case.read_counter(3, "RX_UNMAPPED_VLAN")
    return case


def ipv4_options_request(port, session):
    """A SOME/IP request to a served method with 40 bytes of IPv4 options; its verdict needs words past the head
    buffer, so it goes to the host."""
    message = fr.someip(METHOD_HASHED, (1 << 16) | session, payload=toggling(2, session))
    segment = fr.udp(station_ip(port, 1), LOCAL_IP, CLIENT_PORT, SOMEIP_PORT, message)
    options = bytes([0x01] * 39 + [0x00])
    datagram = fr.ipv4(station_ip(port, 1), LOCAL_IP, fr.PROTOCOL_UDP, segment, options=options)
    return fr.ethernet(LOCAL_MAC, station_mac(port, 1), fr.ETHERTYPE_IPV4, datagram)


def double_tagged_frame(sequence):
    inner = vlan_frame(VLAN_IDS[0], sequence)
    return inner[:12] + fr.be16(fr.ETHERTYPE_VLAN) + fr.be16(VLAN_IDS[1]) + inner[12:]


def case_forward():
    """Host frames by VLAN, unmapped and double-tagged VLANs, host-bound frames from each PHY port, maximum-size
    frames and a request with IPv4 options."""
    case = Case("forward", watchdog_us=3000)
    load_addresses(case)
    load_vlans(case)
    load_service_filter(case, first_overflow=7)
    release(case)

    # The PHY ports' host-bound frames take turns, so that the host transmitter is never asked for more than its
    # line rate and no frame waits until its head buffer fills
    traffic = Traffic(case)
    traffic.open()
    host_cursor = 0

    def to_host(port, frame):
        nonlocal host_cursor
        start, _ = traffic.send(port, frame, at=max(traffic.cursor[port], host_cursor))
        host_cursor = start + slot_ns(len(frame)) + 1000

    sequence = 0
    for round_index in range(2):
        for port in range(3):
            sequence += 1
            traffic.send(3, vlan_frame(VLAN_IDS[port], sequence, length=60 + 40 * port))
            to_host(port, host_bound_frame(port, sequence, length=64 + 36 * port))
        sequence += 1
        traffic.send(3, vlan_frame(UNMAPPED_VID, sequence))
        traffic.send(3, double_tagged_frame(sequence))
    for port in range(3):
        sequence += 1
        to_host(port, ipv4_options_request(port, sequence))

    # Maximum sizes: 1514 bytes untagged and 1518 tagged, without FCS
    to_host(0, host_bound_frame(0, 90, length=1514))
    traffic.send(3, vlan_frame(VLAN_IDS[1], 91, length=1518))
    to_host(2, host_bound_frame(2, 92))
    traffic.close()

    # A host frame and a fan-out event for port 0 whose forwarding is decided just after port 0 has started the
    # longest response, from a template longer than a response may be. They start 1 us before the request ends,
    # so their head buffer fills as early as it can, and each is longer than a PHY port's head buffer.
    load_templates(case, (TEMPLATE_LONGEST,))
    table = fr.FilterTable()
    table.add(fr.KIND_METHOD, METHOD_LONGEST, fr.ACTION_RESPOND, TEMPLATE_LONGEST)
    case.load(table.writes())
    preload_subscriptions(case, ports=(0,))
    for kind in ("vlan", "event"):
        traffic = Traffic(case)
        traffic.open()
        sequence += 1
        _, request_end = traffic.send(0, someip_request(0, METHOD_LONGEST, sequence), at=0)
        sequence += 1
        if kind == "vlan":
            frame = vlan_frame(VLAN_IDS[0], sequence, length=400)
        else:
            frame = notification(sequence, payload_length=160)
        traffic.send(3, frame, at=request_end - 1000)
        traffic.close()

    # A template whose map gives 8 bytes is sent as 60, and the port's next response follows it
    kind, sample = template_sample(TEMPLATE_SOMEIP)
    rows = fr.template_rows(kind, sample)
    rows[0] = (rows[0] & ~(0x1FF << 51)) | (8 << 51)
    for row, value in enumerate(rows):
        case.load(fr.table_writes("template", fr.template_row_number(TEMPLATE_SHORT_MAP, row), value))
    table = fr.FilterTable()
    table.add(fr.KIND_METHOD, METHOD_SHORT_MAP, fr.ACTION_RESPOND, TEMPLATE_SHORT_MAP)
    case.load(table.writes())
    traffic = Traffic(case)
    traffic.open()
    sequence += 1
    traffic.send(1, someip_request(1, METHOD_SHORT_MAP, sequence), at=0)
    sequence += 1
    traffic.send(1, someip_request(1, METHOD_LONGEST, sequence), at=20000)
    traffic.close()

    # Transmit underrun: core_clk stops 3 us into the longest response on every port, so each TX FIFO runs
    # empty in mid-frame. That frame ends with an inverted FCS, the rest of it must never go out as a frame of
    # its own, and the next response leaves whole.
    traffic = Traffic(case)
    traffic.open()
    for port in range(4):
        sequence += 1
        _, request_end = traffic.send(port, someip_request(port, METHOD_LONGEST, sequence), at=0,
                                      expect=lambda out, frame, kind, options: options | EXPECT_CORRUPTIBLE)
    traffic.control_at(request_end + 3000, lambda: case.control.append((OP_HOLD_CORE_CLK << 24) | 4000),
                       effect_delay=0)
    for port in range(4):
        sequence += 1
        traffic.send(port, someip_request(port, METHOD_LONGEST, sequence), at=request_end + 12000)
    traffic.close()
    case.read_counter(3, "RX_UNMAPPED_VLAN")
    case.check_counters(("FWD_DROP", "TX_FRAMES"))
    return case


def short_bad_copy(case, attempts=((2, 4), (2, 6), (2, 8), (3, 16), (4, 20))):
    """A bad frame of port 1 that ends after 24 bytes, already cut through to the host behind a long frame of port
    0, while a long frame of port 2 waits for the host transmitter. The frame of port 2 may be dropped before it
    starts, but once started it must leave whole. The run must begin with this block, because FWD_DROP of port 2 is
    checked against every frame of port 2 that the host did not get."""
    sequence = 0x600

    # Port 0's 400-byte frame has its last FCS dibit on the line at E, when the given numbers of words of port 1's and
    # port 2's frames are in the chip. Port 1's frame is not IPv4, so it goes to the host from its fourth word on,
    # and the host transmitter takes it at the end of port 0's frame, before its carrier drops. With 4 words of
    # port 2's frame at E, port 2's frame always starts behind the cut copy.
    for port1_words, port2_words in attempts:
        traffic = Traffic(case)
        traffic.open()
        sequence += 1
        _, end = traffic.send(0, host_bound_frame(0, sequence, length=400), at=2000)
        last_dibit = end - 20

        # A word is in the chip once its four bytes and the four held back behind them are in
        sequence += 1
        short = bytearray(host_bound_frame(1, sequence, length=300))
        short[12:14] = (0x88B5).to_bytes(2, "big")
        traffic.send(1, short, at=last_dibit - (8 + 4 * port1_words + 4) * 4 * REF_NS, options=SEND_ABORT, mark=28,
                     good=False, expect=lambda out, frame, kind, options: (options & ~EXPECT_OPTIONAL) | EXPECT_CUT)
        sequence += 1
        waiting = EXPECT_OPTIONAL if port2_words > 4 else 0
        traffic.send(2, host_bound_frame(2, sequence, length=464),
                     at=last_dibit - (8 + 4 * port2_words + 4) * 4 * REF_NS,
                     expect=lambda out, frame, kind, options, waiting=waiting: options | waiting)
        traffic.close()

    for name in ("RX_FRAMES", "RX_BAD"):
        case.read_counter(2, name)
    case.read_counter_skips(2, "FWD_DROP", 3, 1 + 2, base=case.model.counter(2, "FWD_DROP"))


def case_errors():
    """Bad FCS, rx_er, runts, an aborted frame and an oversize frame on every port, each followed by a good frame."""
    case = Case("errors", watchdog_us=3000)
    load_addresses(case)
    load_vlans(case)
    load_templates(case, (TEMPLATE_SOMEIP,))
    load_service_filter(case, first_overflow=5)
    release(case)
    short_bad_copy(case)

    traffic = Traffic(case)
    traffic.open()
    sequence = 0
    # Each PHY port sends a frame every second slot, a third of a slot after the one before, so that good and bad
    # frames for the host stay under the host transmitter's line rate. The host sends at line rate and then the
    # oversize frame.
    for port in range(4):
        traffic.cursor[port] = port * slot_ns(60) // 3
        gap_ns = GAP_NS if port == 3 else GAP_NS + slot_ns(60)

        def frame(kind, length=60):
            if port == 3:
                return vlan_frame(VLAN_IDS[kind % 3], sequence, length=length)
            if kind % 2:
                return someip_request(port, METHOD_HASHED, sequence)
            return host_bound_frame(port, sequence, length=length)

        for kind, options, mark, length in ((0, SEND_BAD_FCS, 0, 60), (1, SEND_BAD_FCS, 0, 60),
                                            (2, SEND_RX_ER, 30, 60), (3, SEND_RX_ER, 50, 60),
                                            (4, 0, 0, 40), (5, SEND_ABORT, 36, 60), (6, SEND_NO_FCS, 0, 56)):
            sequence += 1
            bad = frame(kind, length)
            if length < 60:
                bad = bad[:length]
            traffic.send(port, bad, options=options, mark=mark, good=False, gap_ns=gap_ns)
            sequence += 1
            traffic.send(port, frame(kind + 1), gap_ns=gap_ns)
    sequence += 1
    traffic.send(3, vlan_frame(VLAN_IDS[1], sequence, length=1519), good=False)
    sequence += 1
    traffic.send(3, vlan_frame(VLAN_IDS[1], sequence))
    traffic.close()

    # RX FIFO overflow: core_clk stops for 6 us, 19 word times, from 0.9 us before the end of a request on every
    # port, which is followed at once by a 200-byte frame. The request's last words wait in the FIFO while the
    # long frame overflows it, so the request must still be answered whole and the long frame is bad. The three
    # holds meet the FIFO pointers at different places.
    for hold in range(3):
        traffic = Traffic(case)
        traffic.open()
        for port in range(4):
            sequence += 1
            request = someip_request(port, METHOD_HOST_REQUEST if port == 3 else METHOD_HASHED, sequence)
            _, request_end = traffic.send(port, request, at=1000 * hold,
                                          expect=lambda out, frame, kind, options: options | EXPECT_IGNORE_IDENT)
            sequence += 1
            frame = vlan_frame(VLAN_IDS[port % 3], sequence, length=200) if port == 3 else host_bound_frame(
                port, sequence, length=200)
            traffic.send(port, frame, good=False)
        traffic.control_at(request_end - 940, lambda: case.control.append((OP_HOLD_CORE_CLK << 24) | 6000),
                           effect_delay=0)
        traffic.close()
    case.check_counters(("RX_FRAMES", "RX_BAD"))
    return case


DOIP_TYPE = 0x8001
METHOD_DROP = fr.someip_key(SERVICE, 0x0010)
METHOD_HOST = fr.someip_key(SERVICE, 0x0011)
METHOD_RESPOND_HOST = fr.someip_key(SERVICE, 0x0012)
METHOD_TAGGED = fr.someip_key(SERVICE, 0x0013)


def case_filter():
    """Hashed and overflow keys, a colliding key that misses, every action, kinds, DoIP and a tagged response."""
    case = Case("filter", watchdog_us=3000)
    load_addresses(case)
    load_templates(case, (TEMPLATE_SOMEIP, TEMPLATE_DOIP, TEMPLATE_SOMEIP_TAGGED))

    # Three keys on one hash row: one in the SRAM, two in overflow entries, and a fourth that is not loaded
    collisions = [METHOD_HASHED]
    while len(collisions) < 4:
        collisions.append(colliding_method(METHOD_HASHED) if len(collisions) == 1 else
                          next(fr.someip_key(SERVICE, method) for method in range(0x0100, 0x10000)
                               if fr.someip_key(SERVICE, method) not in collisions
                               and fr.filter_hash(fr.KIND_METHOD, fr.someip_key(SERVICE, method))
                               == fr.filter_hash(fr.KIND_METHOD, METHOD_HASHED)))
    table = fr.FilterTable(first_overflow=10)
    for key in collisions[:3]:
        table.add(fr.KIND_METHOD, key, fr.ACTION_RESPOND, TEMPLATE_SOMEIP)
    table.add(fr.KIND_METHOD, METHOD_DROP, fr.ACTION_DROP)
    table.add(fr.KIND_METHOD, METHOD_HOST, fr.ACTION_HOST)
    table.add(fr.KIND_METHOD, METHOD_RESPOND_HOST, fr.ACTION_RESPOND_HOST, TEMPLATE_SOMEIP)
    table.add(fr.KIND_METHOD, METHOD_TAGGED, fr.ACTION_RESPOND, TEMPLATE_SOMEIP_TAGGED)
    table.add(fr.KIND_DOIP, DOIP_TYPE, fr.ACTION_RESPOND, TEMPLATE_DOIP)
    case.load(table.writes())
    release(case)

    # Every port sends a frame every second slot, and each PHY port starts its list at another place, so that the
    # frames for the host transmitter stay under its line rate
    traffic = Traffic(case)
    traffic.open()
    session = 0
    for port in (0, 1, 2, 3):
        frames = []
        for key in collisions + [METHOD_DROP, METHOD_HOST, METHOD_RESPOND_HOST]:
            session += 1
            frames.append(someip_request(port, key, session))
        session += 1
        frames.append(someip_request(port, collisions[0], session, message_type=fr.SOMEIP_REQUEST_NO_RETURN))
        session += 1
        frames.append(someip_request(port, METHOD_RESPOND_HOST, session, message_type=fr.SOMEIP_REQUEST_NO_RETURN))
        doip = fr.doip(DOIP_TYPE, toggling(6, session))
        session += 1
        frames.append(fr.udp_frame(LOCAL_MAC, station_mac(port, 1), station_ip(port, 1), LOCAL_IP, CLIENT_PORT,
                                   13400, doip))
        rotation = 3 * port % len(frames)
        traffic.cursor[port] = port * slot_ns(60) // 2
        for frame in frames[rotation:] + frames[:rotation]:
            traffic.send(port, frame, gap_ns=GAP_NS + slot_ns(60))

    # DoIP key under the method kind misses, and a tagged request gets a tagged response
    session += 1
    traffic.send(0, someip_request(0, DOIP_TYPE, session))
    session += 1
    traffic.send(1, someip_request(1, METHOD_TAGGED, session, vid=0x0AB))
    traffic.close()

    # Keys one bit off a key in an overflow entry, every bit once over the two entries, and keys two bits off the
    # key in the SRAM that hash to its row: all must miss. The host's misses are dropped, the PHY ports' go to the
    # host, one every slot in turn.
    near = [collisions[1 + bit % 2] ^ (1 << bit) for bit in range(32)]
    near += [collisions[0] ^ (1 << bit) ^ (1 << (bit + 9)) for bit in range(0, 18, 2)]
    near = [key for key in near if case.model.lookup(fr.KIND_METHOD, key) is None]
    traffic = Traffic(case)
    traffic.open()
    for index, key in enumerate(near):
        session += 1
        port = 3 if index % 2 else (index // 2) % 3
        traffic.send(port, someip_request(port, key, session), at=slot_ns(60) * (index // 2))
    traffic.close()
    case.check_counters(("RX_FILTERED", "RESPONSES"))
    return case


def overload_both_slots(case):
    """Two responses queued on every port behind a 300-byte forwarded frame, so each port holds both descriptors.
    The idents are known here, so both responses are checked whole, their checksums included."""
    traffic = Traffic(case)
    traffic.open()
    session = 200
    for port in range(3):
        start = port * 28000
        traffic.send(3, vlan_frame(VLAN_IDS[port], 300 + port, length=300), at=start)
        for method in (METHOD_HASHED, METHOD_OVERFLOW):
            session += 1
            traffic.send(port, someip_request(port, method, session), at=max(start + 2000, traffic.cursor[port]))

    # The host transmitter is held by a host-bound frame from port 0
    traffic.send(0, host_bound_frame(0, 310, length=300), at=80000)
    for repeat in range(2):
        session += 1
        traffic.send(3, someip_request(3, METHOD_HOST_REQUEST, session), at=max(84000, traffic.cursor[3]))
    traffic.close()


def case_overload():
    """Both descriptors of every port in use, one transmitter held by forwarded frames while its port sends requests
    (RESP_DROP), and three host-bound frames at once for one host transmitter (FWD_DROP)."""
    case = Case("overload", watchdog_us=3000)
    load_addresses(case)
    load_vlans(case)
    load_templates(case, (TEMPLATE_SOMEIP,))
    load_service_filter(case, first_overflow=9)
    release(case)
    overload_both_slots(case)

    responses = case.model.counter(0, "RESPONSES")
    traffic = Traffic(case)
    traffic.open()
    for index in range(2):
        traffic.send(3, vlan_frame(VLAN_IDS[0], index, length=400))
    for session in range(1, 9):
        traffic.send(0, someip_request(0, METHOD_HASHED, session),
                     expect=lambda port, frame, kind, options: options | EXPECT_OPTIONAL | EXPECT_IGNORE_IDENT)
        responses += 1
    traffic.close()
    case.read_counter_skips(0, "RESP_DROP", 0, STREAM_RESPONSE, nonzero=True)
    case.read_counter_skips(0, "RESPONSES", 0, STREAM_RESPONSE, base=responses, negate=True)

    # Long host-bound frames on three ports at once, three times. A response to a host request holds the host
    # transmitter until all three wait, so round robin picks one at the next frame boundary, and the other two
    # are dropped when their head buffers fill. Every port then loses at least one.
    traffic = Traffic(case)
    traffic.open()
    session = 100
    for repeat in range(3):
        start = 6000 + repeat * 30000
        session += 1
        request = someip_request(3, METHOD_HOST_REQUEST, session)
        traffic.send(3, request, at=start + 1000 - wire_ns(len(request)) - 40,
                     expect=lambda port, frame, kind, options: options | EXPECT_IGNORE_IDENT)
        for port in range(3):
            traffic.send(port, host_bound_frame(port, 10 * repeat + port, length=300), at=start,
                         expect=lambda out, frame, kind, options: options | EXPECT_OPTIONAL)
    traffic.close()
    for port in range(3):
        case.read_counter_skips(port, "FWD_DROP", 3, 1 + port, nonzero=True)
    return case


def case_bist():
    """BIST refused while traffic runs, then passing on every SRAM with every port held, and tables reloaded."""
    case = Case("bist", watchdog_us=6000)

    def configure():
        load_addresses(case)
        load_templates(case, (TEMPLATE_SOMEIP,))
        load_service_filter(case, first_overflow=12)
        release(case)

    def requests(count):
        traffic = Traffic(case)
        traffic.open()
        for port in range(4):
            for session in range(count):
                method = METHOD_HOST_REQUEST if port == 3 else METHOD_HASHED
                traffic.send(port, someip_request(port, method, 100 * port + session))
        return traffic

    # Forwarded traffic needs no table, so the first phase loads none
    release(case)
    traffic = Traffic(case)
    traffic.open()
    for port in range(3):
        for sequence in range(3):
            traffic.send(port, host_bound_frame(port, 10 * port + sequence))
    traffic.control_at(8000, lambda: case.write_reg("BIST_CONTROL", 1))
    traffic.close()
    case.read_reg("BIST_STATUS", 1 << 2, mask=0xF)

    case.write_reg("CONTROL", 0x1F)
    case.write_reg("BIST_CONTROL", 1)
    case.poll(fr.REGISTERS["BIST_STATUS"], 0x3, 0x2, 400)
    case.read_reg("BIST_STATUS", (0x3FF << 4) | 0x2, mask=0x3FFF)
    every_row_ticks(case)

    configure()
    requests(2).close()
    case.check_counters(("RESPONSES",))
    return case


# Row 77 is read 3.05 to 3.85 us after the release plus the wait, and both waits are whole numbers of 5 us ticks. The
# read then comes after the scan at the tick before has passed the row (1.3 us) and before the next tick.
TICK_READ_ROW = 77
TICK_READ_OFFSET_NS = 3450
TICK_FIRST_READ_NS = 120000
TICK_INTERVAL_NS = 400000
TICK_FAN_SLOT = 6


def every_row_ticks(case):
    """Every subscription row counts down at the smallest TICK_DIVIDER, so every scan reads and writes all 256
    rows. Row 77 is read twice, 400 us apart, and must have lost one for each tick in between. Meanwhile the scan
    meets the most that can take the port before it: subscriptions back to back on every PHY port, host
    notifications back to back, each with a fan-out lookup, and SPI reads of other rows. Before that, SPI writes
    meet the scan on the rows they write. BIST left every row at 0, so the even half of each row carries the whole
    row, and the fan-out slot has no live subscriber."""
    for row in range(256):
        case.write(fr.table_address("subscr", row), fr.subscr_row(0, row, row & 3, 0x2000) & 0xFFFFFFFF)
    load_addresses(case)
    load_templates(case, (TEMPLATE_SD_ACK,))
    table = fr.FilterTable()
    table.add(fr.KIND_EVENTGROUP, fr.eventgroup_key(EVENT_SERVICE, EVENTGROUP), fr.ACTION_RESPOND, TEMPLATE_SD_ACK,
              SD_SLOT)
    table.add(fr.KIND_METHOD, EVENT_ID, fr.ACTION_FANOUT, 0, TICK_FAN_SLOT)
    case.load(table.writes())
    case.write_reg("TICK_DIVIDER", 300)
    case.read_reg("TICK_DIVIDER")
    tick_ns = case.model.registers["TICK_DIVIDER"] * CORE_NS
    first_ticks = int((TICK_FIRST_READ_NS + TICK_READ_OFFSET_NS) // tick_ns)
    later_ticks = int((TICK_FIRST_READ_NS + TICK_READ_OFFSET_NS + TICK_INTERVAL_NS) // tick_ns) - first_ticks

    # The release at 0, SPI writes that meet the scan, then the two reads of row 77, each with its value taken at its
    # request point
    traffic = Traffic(case, phase_ns=SCAN_WRITE_PHASE_NS)
    traffic.open()
    traffic.write_at(0, fr.REGISTERS["CONTROL"], 0)
    first_ticks -= scan_writes(case, traffic)
    first_read = SPI_TRANSACTION_NS + TICK_FIRST_READ_NS
    for at, ticks in ((first_read, first_ticks), (first_read + TICK_INTERVAL_NS, later_ticks)):
        captured = {}

        def capture(captured=captured):
            captured["value"] = case.model.read(fr.table_address("subscr", TICK_READ_ROW))

        def emit(captured=captured):
            case.read(fr.table_address("subscr", TICK_READ_ROW), captured["value"])

        traffic.control_at(at - 1000, lambda: None, lambda ticks=ticks: case.model.tick(ticks), effect_delay=0)
        traffic.control_at(at, emit, capture, effect_delay=2600)

    # Port use between the reads. The subscriptions write the rows of SD_SLOT, and the reads take the upper half of
    # rows that nothing writes.
    busy_start = first_read + SPI_TRANSACTION_NS
    busy_end = first_read + TICK_INTERVAL_NS
    for port in range(4):
        session = 0
        while True:
            frame = notification(session) if port == 3 else sd_subscribe_frame(port, 0x1000, session)
            start = busy_start if session == 0 else traffic.cursor[port]
            if start + wire_ns(len(frame)) > busy_end:
                break
            traffic.send(port, frame, at=start)
            session += 1
    at = busy_start
    row = 0
    while at + SPI_TRANSACTION_NS <= busy_end:
        while row // 4 in (SD_SLOT, TICK_FAN_SLOT) or row == TICK_READ_ROW:
            row += 1
        traffic.control_at(at, lambda row=row: case.read(fr.table_address("subscr", row) + 1, 0))
        at += SPI_TRANSACTION_NS
        row += 37
        row %= 256
    traffic.close()


# SPI writes that meet the expiry scan on the row they write. The bench's core_clk has a half period of 4.167 ns at its
# 1 ps resolution, so a tick comes every 600 cycles of 8.334 ns. Times are from the request point of the release, whose
# transaction starts 0.6 to 2.7 ns after a core_clk edge, to the edge at which the scan at the first tick issues its
# read of row 0, and from the request point of a table write to the edge at which sd_table issues the write. In a
# scratch build with both printed, the first less the second was 5015 to 5023 ns, and a change of latency on either
# path moves them.
SCAN_WRITE_PHASE_NS = 0.6
SCAN_CORE_NS = 8.334
SCAN_FIRST_READ_NS = 5072
SCAN_TABLE_ISSUE_NS = 53
# Cycles from the scan's read of a row to the write's issue, and the TTL14 that each write sets. A write issued 1 or 2
# cycles after the read meets the row in the scan's read pipeline with no write-back in the way, and one issued up to 3
# cycles after it still comes before the row's write-back, so every write takes the tick's decrement.
SCAN_WRITE_OFFSETS = (-1.0, 1.0, 0.0, 2.0, -0.5, 1.5, 0.5, 2.5)
SCAN_WRITE_TTLS = (0x1357, 0x0000, 0x2468, 0x0001, 0x3FFF, 0x0ACE, 0x0000, 0x1001)
SCAN_WRITE_EVENTGROUP = 0x5C00
# The model takes each tick after its scan has ended, and a row is read back after a scan has ended and at least
# 200 ns before the next scan reads it
SCAN_MODEL_TICK_NS = 4400
SCAN_READ_BACK_NS = 4500
SCAN_READ_MARGIN_NS = 200
SPI_WRITE_REQUEST_NS = 5550
SPI_READ_REQUEST_NS = 2350


def scan_read_cycles(counting):
    """Cycle of each row's read after the read of row 0, and the cycles after its read in which the row is in the
    read pipeline with no write-back due, in a scan that no other access meets"""
    reads = []
    windows = [[] for _ in range(256)]
    stages = [None, None, None]
    cycle = 0
    while len(reads) < 256 or any(stage is not None for stage in stages):
        update = stages[2] is not None and counting[stages[2]]
        for row in stages[:2]:
            if row is not None and not update:
                windows[row].append(cycle - reads[row])
        if update or len(reads) == 256:
            stages = [None] + stages[:2]
        else:
            stages = [len(reads)] + stages[:2]
            reads.append(cycle)
        cycle += 1
    return reads, windows


def scan_writes(case, traffic):
    """SPI writes to subscription rows, each timed to land within a few cycles of the scan's read of its row, and each
    row read back after a later scan. Returns the number of ticks that the model has taken."""
    skip = {TICK_READ_ROW} | {4 * slot + port for slot in (SD_SLOT, TICK_FAN_SLOT) for port in range(4)}
    tick_ns = case.model.registers["TICK_DIVIDER"] * SCAN_CORE_NS
    written = {}

    def scan_start_ns(tick):
        return SPI_WRITE_REQUEST_NS + SCAN_FIRST_READ_NS + (tick - 1) * tick_ns

    def counting(tick):
        """Rows that the scan at this tick writes back: all but the rows written to 0 or 0x3FFF, or run down to 0"""
        rows = [True] * 256
        for row, (ttl, written_tick) in written.items():
            rows[row] = ttl != fr.TTL_FOREVER and ttl > tick - written_tick
        return rows

    def write_start(after, offset):
        """Earliest start from after, with its tick and row, of a write to a row that is in the read pipeline 1 and 2
        cycles after its read"""
        tick = 1
        while True:
            reads, windows = scan_read_cycles(counting(tick))
            starts = [(scan_start_ns(tick) + (reads[row] + offset) * SCAN_CORE_NS - SCAN_TABLE_ISSUE_NS
                       - SPI_WRITE_REQUEST_NS, tick, row)
                      for row in range(256) if row not in skip and row not in written and windows[row][:2] == [1, 2]]
            starts = [start for start in starts if start[0] >= after]
            if starts:
                return min(starts)
            tick += 1

    def read_start(after, written_tick, row):
        """Earliest start from after of a read taken once a later scan has ended and before the next one reaches the
        row"""
        tick = written_tick + 1
        while scan_start_ns(tick + 1) + 2 * row * SCAN_CORE_NS - SCAN_READ_MARGIN_NS - SPI_READ_REQUEST_NS < after:
            tick += 1
        return max(after, scan_start_ns(tick) + SCAN_READ_BACK_NS - SPI_READ_REQUEST_NS), tick

    def read_back(at, row):
        captured = {}

        def capture():
            captured["value"] = case.model.read(fr.table_address("subscr", row))

        def emit():
            case.read(fr.table_address("subscr", row), captured["value"])

        traffic.control_at(at, emit, capture, effect_delay=SPI_READ_REQUEST_NS + 50)

    # Writes and read-backs, whichever can start first
    pending = []
    free = SPI_TRANSACTION_NS
    last_tick = 0
    writes = list(zip(SCAN_WRITE_OFFSETS, SCAN_WRITE_TTLS))
    while writes or pending:
        choices = []
        if writes:
            choices.append(write_start(free, writes[0][0]) + ("write",))
        if pending:
            choices.append(read_start(free, written[pending[0]][1], pending[0]) + (pending[0], "read"))
        at, tick, row, kind = min(choices)
        at = round(at)
        if kind == "write":
            offset, ttl = writes.pop(0)
            address = fr.table_address("subscr", row)
            data = fr.subscr_row(0, SCAN_WRITE_EVENTGROUP + len(written), row & 3, ttl) & 0xFFFFFFFF
            traffic.control_at(at, lambda address=address, data=data: case.write(address, data, model=False),
                               lambda address=address, data=data: case.model.write(address, data),
                               effect_delay=SPI_WRITE_REQUEST_NS)
            written[row] = (ttl, tick)
            pending.append(row)
        else:
            read_back(at, row)
            pending.pop(0)
        last_tick = max(last_tick, tick)
        free = at + SPI_TRANSACTION_NS

    # The model's ticks up to the last read
    for number in range(1, last_tick + 1):
        traffic.control_at(round(scan_start_ns(number) + SCAN_MODEL_TICK_NS), lambda: None, case.model.tick,
                           effect_delay=0)
    if free > SPI_TRANSACTION_NS + TICK_FIRST_READ_NS:
        raise ValueError(f"SPI writes against the scan end at {free} ns, after the first read of row {TICK_READ_ROW}")
    return last_tick


def reset_window_expect(windows, options_added=EXPECT_OPTIONAL | EXPECT_CORRUPTIBLE):
    """Outputs of frames that overlap a reset window may be cut or missing."""
    def make(start, end):
        def expect(out_port, frame, kind, options):
            options |= EXPECT_IGNORE_IDENT
            for first, last in windows:
                if start - 2000 <= last and end + 20000 >= first:
                    return options | options_added
            return options
        return expect
    return make


# A CONTROL write takes effect when its data bits are in, 5.55 us after spi_cs_n falls, and the port reset reaches
# the MACs and the core a few core cycles later
CONTROL_EFFECT_NS = 5590


def port_reset_response(case):
    """A port soft reset while the longest response is going into the transmit FIFO, on every port and at several
    times, then a request, a host frame and a fan-out copy for that port, which must all be sent. Returns the
    frames of each port that TX_FRAMES counts beyond the model."""
    load_templates(case, (TEMPLATE_FULL_LENGTH,))
    table = fr.FilterTable()
    table.add(fr.KIND_METHOD, METHOD_FULL_LENGTH, fr.ACTION_RESPOND, TEMPLATE_FULL_LENGTH)
    table.add(fr.KIND_METHOD, EVENT_ID, fr.ACTION_FANOUT, 0, SD_SLOT)
    for key in (METHOD_HASHED, METHOD_HOST_REQUEST):
        if table.overflow or fr.filter_hash(fr.KIND_METHOD, key) in table.rows:
            raise ValueError("the reset keys share a hash row with the service's requests")
    case.load(table.writes())
    preload_subscriptions(case)
    sequence = 0x300
    unmodelled = [0] * 4

    # The 104-byte response takes 26 words, which the transmit FIFO takes at the line rate, so it is still being
    # written 144 ref_clk cycles after the request's last FCS dibit
    attempts = [(port, cycles) for port in range(3) for cycles in (24, 84, 144)]
    attempts += [(3, 24), (3, 144)]
    for port, cycles in attempts:
        traffic = Traffic(case)
        traffic.open()
        sequence += 1
        _, request_end = traffic.send(port, someip_request(port, METHOD_FULL_LENGTH, sequence), at=0,
                                      expect=lambda out, frame, kind, options: options | EXPECT_OPTIONAL
                                      | EXPECT_CORRUPTIBLE)
        # The chip samples the last FCS dibit within 40 ns before the end that send() gives
        last_dibit = request_end - 20
        release_at = traffic.write_at(last_dibit + REF_NS * cycles - CONTROL_EFFECT_NS, fr.REGISTERS["CONTROL"],
                                      1 << (port + 1))
        traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)

        # An abandoned response never writes its last word, so TX_FRAMES does not count it
        unmodelled[port] -= 1

        # 10 us after the release
        follow_at = release_at + CONTROL_EFFECT_NS + 10000
        sequence += 1
        traffic.send(port, someip_request(port, METHOD_FULL_LENGTH, sequence), at=follow_at)
        sequence += 1
        if port == 3:
            traffic.send(0, host_bound_frame(0, sequence), at=follow_at)
        else:
            traffic.send(3, vlan_frame(VLAN_IDS[port], sequence), at=follow_at)
        sequence += 1
        traffic.send(3, notification(sequence))
        traffic.close()
    return unmodelled


def port_reset_receive_counts(case):
    """A 400-byte frame on each port cut by that port's soft reset, before its first word reaches the core and in
    mid-frame, then a whole frame on every port. Returns the frames of each port that TX_FRAMES counts beyond the
    model."""
    sequence = 0x400
    unmodelled = [0] * 4

    # The four ports take turns, so each reset is alone and starts when its own frame has the cut byte on the line.
    # One PHY port sends a host-bound frame and the others requests, so no frame waits for the host transmitter, and
    # the host's frame goes to port 0, whose reset has ended by then.
    turn_ns = 2 * SPI_TRANSACTION_NS
    first_ns = CONTROL_EFFECT_NS + 1000
    for phase, cut_byte in enumerate((2, 200, 380)):
        traffic = Traffic(case)
        traffic.open()
        released = 0
        for port in range(4):
            start = first_ns + port * turn_ns
            sequence += 1
            destination = None
            if port == 3:
                frame, destination = vlan_frame(VLAN_IDS[0], sequence, length=400), 0
            elif port == phase:
                frame, destination = host_bound_frame(port, sequence, length=400), 3
            else:
                frame = someip_request(port, METHOD_HASHED, sequence, payload=toggling(400 - 58, sequence))
            traffic.send(port, frame, at=start, uncertain=True,
                         expect=lambda out, frame, kind, options: options | EXPECT_NEVER_GOOD)

            # Past its first 26 words a forwarded frame is being cut through, and its cut copy counts in TX_FRAMES
            # of its destination as an aborted cut-through frame
            if destination is not None and cut_byte > 4 * 26:
                unmodelled[destination] += 1
            cut_at = start + (8 + cut_byte) * 4 * REF_NS
            release_at = traffic.write_at(cut_at - CONTROL_EFFECT_NS, fr.REGISTERS["CONTROL"], 1 << (port + 1))
            traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
            released = max(released, release_at + CONTROL_EFFECT_NS, start + slot_ns(400))

        for port in range(4):
            sequence += 1
            traffic.send(port, someip_request(port, METHOD_HOST_REQUEST if port == 3 else METHOD_HASHED, sequence),
                         at=released + 1000 * (port + 1))
        traffic.close()
    return unmodelled


def port_reset_cut_copy(case, fills=((20, 96), (20, 128), (24, 96), (24, 128), (4, 112), (5, 112), (6, 112),
                                     (7, 112), (8, 112))):
    """Port 1's soft reset cuts a host-bound frame just after the host transmitter has taken its first words behind a
    long frame of port 0, while a long frame of port 2 waits for the host transmitter. The frame of port 2 may be
    dropped before it starts, but once started it must leave whole, however full its head buffer was. The run must
    begin with this block, because FWD_DROP of port 2 is checked against every frame of port 2 that the host did
    not get."""
    sequence = 0x500

    # Port 0's 400-byte frame has its last FCS dibit on the line at E, when port 1's frame has 16 words in the chip
    # and port 2's frame the given number. Both wait for the host transmitter, which takes port 1's next. The reset's
    # request point comes the given number of ref_clk cycles after E, once the host transmitter has taken the first
    # words of port 1's frame, which must therefore leave as a cut copy. Port 2's frame starts behind the copy with
    # a backlog that grows with its words at E: with 4 it always starts, and from about 7 on it is dropped.
    for words, cycles in fills:
        traffic = Traffic(case)
        traffic.open()
        sequence += 1
        _, end = traffic.send(0, host_bound_frame(0, sequence, length=400), at=2000)
        last_dibit = end - 20

        # A word is in the chip once its four bytes and the four held back behind them are in
        sequence += 1
        traffic.send(1, host_bound_frame(1, sequence, length=300), at=last_dibit - (8 + 4 * 16 + 4) * 4 * REF_NS,
                     uncertain=True, expect=lambda out, frame, kind, options: (options & ~EXPECT_OPTIONAL)
                     | EXPECT_CUT | EXPECT_NEVER_GOOD)
        sequence += 1
        waiting = EXPECT_OPTIONAL if words > 4 else 0
        traffic.send(2, host_bound_frame(2, sequence, length=464), at=last_dibit - (8 + 4 * words + 4) * 4 * REF_NS,
                     expect=lambda out, frame, kind, options, waiting=waiting: options | waiting)

        release_at = traffic.write_at(last_dibit + REF_NS * cycles - CONTROL_EFFECT_NS, fr.REGISTERS["CONTROL"],
                                      1 << 2)
        traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
        traffic.close()

    # Every cut copy counts in TX_FRAMES of the host port, and no frame of port 2 is bad
    for name in ("RX_FRAMES", "RX_BAD"):
        case.read_counter(2, name)
    case.read_counter_skips(2, "FWD_DROP", 3, 1 + 2, base=case.model.counter(2, "FWD_DROP"))
    case.read_counter_skips(3, "TX_FRAMES", 3, 1 + 2, base=case.model.counter(3, "TX_FRAMES") + len(fills),
                            negate=True)


def case_resets():
    """Each reset alone in mid-traffic: rst_n, the core soft reset, and each port soft reset on receive and on
    transmit; an access right after each reset ends, no stale word at any port, and the next frame whole."""
    case = Case("resets", watchdog_us=5000)

    def configure():
        load_addresses(case)
        load_vlans(case)
        load_templates(case, (TEMPLATE_SOMEIP,))
        load_service_filter(case, first_overflow=3)
        release(case)

    configure()
    sequence = 0
    port_reset_cut_copy(case)

    def background(traffic, windows, skip_port=None, until=60000):
        """Minimum-size traffic on every port. A PHY port sends requests and every fourth frame a host-bound one,
        and the host sends frames to the PHY ports and every fourth frame a request, so no transmitter is asked for
        more than its line rate. Every key is in its hash row, which rst_n leaves as it is. Frames that overlap a
        reset window may be cut or lost."""
        nonlocal sequence
        make = reset_window_expect(windows)
        for port in range(4):
            if port == skip_port:
                continue
            at = 1000 * port
            index = port
            while at < until:
                sequence += 1
                index += 1
                if port == 3 and index % 4:
                    frame = vlan_frame(VLAN_IDS[index % 3], sequence)
                elif port == 3:
                    frame = someip_request(3, METHOD_HOST_REQUEST, sequence)
                elif index % 4:
                    frame = someip_request(port, METHOD_HASHED, sequence)
                else:
                    frame = host_bound_frame(port, sequence)
                end = at + wire_ns(len(frame)) + 40
                hit = any(at - 1000 <= last and end + 1000 >= first for first, last in windows)
                traffic.send(port, frame, at=at, uncertain=hit, expect=make(at, end))
                at = end + 3000

    # Port soft reset on receive, in mid-frame, then the next frame on that port whole
    for port in range(4):
        traffic = Traffic(case)
        traffic.open()
        assert_at = 3000
        release_at = traffic.write_at(assert_at, fr.REGISTERS["CONTROL"], 1 << (port + 1))
        done = traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
        window = [(assert_at + SPI_TRANSACTION_NS - 1500, done)]
        make = reset_window_expect(window)
        sequence += 1
        long_frame = (vlan_frame(VLAN_IDS[0], sequence, length=150) if port == 3
                      else host_bound_frame(port, sequence, length=150))
        traffic.send(port, long_frame, at=0, uncertain=True,
                     expect=lambda out, frame, kind, options: options | EXPECT_NEVER_GOOD)
        # A frame that starts as the reset ends, then the next one
        sequence += 1
        first = someip_request(port, METHOD_HOST_REQUEST if port == 3 else METHOD_HASHED, sequence)
        traffic.send(port, first, at=done - 500, uncertain=True)
        sequence += 1
        traffic.send(port, someip_request(port, METHOD_HOST_REQUEST if port == 3 else METHOD_HASHED, sequence),
                     expect=lambda out, frame, kind, options: options | EXPECT_IGNORE_IDENT)
        background(traffic, window, skip_port=port, until=done + 10000)
        traffic.close()

    # Port soft reset on transmit while a long forwarded frame is on the line
    for port in range(4):
        traffic = Traffic(case)
        traffic.open()
        source = 0 if port == 3 else 3
        sequence += 1
        long_frame = (host_bound_frame(0, sequence, length=300) if port == 3
                      else vlan_frame(VLAN_IDS[port], sequence, length=300))
        traffic.send(source, long_frame, at=0, expect=lambda out, frame, kind, options: options | EXPECT_OPTIONAL
                     | EXPECT_CORRUPTIBLE | EXPECT_NEVER_GOOD)
        assert_at = 6000
        release_at = traffic.write_at(assert_at, fr.REGISTERS["CONTROL"], 1 << (port + 1))
        done = traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
        sequence += 1
        after = (host_bound_frame(1, sequence) if port == 3 else vlan_frame(VLAN_IDS[port], sequence))
        traffic.send(1 if port == 3 else 3, after, at=done + 12000)
        traffic.close()

    # Core soft reset in mid-traffic
    traffic = Traffic(case)
    traffic.open()
    assert_at = 20000
    release_at = traffic.write_at(assert_at, fr.REGISTERS["CONTROL"], 0x01)
    done = traffic.write_at(release_at, fr.REGISTERS["CONTROL"], 0)
    background(traffic, [(assert_at + SPI_TRANSACTION_NS - 1500, done + 1000)], until=done + 20000)
    traffic.close()

    # rst_n in mid-traffic, the first access a write at once, then the registers again. The filter rows and
    # templates are SRAM, which rst_n leaves as they are.
    traffic = Traffic(case)
    traffic.open()
    reset_at = 20000
    traffic.control_at(reset_at, lambda: case.reset_pin(200, model=False), case.model_reset_pin, effect_delay=0)
    background(traffic, [(reset_at, reset_at + 200)], until=reset_at + 6000)
    traffic.close()
    case.write_reg("LOCAL_IP", LOCAL_IP)
    case.read_reg("LOCAL_IP")
    case.read_reg("STATUS", 0x1F)
    load_addresses(case)
    load_vlans(case)
    release(case)
    traffic = Traffic(case)
    traffic.open()
    background(traffic, [], until=15000)
    traffic.close()
    case.check_counters(("FWD_DROP",))

    # Port soft reset against a response in flight, and against a frame being received. Then the counters that the
    # cut frames, the abandoned responses or a port left stuck could move.
    response_counts = port_reset_response(case)
    receive_counts = port_reset_receive_counts(case)
    for port in range(4):
        names = ["RX_FRAMES", "RX_BAD", "RX_FILTERED", "FWD_DROP", "RESP_DROP", "RESPONSES"]
        if port == 3:
            names += ["RX_UNMAPPED_VLAN", "TX_NO_SUBSCRIBER"]
        case.check_counters(names, ports=(port,))
        case.read_counter(port, "TX_FRAMES", case.model.counter(port, "TX_FRAMES") + response_counts[port]
                          + receive_counts[port])

    # In test mode every port and the core run from core_clk whatever CONTROL holds, because the soft resets
    # are held off. With CONTROL at 0x1F, a host-bound frame and a host frame by VLAN are then forwarded, at the
    # core_clk dibit rate.
    case.write_reg("CONTROL", 0x1F)
    case.control.append((OP_TEST_MODE << 24) | 1)
    case.model.registers["CONTROL"] = 0
    traffic = Traffic(case)
    traffic.open()
    sequence += 1
    traffic.send(0, host_bound_frame(0, sequence, length=100), at=0)
    sequence += 1
    traffic.send(3, vlan_frame(VLAN_IDS[1], sequence, length=100), at=0)
    traffic.close()
    case.control.append((OP_TEST_MODE << 24) | 0)
    case.model.registers["CONTROL"] = 0x1F
    case.reset_pin(200)
    case.read_reg("STATUS", 0x1F)
    return case


def case_reset_sweep():
    """Resets at their minimum length, alone and together, from a random traffic state (+seed), and at every
    5 ns step across a word's crossing from ref_clk into the core."""
    case = Case("reset_sweep", watchdog_us=5000)
    release(case)
    sequence = 0

    def check_frames(traffic, at):
        nonlocal sequence
        for port in range(3):
            sequence += 1
            traffic.send(port, host_bound_frame(port, sequence, length=60 + 8 * port), at=at)

    # rst_n at every 5 ns step across the last word's crossing into the core, with the whole path busy
    for step in range(8):
        traffic = Traffic(case)
        traffic.open()
        sequence += 1
        start, end = traffic.send(0, host_bound_frame(0, sequence), at=0, uncertain=True)
        traffic.control_at(end + 5 * step, lambda: case.reset_pin(200, model=False), case.model_reset_pin,
                           effect_delay=0)
        traffic.close()
        case.write_reg("CONTROL", 0)
        traffic = Traffic(case)
        traffic.open()
        check_frames(traffic, 0)
        traffic.close()

    # From a random state: traffic from a random start, and each reset kind at a random time inside it
    for kind in ("pin", "core", "both"):
        traffic = Traffic(case)
        traffic.open()
        for port in range(3):
            case.sources[port].append((OP_RANDOM_WAIT << 24) | 5000)
            # The gap covers the random start, so the frames keep their interframe gap
            for count in range(3):
                sequence += 1
                traffic.send(port, host_bound_frame(port, sequence, length=60 + 12 * count), uncertain=True,
                             gap_ns=GAP_NS + 5000)

        def emit(kind=kind):
            case.control.append((OP_RANDOM_WAIT << 24) | 15000)
            if kind in ("core", "both"):
                case.write_reg("CONTROL", 0x01)
            if kind in ("pin", "both"):
                case.reset_pin(200, model=False)

        def effect(kind=kind):
            if kind in ("pin", "both"):
                case.model_reset_pin()

        # The model takes the reset after every frame of the phase, whose outputs are all optional
        traffic.control_at(2000, emit, effect, effect_delay=100000)
        traffic.close()
        case.write_reg("CONTROL", 0)
        traffic = Traffic(case)
        traffic.open()
        check_frames(traffic, 0)
        traffic.close()

    reset_sweep_sram_writes(case)
    return case


# rst_n against SRAM writes in flight. The core_clk resets assert at the second core_clk edge after rst_n falls, so
# each rst_n falls two cycles before the edge at which its SRAM's input registers take the write, and the reset
# asserts at that edge. The times come from a scratch build with the SRAM enables printed, and a change of latency in
# the units on the way moves them. Each phase starts on a ref_clk edge 0.6 to 2.7 ns after a core_clk edge.
SRAM_RESET_PHASE_NS = 0.6
SRAM_RESET_CLIENT = station_ip(1, 7)
SRAM_RESET_CLIENT_PORT = 50100
SRAM_RESET_TTL = 0x3000
# A StopSubscribe at 0 and a SYN at 3015 ns have their writes taken by the input registers at about 9030.5 and
# 8981.5 ns
SRAM_RESET_SYN_START = 3015
SRAM_RESET_FRAME_NS = (9018, 8969)
# From the request point of the release, whose transaction starts at a core_clk edge, to two cycles before the second
# of the three write-backs of the scan at the first tick
SRAM_RESET_SCAN_NS = 5288
# From the request point of a table write, whose transaction starts at a core_clk edge, to two cycles before the
# write is taken by the SRAM's input registers
SRAM_RESET_TABLE_NS = {"filter": 38, "template": 29, "subscr": 38, "conn_key": 38, "conn_state": 38, "reasm": 38}


def reset_sweep_sram_writes(case):
    """rst_n between core_clk edges while an SRAM write is in flight: a StopSubscribe's row write, a SYN's connection
    write-back, the expiry scan's write-backs, an SPI write to each of the ten SRAMs, and a BIST run. Every write puts
    back what its row already holds, so each row must read back unchanged."""
    stop = sd_subscribe_frame(0, 0, 700)
    syn = fr.tcp_frame(LOCAL_MAC, station_mac(1, 7), SRAM_RESET_CLIENT, LOCAL_IP, SRAM_RESET_CLIENT_PORT,
                       TCP_SERVED_PORT, 500000, 0, fr.TCP_SYN)

    def configure():
        load_addresses(case)
        case.write_reg("SERVED_PORT0", (1 << 31) | TCP_SERVED_PORT)
        case.write_reg("TCP_TEMPLATES", TEMPLATE_SYNACK)
        release(case)

    # Tables. Three neighbouring subscription rows with a finite TTL give three write-backs in a row at every tick.
    load_templates(case, (TEMPLATE_SYNACK,))
    table = fr.FilterTable()
    table.add(fr.KIND_EVENTGROUP, fr.eventgroup_key(EVENT_SERVICE, EVENTGROUP), fr.ACTION_RESPOND, TEMPLATE_SD_ACK,
              SD_SLOT)
    case.load(table.writes())
    for row in range(24, 27):
        case.write(fr.table_address("subscr", row), fr.subscr_row(EVENT_SERVICE, EVENTGROUP, 0, SRAM_RESET_TTL))
    for row in range(4):
        case.write(fr.table_address("reasm", row), 0x5A5A0000 | row)
    case.write(fr.table_address("template", 512), 0xA5A5A5A5)
    configure()

    # The rows that the frames write, first whole and then with rst_n in the cycle before the SRAM takes each write
    for attempt, reset_at in enumerate((None,) + SRAM_RESET_FRAME_NS):
        if attempt > 1:
            configure()
        traffic = Traffic(case, phase_ns=SRAM_RESET_PHASE_NS)
        traffic.open()
        traffic.send(0, stop, at=0, uncertain=bool(reset_at))
        traffic.send(1, syn, at=SRAM_RESET_SYN_START, uncertain=bool(reset_at))
        if reset_at:
            traffic.control_at(reset_at, lambda: case.reset_pin(200, model=False), case.model_reset_pin,
                               effect_delay=0)
        traffic.close()

    # The scan at the first tick, 600 cycles after the release
    case.write_reg("TICK_DIVIDER", 600)
    case.write_reset(fr.REGISTERS["CONTROL"], 0, SRAM_RESET_SCAN_NS)

    # An SPI write to each SRAM. The core is held after each reset, which leaves the tables open to SPI.
    filter_row = next(iter(table.rows))
    targets = [("filter", filter_row), ("template", TEMPLATE_SYNACK * 32), ("template", 512),
               ("subscr", fr.subscr_row_number(SD_SLOT, 0)), ("conn_key", 0), ("conn_state", 0)]
    targets += [("reasm", row) for row in range(4)]
    for name, row in targets:
        address = fr.table_address(name, row)
        case.write_reset(address, case.model.read(address), SRAM_RESET_TABLE_NS[name])
    for name, row in targets:
        case.read(fr.table_address(name, row))

    # Last, a BIST run. The rows of the SRAM under test are then unknown, and nothing reads them.
    case.write_reset(fr.REGISTERS["BIST_CONTROL"], 1, 1000)
    case.read_reg("STATUS", 0x1F)
    case.read_reg("BIST_STATUS")


CASES = {
    "workload": case_workload,
    "tcp": case_tcp,
    "sd": case_sd,
    "forward": case_forward,
    "errors": case_errors,
    "filter": case_filter,
    "spi": case_spi,
    "resets": case_resets,
    "reset_sweep": case_reset_sweep,
    "bist": case_bist,
    "overload": case_overload,
    "tcp_reset_race": case_tcp_reset_race,
}


def main():
    directory = ROOT / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:] or list(CASES)
    for name in names:
        case = CASES[name]()
        path = case.write_file(directory, "tests/gen_cases.py")
        print(f"{path.relative_to(ROOT)}: {case.expected_frames} expected frames")


if __name__ == "__main__":
    main()
