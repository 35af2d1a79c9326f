import os
import re
import zlib
from dataclasses import dataclass, field

from frames import ones_sum


def package_parameter(name):
    """A localparam of the RTL package, so that the model follows the design's sizing."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl",
                        "palmas_pkg.sv")
    with open(path) as handle:
        found = re.findall(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if len(found) != 1:
        raise RuntimeError("%s: no single localparam %s" % (path, name))
    return int(found[0])


REASM_CONTEXTS = package_parameter("REASM_CONTEXTS")
BUCKETS = 256
WAYS = 4
BUFFER_BYTES = 16384
PAGE_BYTES = 1024
PAGES = BUFFER_BYTES // PAGE_BYTES
BYPASS_ENTRIES = 4
TIMEOUT_UNIT = 256

CRC_RESIDUE = 0x2144DF1C

OKAY = 0
SLVERR = 2

REG_ID = 0x000
REG_PARAMS = 0x004
REG_STATUS = 0x008
REG_CMD = 0x010
REG_CMD_RESULT = 0x014
REG_DATA = 0x020
REG_RESULT = 0x060
REG_COUNTERS = 0x100

ID_VALUE = 0x544F4531
PARAMS_VALUE = (BUCKETS - 1) << 16 | WAYS << 8 | REASM_CONTEXTS

OP_INSTALL = 1
OP_REMOVE = 2
OP_READ = 3
OP_CREDIT = 4
OP_SET_LOCAL = 5
OP_SET_KEY = 6
OP_SET_CONFIG = 7

REJECT_WAY_IN_USE = 1
REJECT_DUPLICATE = 2
REJECT_OPCODE = 3

(CNT_FRAMES, CNT_FCS, CNT_MAC, CNT_LENGTH, CNT_IP_CSUM, CNT_L4_CSUM,
 CNT_ESTABLISHED, CNT_LISTENING, CNT_MISS, CNT_ABSORBED, CNT_REASSEMBLED,
 CNT_ABORTED, CNT_DUPLICATE, CNT_DROPPED, CNT_DESCRIPTORS, CNT_PAYLOADS) = range(16)

L3_OTHER, L3_IPV4, L3_IPV6 = 0, 1, 2
L4_OTHER, L4_TCP, L4_UDP = 0, 1, 2
HIT_NONE, HIT_ESTABLISHED, HIT_LISTENING = 0, 1, 2
ST_ERROR, ST_ACCEPTED, ST_SEQUENCE, ST_CREDIT = 0, 1, 2, 3
KIND_FRAME, KIND_DATAGRAM, KIND_RANGE = 0, 1, 2
REASON_OVERLAP, REASON_SECOND_LAST, REASON_FIFTH_RANGE, REASON_NO_PAGE, REASON_TIMEOUT = 1, 2, 3, 4, 5

MASK32 = 0xFFFFFFFF


class Ambiguous(Exception):
    """The outcome depends on timing that the interface leaves free."""


# checks and hashes

def fcs_good(frame):
    return zlib.crc32(frame) == CRC_RESIDUE


def toeplitz(key, data):
    key_bits = len(key) * 8
    key_value = int.from_bytes(key, "big")
    data_bits = len(data) * 8
    data_value = int.from_bytes(data, "big")
    result = 0
    for i in range(data_bits):
        if data_value >> (data_bits - 1 - i) & 1:
            result ^= key_value >> (key_bits - 32 - i) & MASK32
    return result


def established_input(source, destination, source_port, destination_port):
    return (source.to_bytes(16, "big") + destination.to_bytes(16, "big")
            + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big"))


def listening_input(protocol, local_index, local_port):
    return bytes(16) + (protocol << 2 | local_index).to_bytes(16, "big") + bytes(2) \
        + local_port.to_bytes(2, "big")


def be16(data, offset):
    return data[offset] << 8 | data[offset + 1]


def be32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


# key and context words

def key_word(protocol, local_index, local_port, remote_port=0, flow_tag=0,
             listening=False, valid=True):
    return (int(valid) << 63 | int(listening) << 62 | local_index << 60 | protocol << 52
            | local_port << 36 | remote_port << 20 | flow_tag)


def context_word(rcv_next, credit, queue, no_seq=False, fin_seen=False, reserved=0):
    return ((rcv_next & MASK32) << 32 | credit << 12 | queue << 4 | reserved << 2
            | int(no_seq) << 1 | int(fin_seen))


@dataclass
class Entry:
    address: int = 0
    key: int = 0
    context: int = 0

    @property
    def valid(self):
        return self.key >> 63 & 1

    @property
    def listening(self):
        return self.key >> 62 & 1

    @property
    def local_index(self):
        return self.key >> 60 & 3

    @property
    def protocol(self):
        return self.key >> 52 & 0xFF

    @property
    def local_port(self):
        return self.key >> 36 & 0xFFFF

    @property
    def remote_port(self):
        return self.key >> 20 & 0xFFFF

    @property
    def flow_tag(self):
        return self.key & 0xFFFFF

    @property
    def queue(self):
        return self.context >> 4 & 0xFF


# deliveries

@dataclass
class Delivery:
    descriptor: int
    payload: bytes
    note: str = ""


def frame_descriptor(kind=KIND_FRAME, stripped=0, hit=0, l3=0, l4=0, vlan=0, fcs_error=0,
                     mac_error=0, length_error=0, ip_error=0, l4_error=0, fragment=0,
                     status=0, queue=0, flow_tag=0, hash_value=0, sequence=0, length=0):
    return (kind << 124 | stripped << 123 | hit << 121 | l3 << 119 | l4 << 117 | vlan << 116
            | fcs_error << 115 | mac_error << 114 | length_error << 113 | ip_error << 112
            | l4_error << 111 | fragment << 110 | status << 108 | queue << 100
            | flow_tag << 80 | hash_value << 48 | (sequence & MASK32) << 16 | length)


def range_descriptor(reason, protocol, local_index, ident, source, offset, length, last):
    return (KIND_RANGE << 124 | reason << 121 | protocol << 113 | local_index << 111
            | ident << 95 | (source & MASK32) << 63 | offset << 47 | int(last) << 46 | length)


def describe(descriptor):
    kind = descriptor >> 124
    length = descriptor & 0xFFFF
    if kind == KIND_RANGE:
        return "range reason %d protocol %d index %d ident %#x offset %d length %d last %d" % (
            descriptor >> 121 & 7, descriptor >> 113 & 0xFF, descriptor >> 111 & 3,
            descriptor >> 95 & 0xFFFF, descriptor >> 47 & 0xFFFF, length, descriptor >> 46 & 1)
    errors = [name for bit, name in ((115, "fcs"), (114, "mac"), (113, "length"), (112, "ip"),
                                     (111, "l4")) if descriptor >> bit & 1]
    text = "%s hit %d l3 %d l4 %d%s%s%s status %d queue %d tag %#x seq %#x length %d" % (
        "datagram" if kind == KIND_DATAGRAM else "frame", descriptor >> 121 & 3,
        descriptor >> 119 & 3, descriptor >> 117 & 3,
        " stripped" if descriptor >> 123 & 1 else "", " vlan" if descriptor >> 116 & 1 else "",
        " fragment" if descriptor >> 110 & 1 else "", descriptor >> 108 & 3,
        descriptor >> 100 & 0xFF, descriptor >> 80 & 0xFFFFF, descriptor >> 16 & MASK32, length)
    return text + (" errors " + ",".join(errors) if errors else "")


# parsing

@dataclass
class Header:
    size: int
    end: int
    vlan: int = 0
    l3: int = L3_OTHER
    l4: int = L4_OTHER
    cut: bool = False
    header_end: int = 0
    ip_start: int = 0
    ip_end: int = 0
    source: int = 0
    destination: int = 0
    protocol: int = 0
    ident: int = 0
    more_fragments: bool = False
    offset: int = 0
    fragment: bool = False
    ip_error: int = 0
    l4_start: int = 0
    l4_end: int = 0
    source_port: int = 0
    destination_port: int = 0
    sequence: int = 0
    flags: int = 0
    local_index: int = None
    fcs_error: int = 0
    mac_error: int = 0
    length_error: int = 0
    l4_error: int = 0
    good: bool = False

    @property
    def payload_length(self):
        return self.ip_end - self.l4_end

    @property
    def length_error_at_header_time(self):
        # found at header time when the frame ends in the beat that completes its headers
        if not self.length_error:
            return False
        return self.cut or (self.size - 1) // 32 <= (self.header_end - 1) // 32


def parse(frame):
    size = len(frame)
    head = Header(size=size, end=max(size - 4, 0))
    end = head.end

    position = 14
    if end < position:
        head.cut = True
        head.header_end = position
        return head
    ethertype = be16(frame, 12)
    if ethertype == 0x8100:
        head.vlan = 1
        position = 18
        if end < position:
            head.cut = True
            head.header_end = position
            return head
        ethertype = be16(frame, 16)
    head.header_end = position
    head.ip_start = position

    if ethertype == 0x0800:
        if end < position + 1:
            head.cut = True
            head.header_end = position + 1
            return head
        version = frame[position] >> 4
        ihl = frame[position] & 0xF
        if version != 4 or ihl < 5:
            return head
        head.header_end = position + ihl * 4
        if end < head.header_end:
            head.cut = True
            return head
        head.l3 = L3_IPV4
        head.ip_end = position + be16(frame, position + 2)
        head.ident = be16(frame, position + 4)
        flags = be16(frame, position + 6)
        head.more_fragments = bool(flags & 0x2000)
        head.offset = (flags & 0x1FFF) * 8
        head.fragment = head.more_fragments or head.offset != 0
        head.protocol = frame[position + 9]
        head.source = 0xFFFF << 32 | be32(frame, position + 12)
        head.destination = 0xFFFF << 32 | be32(frame, position + 16)
        head.ip_error = int(ones_sum(frame[position:head.header_end]) != 0xFFFF)
        head.l4_start = head.header_end
    elif ethertype == 0x86DD:
        if end < position + 1:
            head.cut = True
            head.header_end = position + 1
            return head
        if frame[position] >> 4 != 6:
            return head
        head.header_end = position + 40
        if end < head.header_end:
            head.cut = True
            return head
        head.l3 = L3_IPV6
        head.ip_end = position + 40 + be16(frame, position + 4)
        head.protocol = frame[position + 6]
        head.source = int.from_bytes(frame[position + 8:position + 24], "big")
        head.destination = int.from_bytes(frame[position + 24:position + 40], "big")
        head.l4_start = head.header_end
    else:
        return head

    if head.fragment:
        # a fragment's transport header is not parsed for its descriptor
        head.l4 = {6: L4_TCP, 17: L4_UDP}.get(head.protocol, L4_OTHER)
        return head

    start = head.l4_start
    if head.protocol == 6:
        if end < start + 13:
            head.cut = True
            head.header_end = start + 20
            return head
        length = (frame[start + 12] >> 4) * 4
        if length < 20 or start + length > head.ip_end:
            return head
        head.l4 = L4_TCP
    elif head.protocol == 17:
        length = 8
        if start + length > head.ip_end:
            return head
        head.l4 = L4_UDP
    else:
        return head
    head.header_end = start + length
    if end < head.header_end:
        head.cut = True
        head.l4 = L4_OTHER
        return head
    head.l4_end = start + length
    head.source_port = be16(frame, start)
    head.destination_port = be16(frame, start + 2)
    if head.l4 == L4_TCP:
        head.sequence = be32(frame, start + 4)
        head.flags = frame[start + 13]
    return head


def transport_sum_good(source, destination, l3, protocol, segment):
    if l3 == L3_IPV4:
        pseudo = ((source & MASK32).to_bytes(4, "big") + (destination & MASK32).to_bytes(4, "big")
                  + bytes([0, protocol]) + len(segment).to_bytes(2, "big"))
    else:
        pseudo = (source.to_bytes(16, "big") + destination.to_bytes(16, "big")
                  + len(segment).to_bytes(4, "big") + bytes([0, 0, 0, protocol]))
    if protocol == 17 and segment[6:8] == b"\0\0":
        return l3 == L3_IPV4
    return ones_sum(pseudo + segment) == 0xFFFF


# reassembly context

@dataclass
class Context:
    key: tuple
    destination: int
    opened: int
    ranges: list = field(default_factory=list)
    pages: set = field(default_factory=set)
    total: int = None
    data: bytearray = field(default_factory=lambda: bytearray(BUFFER_BYTES))

    @property
    def received(self):
        return sum(end - start for start, end in self.ranges)

    def merged(self, start, end):
        ranges = sorted(self.ranges + [[start, end]])
        result = [list(ranges[0])]
        for low, high in ranges[1:]:
            if low <= result[-1][1]:
                result[-1][1] = max(result[-1][1], high)
            else:
                result.append([low, high])
        return result


class PalmasModel:
    def __init__(self):
        self.frame_out = []
        self.reasm_out = []
        self.now = 0
        self.reset_cfg()
        self.reset_core()

    # resets

    def reset_core(self):
        self.table = [[Entry() for _ in range(WAYS)] for _ in range(BUCKETS)]
        self.local = [(0, False)] * 4
        self.hash_key = bytes(40)
        self.reasm_enable = False
        self.miss_queue = 0
        self.timeout = 0
        self.counters = [0] * 16
        self.contexts = [None] * REASM_CONTEXTS
        self.free_pages = PAGES
        self.bypass = []
        self.unsettled_contexts = 0
        self.unsettled_pages = 0
        self.datagram_entries = set()

    def reset_cfg(self):
        self.data = [0] * 10
        self.result = [0] * 8
        self.cmd = 0
        self.cmd_result = 0

    def barrier(self):
        """Every output so far has left, so resources freed by it are free."""
        self.unsettled_contexts = 0
        self.unsettled_pages = 0
        self.datagram_entries = set()

    def advance(self, cycles):
        self.now += cycles
        if not self.timeout:
            return
        limit = self.timeout * TIMEOUT_UNIT
        expired = [(context.opened, index) for index, context in enumerate(self.contexts)
                   if context is not None and self.now - context.opened >= limit]
        for _, index in sorted(expired):
            self.abort(index, REASON_TIMEOUT)

    def timeout_window(self):
        """Cycles until the earliest and latest possible timeout of any open context."""
        if not self.timeout:
            return None
        ages = [self.now - context.opened for context in self.contexts if context is not None]
        if not ages:
            return None
        return (self.timeout - 1) * TIMEOUT_UNIT - max(ages), self.timeout * TIMEOUT_UNIT - min(ages)

    # hashes and lookup

    def local_index(self, destination):
        for index, (value, enabled) in enumerate(self.local):
            if enabled and value == destination:
                return index
        return None

    def established_hash(self, source, destination, source_port, destination_port):
        return toeplitz(self.hash_key, established_input(source, destination, source_port,
                                                         destination_port))

    def listening_hash(self, protocol, local_index, local_port):
        return toeplitz(self.hash_key, listening_input(protocol, local_index, local_port))

    def find(self, source, destination, local_index, protocol, source_port, destination_port):
        hash_value = self.established_hash(source, destination, source_port, destination_port)
        bucket = hash_value & 0xFF
        for way, entry in enumerate(self.table[bucket]):
            if (entry.valid and not entry.listening and entry.address == source
                    and entry.local_index == local_index and entry.protocol == protocol
                    and entry.local_port == destination_port and entry.remote_port == source_port):
                return HIT_ESTABLISHED, bucket, way, hash_value
        bucket = self.listening_hash(protocol, local_index, destination_port) & 0xFF
        for way, entry in enumerate(self.table[bucket]):
            if (entry.valid and entry.listening and entry.local_index == local_index
                    and entry.protocol == protocol and entry.local_port == destination_port):
                return HIT_LISTENING, bucket, way, hash_value
        return HIT_NONE, None, None, hash_value

    def lookup(self, *fields):
        result = self.find(*fields)
        self.counters[(CNT_MISS, CNT_ESTABLISHED, CNT_LISTENING)[result[0]]] += 1
        return result

    def peek_entry(self, frame):
        """Established entry that a frame would update, without side effects."""
        head = self.classify(frame)
        if (head.fragment or head.l4 == L4_OTHER or head.local_index is None
                or head.length_error_at_header_time):
            return None
        hit, bucket, way, _ = self.find(head.source, head.destination, head.local_index,
                                        head.protocol, head.source_port, head.destination_port)
        return (bucket, way) if hit == HIT_ESTABLISHED else None

    def update(self, bucket, way, good, tcp, sequence, length, flags):
        if not good:
            return ST_ERROR
        entry = self.table[bucket][way]
        context = entry.context
        rcv_next = context >> 32
        credit = context >> 12 & 0xFFFFF
        no_seq = context >> 1 & 1
        if tcp and not no_seq and sequence != rcv_next:
            return ST_SEQUENCE
        if length > credit:
            return ST_CREDIT
        syn = flags >> 1 & 1 if tcp else 0
        fin = flags & 1 if tcp else 0
        rcv_next = (rcv_next + (length + syn + fin if tcp else 1)) & MASK32
        credit -= length
        context = (rcv_next << 32 | credit << 12 | (context & 0xFFE) | (context & 1 | fin))
        entry.context = context
        return ST_ACCEPTED

    # deliveries

    def deliver(self, queue, descriptor, payload, note=""):
        self.counters[CNT_DESCRIPTORS] += 1
        if payload:
            self.counters[CNT_PAYLOADS] += 1
        queue.append(Delivery(descriptor, bytes(payload), note))

    def entry_fields(self, hit, bucket, way):
        if hit == HIT_NONE:
            return self.miss_queue, 0
        entry = self.table[bucket][way]
        return entry.queue, entry.flow_tag

    # frames

    def receive(self, frame, tuser=False, note=""):
        head = self.classify(frame, tuser)
        self.count_frame(head)

        if head.fragment:
            self.receive_fragment(frame, head, note)
            return

        looked_up = (head.l4 != L4_OTHER and head.local_index is not None
                     and not head.length_error_at_header_time)
        hit, bucket, way, hash_value, status = HIT_NONE, None, None, 0, 0
        if looked_up:
            hit, bucket, way, hash_value = self.lookup(
                head.source, head.destination, head.local_index, head.protocol,
                head.source_port, head.destination_port)
        if hit == HIT_ESTABLISHED:
            status = self.update(bucket, way, head.good, head.l4 == L4_TCP, head.sequence,
                                 head.payload_length, head.flags)
            payload = frame[head.l4_end:min(head.ip_end, head.end)]
        else:
            payload = frame[:head.end]
        queue, flow_tag = self.entry_fields(hit, bucket, way)
        descriptor = frame_descriptor(
            stripped=int(hit == HIT_ESTABLISHED), hit=hit, l3=head.l3, l4=head.l4,
            vlan=head.vlan, fcs_error=head.fcs_error, mac_error=head.mac_error,
            length_error=head.length_error, ip_error=head.ip_error, l4_error=head.l4_error,
            status=status, queue=queue, flow_tag=flow_tag, hash_value=hash_value,
            sequence=head.sequence if head.l4 == L4_TCP else 0, length=len(payload))
        self.deliver(self.frame_out, descriptor, payload, note)

    def classify(self, frame, tuser=False):
        head = parse(frame)
        if head.l3 != L3_OTHER:
            head.length_error = int(head.ip_end > head.end)
            head.local_index = self.local_index(head.destination)
        head.length_error |= int(head.size < 64 or head.cut)
        head.fcs_error = int(not fcs_good(frame))
        head.mac_error = int(bool(tuser))
        if head.l4 != L4_OTHER and not head.fragment and not head.length_error:
            segment = frame[head.l4_start:head.ip_end]
            head.l4_error = int(not transport_sum_good(head.source, head.destination, head.l3,
                                                       head.protocol, segment))
        head.good = not (head.fcs_error or head.mac_error or head.length_error
                         or head.ip_error or head.l4_error)
        return head

    def count_frame(self, head):
        self.counters[CNT_FRAMES] += 1
        self.counters[CNT_FCS] += head.fcs_error
        self.counters[CNT_MAC] += head.mac_error
        self.counters[CNT_LENGTH] += head.length_error
        self.counters[CNT_IP_CSUM] += head.ip_error
        self.counters[CNT_L4_CSUM] += head.l4_error

    def deliver_whole_fragment(self, frame, head, note):
        descriptor = frame_descriptor(
            l3=L3_IPV4, l4=head.l4, vlan=head.vlan, fcs_error=head.fcs_error,
            mac_error=head.mac_error, length_error=head.length_error, ip_error=head.ip_error,
            fragment=1, queue=self.miss_queue, length=head.end)
        self.deliver(self.frame_out, descriptor, frame[:head.end], note)

    # reassembly

    def fragment_key(self, head):
        return head.source, head.local_index, head.ident, head.protocol

    @staticmethod
    def fragment_span(head):
        return head.offset, head.offset + head.ip_end - head.l4_start

    def decide(self, frame, head):
        """Header-time disposition of a fragment: (action, context index, reason)."""
        if not self.reasm_enable or head.local_index is None or head.l4 == L4_OTHER:
            return "whole", None, 0
        key = self.fragment_key(head)
        if key in self.bypass:
            return "whole", None, 0
        start, end = self.fragment_span(head)
        length = end - start
        if (head.length_error_at_header_time or length <= 0
                or (head.more_fragments and length % 8)
                or end > 65535):
            return "whole", None, 0
        if start == 0:
            if head.protocol == 6:
                header_length = 0
                if length >= 13 and head.l4_start + 12 < head.end:
                    header_length = (frame[head.l4_start + 12] >> 4) * 4
                if header_length < 20 or header_length > length:
                    return "whole", None, 0
            elif length < 8:
                return "whole", None, 0

        matches = [index for index, context in enumerate(self.contexts)
                   if context is not None and context.key == key]
        if matches:
            index = matches[0]
            context = self.contexts[index]
            for low, high in context.ranges:
                if low <= start and end <= high:
                    return "duplicate", index, 0
            for low, high in context.ranges:
                if start < high and low < end:
                    return "abort", index, REASON_OVERLAP
            held_end = max(high for _, high in context.ranges)
            if not head.more_fragments and context.total is not None:
                return "abort", index, REASON_SECOND_LAST
            if context.total is not None and end > context.total:
                return "abort", index, REASON_SECOND_LAST
            if not head.more_fragments and held_end > end:
                return "abort", index, REASON_SECOND_LAST
            if len(context.merged(start, end)) > 4:
                return "abort", index, REASON_FIFTH_RANGE
            if end > BUFFER_BYTES:
                return "abort", index, REASON_NO_PAGE
            needed = len(self.pages_of(start, end) - context.pages)
            if needed > self.free_pages:
                return "abort", index, REASON_NO_PAGE
            if needed > self.free_pages - self.unsettled_pages:
                raise Ambiguous("pages freed by an output still leaving")
            return "absorb", index, 0

        free = self.contexts.count(None)
        if free == 0:
            return "whole", None, 0
        if free <= self.unsettled_contexts:
            raise Ambiguous("context freed by an output still leaving")
        if end > BUFFER_BYTES:
            return "whole", None, 0
        needed = len(self.pages_of(start, end))
        if needed > self.free_pages:
            return "whole", None, 0
        if needed > self.free_pages - self.unsettled_pages:
            raise Ambiguous("pages freed by an output still leaving")
        return "open", self.contexts.index(None), 0

    def needs_barrier(self, frame, tuser=False):
        head = self.classify(frame, tuser)
        if not head.fragment:
            return False
        try:
            self.decide(frame, head)
        except Ambiguous:
            return True
        return False

    @staticmethod
    def pages_of(start, end):
        return set(range(start // PAGE_BYTES, (end - 1) // PAGE_BYTES + 1))

    def receive_fragment(self, frame, head, note):
        action, index, reason = self.decide(frame, head)
        if action == "whole":
            self.deliver_whole_fragment(frame, head, note)
            return
        if action == "duplicate":
            self.counters[CNT_DUPLICATE] += 1
            return
        if action == "abort":
            self.abort(index, reason)
            self.deliver_whole_fragment(frame, head, note)
            return

        self.counters[CNT_ABSORBED] += 1
        start, end = self.fragment_span(head)
        held = self.contexts[index].pages if action == "absorb" else set()
        new_pages = self.pages_of(start, end) - held
        if not head.good:
            # the context and pages taken at header time are given back at the frame's end,
            # before the next fragment's check
            self.counters[CNT_DROPPED] += 1
            return
        if action == "open":
            self.contexts[index] = Context(self.fragment_key(head), head.destination, self.now)
        context = self.contexts[index]
        context.pages |= new_pages
        self.free_pages -= len(new_pages)
        context.ranges = context.merged(start, end)
        context.data[start:end] = frame[head.l4_start:head.ip_end]
        if not head.more_fragments:
            context.total = end
        if context.total is not None and context.ranges == [[0, context.total]]:
            self.complete(index, note)

    def release(self, index):
        context = self.contexts[index]
        self.free_pages += len(context.pages)
        self.unsettled_pages += len(context.pages)
        self.unsettled_contexts += 1
        self.contexts[index] = None

    def abort(self, index, reason):
        context = self.contexts[index]
        self.counters[CNT_ABORTED] += 1
        source, local_index, ident, protocol = context.key
        for start, end in context.ranges:
            descriptor = range_descriptor(reason, protocol, local_index, ident, source, start,
                                          end - start, end == context.total)
            self.deliver(self.reasm_out, descriptor, context.data[start:end],
                         "range %d+%d reason %d" % (start, end - start, reason))
        if context.key in self.bypass:
            self.bypass.remove(context.key)
        self.bypass.append(context.key)
        if len(self.bypass) > BYPASS_ENTRIES:
            self.bypass.pop(0)
        self.release(index)

    def complete(self, index, note):
        context = self.contexts[index]
        self.counters[CNT_REASSEMBLED] += 1
        source, local_index, ident, protocol = context.key
        segment = bytes(context.data[:context.total])
        tcp = protocol == 6
        header_length = (segment[12] >> 4) * 4 if tcp else 8
        source_port = be16(segment, 0)
        destination_port = be16(segment, 2)
        sequence = be32(segment, 4) if tcp else 0
        flags = segment[13] if tcp else 0
        l4_error = int(not transport_sum_good(source, context.destination, L3_IPV4, protocol,
                                              segment))
        self.counters[CNT_L4_CSUM] += l4_error

        hit, bucket, way, hash_value = self.lookup(source, context.destination, local_index,
                                                   protocol, source_port, destination_port)
        status = 0
        if hit == HIT_ESTABLISHED:
            # frames of this entry that follow may be updated before or after the datagram
            self.datagram_entries.add((bucket, way))
            status = self.update(bucket, way, not l4_error, tcp, sequence,
                                 len(segment) - header_length, flags)
            payload = segment[header_length:]
        else:
            payload = segment
        queue, flow_tag = self.entry_fields(hit, bucket, way)
        descriptor = frame_descriptor(
            kind=KIND_DATAGRAM, stripped=int(hit == HIT_ESTABLISHED), hit=hit, l3=L3_IPV4,
            l4=L4_TCP if tcp else L4_UDP, l4_error=l4_error, status=status, queue=queue,
            flow_tag=flow_tag, hash_value=hash_value, sequence=sequence, length=len(payload))
        self.deliver(self.reasm_out, descriptor, payload, "datagram " + note)
        self.release(index)

    # registers

    def write(self, address, value, strobes=0xF):
        address &= 0xFFC
        if REG_DATA <= address < REG_DATA + 40:
            index = (address - REG_DATA) // 4
            mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
            self.data[index] = self.data[index] & ~mask & MASK32 | value & mask
            return OKAY
        if address == REG_CMD:
            self.cmd = value & MASK32
            self.command(value)
            return OKAY
        if self.readable(address):
            return OKAY
        return SLVERR

    @staticmethod
    def readable(address):
        return (address in (REG_ID, REG_PARAMS, REG_STATUS, REG_CMD, REG_CMD_RESULT)
                or REG_DATA <= address < REG_DATA + 40
                or REG_RESULT <= address < REG_RESULT + 32
                or REG_COUNTERS <= address < REG_COUNTERS + 64)

    def read(self, address):
        address &= 0xFFC
        if not self.readable(address):
            return 0, SLVERR
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_PARAMS:
            return PARAMS_VALUE, OKAY
        if address == REG_STATUS:
            return 1, OKAY
        if address == REG_CMD:
            return self.cmd, OKAY
        if address == REG_CMD_RESULT:
            return self.cmd_result, OKAY
        if address < REG_RESULT:
            return self.data[(address - REG_DATA) // 4], OKAY
        if address < REG_COUNTERS:
            return self.result[(address - REG_RESULT) // 4], OKAY
        return self.counters[(address - REG_COUNTERS) // 4] & MASK32, OKAY

    def data_value(self, first, words):
        return sum(self.data[first + i] << 32 * i for i in range(words))

    def command(self, value):
        opcode = value & 0xF
        way = value >> 4 & 3
        bucket = value >> 8 & 0xFF
        reason = 0
        if opcode == OP_INSTALL:
            reason = self.install(bucket, way)
        elif opcode == OP_REMOVE:
            self.table[bucket][way].key &= ~(1 << 63)
        elif opcode == OP_READ:
            entry = self.table[bucket][way]
            words = [entry.address >> 32 * i & MASK32 for i in range(4)]
            words += [entry.key & MASK32, entry.key >> 32, entry.context & MASK32,
                      entry.context >> 32]
            self.result = words
        elif opcode == OP_CREDIT:
            entry = self.table[bucket][way]
            credit = min((entry.context >> 12 & 0xFFFFF) + (self.data[0] & 0xFFFFF), 0xFFFFF)
            entry.context = entry.context & ~(0xFFFFF << 12) | credit << 12
        elif opcode == OP_SET_LOCAL:
            self.local = list(self.local)
            self.local[way] = (self.data_value(0, 4), bool(self.data[4] & 1))
        elif opcode == OP_SET_KEY:
            self.hash_key = b"".join(word.to_bytes(4, "big") for word in self.data)
        elif opcode == OP_SET_CONFIG:
            self.reasm_enable = bool(self.data[0] & 1)
            self.miss_queue = self.data[0] >> 8 & 0xFF
            self.timeout = self.data[1] & 0xFFFF
        else:
            reason = REJECT_OPCODE
        self.cmd_result = 1 | (2 | reason << 2 if reason else 0)

    def catch_command(self):
        """A core reset between a CMD write and its response: the command never finishes."""
        self.cmd_result = 0

    def install(self, bucket, way):
        ways = self.table[bucket]
        if ways[way].valid:
            return REJECT_WAY_IN_USE
        new = Entry(self.data_value(0, 4), self.data_value(4, 2) | 1 << 63, self.data_value(6, 2))
        for other in ways:
            if not other.valid or other.listening != new.listening:
                continue
            same = (other.local_index == new.local_index and other.protocol == new.protocol
                    and other.local_port == new.local_port)
            if not new.listening:
                same = same and other.address == new.address and other.remote_port == new.remote_port
            if same:
                return REJECT_DUPLICATE
        ways[way] = new
        return 0
