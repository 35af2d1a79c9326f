#!/usr/bin/env python3
"""Frames and expected header and end-of-frame records for the front-end unit benches.

Usage: hdr_extract_frames.py OUT_DIR [SEED]

The reference below follows the interface manual (Parsing, Frame errors) and the
front-end section of the microarchitecture manual, and is written apart from the RTL.
"""

import random
import struct
import sys
import zlib
from pathlib import Path

L3_OTHER, L3_IPV4, L3_IPV6 = 0, 1, 2
L4_OTHER, L4_TCP, L4_UDP = 0, 1, 2

LOCAL_SETS = [
    # (address, enable) for local registers 0 to 3
    [(0xFFFF0A000001, 1), (0x20010DB8 << 96 | 1, 1), (0xFFFF0A000002, 0), (0xFFFF0A000003, 1)],
    [(0x20010DB8 << 96 | 0x99, 0), (0xFFFF0A000003, 1), (0x20010DB8 << 96 | 1, 1), (0xFFFF0A000003, 1)],
]

LOCAL_V4 = ["10.0.0.1", "10.0.0.2", "10.0.0.3", "10.9.9.9"]
LOCAL_V6 = [0x20010DB8 << 96 | 1, 0x20010DB8 << 96 | 0x99, 0x20010DB8 << 96 | 7]


def v4(text):
    return bytes(int(part) for part in text.split("."))


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fcs(data):
    return struct.pack("<I", zlib.crc32(data))


# frame building

def ipv4_header(src, dst, protocol, payload_length, ihl=5, ident=0, flags=0, offset=0,
                total_length=None, good=True):
    options = bytes(random.randrange(256) for _ in range(4 * (ihl - 5)))
    length = 4 * ihl + payload_length if total_length is None else total_length
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, length, ident,
                         flags << 13 | offset, 64, protocol, 0, src, dst) + options
    value = ~ones_sum(header) & 0xFFFF
    if not good:
        value ^= 0x0800
    return header[:10] + struct.pack("!H", value) + header[12:]


def ipv6_header(src, dst, next_header, payload_length):
    return struct.pack("!IHBB16s16s", 6 << 28, payload_length, next_header, 64,
                       src.to_bytes(16, "big"), dst.to_bytes(16, "big"))


def pseudo(l3, src, dst, protocol, length):
    if l3 == L3_IPV4:
        return src + dst + struct.pack("!BBH", 0, protocol, length)
    return src.to_bytes(16, "big") + dst.to_bytes(16, "big") + struct.pack("!IxxxB", length, protocol)


def tcp_segment(sport, dport, seq, flags, payload, doff=5):
    options = bytes(random.randrange(256) for _ in range(4 * (doff - 5)))
    return struct.pack("!HHIIBBHHH", sport, dport, seq, 0, doff << 4, flags, 4096, 0, 0) \
        + options + payload


def udp_segment(sport, dport, payload):
    return struct.pack("!HHHH", sport, dport, 8 + len(payload), 0) + payload


def with_checksum(segment, protocol, pseudo_bytes, kind="good"):
    where = 16 if protocol == 6 else 6
    if kind == "zero":
        return segment
    value = ~ones_sum(pseudo_bytes + segment) & 0xFFFF
    if protocol == 17 and value == 0:
        value = 0xFFFF
    if kind == "bad":
        value ^= 0x0101
    return segment[:where] + struct.pack("!H", value) + segment[where + 2:]


def ethernet(ethertype, body, vlan=False, pad_to=60):
    head = bytes.fromhex("02aabbccddee021122334455")
    if vlan:
        head += struct.pack("!HH", 0x8100, random.randrange(4096))
    frame = head + struct.pack("!H", ethertype) + body
    if len(frame) < pad_to:
        frame += bytes(random.randrange(256) for _ in range(pad_to - len(frame)))
    return frame


def ip_frame(l3=L3_IPV4, protocol=6, vlan=False, ihl=5, doff=5, payload=b"", src=None, dst=None,
             sport=None, dport=None, seq=None, tcp_flags=0x10, l4_sum="good", ip_good=True,
             ident=0, frag_flags=0, frag_offset=0, total_length=None, ipv6_length=None,
             pad_to=60, segment=None):
    sport = random.randrange(65536) if sport is None else sport
    dport = random.randrange(65536) if dport is None else dport
    seq = random.randrange(1 << 32) if seq is None else seq
    if l3 == L3_IPV4:
        src = v4(src or "192.168.%d.%d" % (random.randrange(256), random.randrange(256)))
        dst = v4(dst or random.choice(LOCAL_V4))
    else:
        src = src if src is not None else 0xFE80 << 112 | random.randrange(1 << 64)
        dst = dst if dst is not None else random.choice(LOCAL_V6)
    if segment is None:
        if protocol == 6:
            segment = tcp_segment(sport, dport, seq, tcp_flags, payload, doff)
        elif protocol == 17:
            segment = udp_segment(sport, dport, payload)
        else:
            segment = payload
        if protocol in (6, 17):
            segment = with_checksum(segment, protocol, pseudo(l3, src, dst, protocol, len(segment)), l4_sum)
    if l3 == L3_IPV4:
        body = ipv4_header(src, dst, protocol, len(segment), ihl, ident, frag_flags, frag_offset,
                           total_length, ip_good) + segment
        return ethernet(0x0800, body, vlan, pad_to)
    length = len(segment) if ipv6_length is None else ipv6_length
    return ethernet(0x86DD, ipv6_header(src, dst, protocol, length) + segment, vlan, pad_to)


# reference classification

class Record:
    def __init__(self):
        self.l3 = L3_OTHER
        self.l4 = L4_OTHER
        self.vlan = 0
        self.fragment = 0
        self.first_fragment = 0
        self.cut = False
        self.needed = 0
        self.header_end = 0
        self.l3_offset = 14
        self.l4_offset = 0
        self.payload_offset = 0
        self.ip_end = 0
        self.protocol = 0
        self.src = 0
        self.dst = 0
        self.ident = 0
        self.frag_offset = 0
        self.frag_more = 0
        self.ports_known = False
        self.tcp_known = False
        self.src_port = 0
        self.dst_port = 0
        self.seq = 0
        self.syn = 0
        self.fin = 0


def be16(frame, at):
    return frame[at] << 8 | frame[at + 1]


def classify(frame):
    """Header classes as the parsing rules give them. A header that ends at byte
    e needs the frame to reach e + 4, since the fcs follows it."""
    size = len(frame)
    head = Record()

    def reaches(end):
        head.needed = max(head.needed, end + 3)
        if size >= end + 4:
            return True
        head.cut = True
        return False

    if not reaches(14):
        return head
    position = 14
    if be16(frame, 12) == 0x8100:
        head.vlan = 1
        position = 18
        if not reaches(18):
            return head
    head.l3_offset = position
    head.l4_offset = position
    head.payload_offset = position
    head.header_end = position
    ethertype = be16(frame, position - 2)
    if ethertype not in (0x0800, 0x86DD):
        return head
    if not reaches(position + 1):
        return head
    version = frame[position] >> 4
    if ethertype == 0x0800:
        ihl = frame[position] & 0xF
        if version != 4 or ihl < 5:
            return head
        start = position + 4 * ihl
        if not reaches(start):
            return head
        head.l3 = L3_IPV4
        head.ip_end = position + be16(frame, position + 2)
        head.ident = be16(frame, position + 4)
        flags = be16(frame, position + 6)
        head.frag_more = flags >> 13 & 1
        head.frag_offset = flags & 0x1FFF
        head.fragment = int(head.frag_more or head.frag_offset != 0)
        head.first_fragment = int(head.frag_more and head.frag_offset == 0)
        head.protocol = frame[position + 9]
        head.src = 0xFFFF << 32 | int.from_bytes(frame[position + 12:position + 16], "big")
        head.dst = 0xFFFF << 32 | int.from_bytes(frame[position + 16:position + 20], "big")
    else:
        if version != 6:
            return head
        start = position + 40
        if not reaches(start):
            return head
        head.l3 = L3_IPV6
        head.ip_end = position + 40 + be16(frame, position + 4)
        head.protocol = frame[position + 6]
        head.src = int.from_bytes(frame[position + 8:position + 24], "big")
        head.dst = int.from_bytes(frame[position + 24:position + 40], "big")
    head.l4_offset = start
    head.payload_offset = start
    head.header_end = start

    if head.fragment:
        head.l4 = {6: L4_TCP, 17: L4_UDP}.get(head.protocol, L4_OTHER)
        if not head.first_fragment or head.l4 == L4_OTHER:
            return head
        # a first fragment is held until its transport header is in, but is never cut by it
        if head.protocol == 6:
            if size < start + 17:
                head.needed = size - 1
                return head
            head.needed = max(head.needed, start + 16)
            length = (frame[start + 12] >> 4) * 4
            head.payload_offset = start + length
            if length >= 20:
                head.needed = min(max(head.needed, start + length + 3), size - 1)
                head.ports_known = head.tcp_known = size >= start + length + 4
        else:
            head.payload_offset = start + 8
            head.needed = min(max(head.needed, start + 11), size - 1)
            head.ports_known = size >= start + 12
        return head

    if head.protocol == 6:
        if not reaches(start + 13):
            return head
        length = (frame[start + 12] >> 4) * 4
        if length < 20 or start + length > head.ip_end:
            return head
        if not reaches(start + length):
            return head
        head.l4 = L4_TCP
        head.tcp_known = True
    elif head.protocol == 17:
        length = 8
        if start + length > head.ip_end:
            return head
        if not reaches(start + length):
            return head
        head.l4 = L4_UDP
    else:
        return head
    head.header_end = start + length
    head.payload_offset = start + length
    head.ports_known = True
    return head


def fill_transport(head, frame):
    start = head.l4_offset
    if head.ports_known:
        head.src_port = be16(frame, start)
        head.dst_port = be16(frame, start + 2)
    if head.tcp_known:
        head.seq = int.from_bytes(frame[start + 4:start + 8], "big")
        head.fin = frame[start + 13] & 1
        head.syn = frame[start + 13] >> 1 & 1


def expected(frame, tuser, local):
    head = classify(frame)
    fill_transport(head, frame)
    size = len(frame)
    end = size - 4

    length_error = int(size < 64 or head.cut or (head.l3 != L3_OTHER and head.ip_end > end))
    late = (size - 1) // 32 <= (head.header_end - 1) // 32
    short = int(head.cut or (length_error and late))

    local_hit, local_index = 0, 0
    if head.l3 != L3_OTHER:
        for index, (value, enable) in enumerate(local):
            if enable and value == head.dst:
                local_hit, local_index = 1, index
                break
    lookup = int(head.l4 != L4_OTHER and not head.fragment and local_hit and not short)

    ip_error = 0
    if head.l3 == L3_IPV4:
        ip_error = int(ones_sum(frame[head.l3_offset:head.l4_offset]) != 0xFFFF)
    l4_error = 0
    if head.l4 != L4_OTHER and not head.fragment and not length_error:
        segment = frame[head.l4_offset:head.ip_end]
        if head.l3 == L3_IPV4:
            source, destination = (head.src & 0xFFFFFFFF).to_bytes(4, "big"), (head.dst & 0xFFFFFFFF).to_bytes(4, "big")
        else:
            source, destination = head.src, head.dst
        if head.l4 == L4_UDP and segment[6:8] == b"\0\0":
            l4_error = int(head.l3 != L3_IPV4)
        else:
            l4_error = int(ones_sum(pseudo(head.l3, source, destination, head.protocol, len(segment))
                                    + segment) != 0xFFFF)
    partial = 0
    check_partial = head.fragment and not length_error
    if check_partial:
        partial = ones_sum(frame[head.l4_offset:head.ip_end])
    fcs_error = int(zlib.crc32(frame) != 0x2144DF1C)

    decision_beat = (size - 1) // 32 if head.cut else min(head.needed // 32, (size - 1) // 32)
    return head, dict(
        length_error=length_error, short=short, local_hit=local_hit, local_index=local_index,
        lookup=lookup, ip_error=ip_error, l4_error=l4_error, partial=partial,
        check_partial=int(check_partial), fcs_error=fcs_error, mac_error=int(tuser),
        decision_beat=decision_beat)


# packed records, most significant field first as in palmas_pkg

HDR_FIELDS = [
    ("frame_id", 4), ("l3", 2), ("l4", 2), ("vlan", 1), ("fragment", 1), ("short_header", 1),
    ("local_hit", 1), ("local_index", 2), ("lookup", 1), ("src_addr", 128), ("dst_addr", 128),
    ("protocol", 8), ("src_port", 16), ("dst_port", 16), ("tcp_seq", 32), ("tcp_syn", 1),
    ("tcp_fin", 1), ("l3_offset", 8), ("l4_offset", 8), ("payload_offset", 8), ("ip_end", 16),
    ("ip_ident", 16), ("frag_offset", 13), ("frag_more", 1),
]

FEND_FIELDS = [
    ("frame_id", 4), ("frame_length", 16), ("fcs_error", 1), ("mac_error", 1), ("length_error", 1),
    ("ip_csum_error", 1), ("l4_csum_error", 1), ("l4_partial_sum", 16),
]


def pack(fields, values, checked):
    value, mask = 0, 0
    for name, width in fields:
        value = value << width | (values.get(name, 0) & ((1 << width) - 1))
        mask = mask << width | (((1 << width) - 1) if name in checked else 0)
    return value, mask


def records(index, frame, tuser, local):
    head, facts = expected(frame, tuser, local)
    ip = head.l3 != L3_OTHER
    values = dict(
        frame_id=index % 16, l3=head.l3, l4=head.l4, vlan=head.vlan,
        fragment=head.fragment if head.l3 == L3_IPV4 else 0, short_header=facts["short"],
        local_hit=facts["local_hit"], local_index=facts["local_index"], lookup=facts["lookup"],
        src_addr=head.src, dst_addr=head.dst, protocol=head.protocol, src_port=head.src_port,
        dst_port=head.dst_port, tcp_seq=head.seq, tcp_syn=head.syn, tcp_fin=head.fin,
        l3_offset=head.l3_offset, l4_offset=head.l4_offset, payload_offset=head.payload_offset,
        ip_end=min(head.ip_end, 0xFFFF), ip_ident=head.ident, frag_offset=head.frag_offset,
        frag_more=head.frag_more)
    checked = {"frame_id", "l3", "l4", "vlan", "fragment", "short_header", "local_hit", "lookup"}
    if facts["local_hit"]:
        checked.add("local_index")
    if ip:
        checked |= {"l3_offset", "src_addr", "dst_addr", "protocol", "l4_offset", "ip_end"}
    # the transport payload start, where a transport header is read
    if (head.l4 != L4_OTHER and not head.fragment) or (head.first_fragment and head.l4 != L4_OTHER):
        checked.add("payload_offset")
    if head.l3 == L3_IPV4:
        checked |= {"ip_ident", "frag_offset", "frag_more"}
    if head.ports_known:
        checked |= {"src_port", "dst_port"}
    if head.tcp_known:
        checked |= {"tcp_seq", "tcp_syn", "tcp_fin"}
    hdr = pack(HDR_FIELDS, values, checked)

    fend_values = dict(
        frame_id=index % 16, frame_length=len(frame), fcs_error=facts["fcs_error"],
        mac_error=facts["mac_error"], length_error=facts["length_error"],
        ip_csum_error=facts["ip_error"], l4_csum_error=facts["l4_error"],
        l4_partial_sum=facts["partial"])
    fend_checked = {name for name, _ in FEND_FIELDS}
    if not facts["check_partial"]:
        fend_checked.discard("l4_partial_sum")
    fend = pack(FEND_FIELDS, fend_values, fend_checked)
    return hdr, fend, facts, head


# frame set

def finish(frame, bad_fcs=False):
    tail = fcs(frame)
    if bad_fcs:
        tail = bytes([tail[0] ^ 0x40]) + tail[1:]
    return frame + tail


def frame_set():
    cases = []

    def add(frame, tuser=0, bad_fcs=False, local_set=0, note=""):
        cases.append((finish(frame, bad_fcs), tuser, local_set, note))

    rand = random.randrange
    payload = lambda n: bytes(rand(256) for _ in range(n))

    # minimum frames of every class, with and without a tag
    for vlan in (False, True):
        add(ip_frame(protocol=6, vlan=vlan, dst="10.0.0.1"), note="tcp4 min")
        add(ip_frame(protocol=17, vlan=vlan, dst="10.0.0.3", payload=payload(4)), note="udp4 min")
        add(ip_frame(protocol=17, vlan=vlan, dst="10.0.0.1", l4_sum="zero"), note="udp4 zero sum")
        add(ip_frame(l3=L3_IPV6, protocol=17, vlan=vlan, l4_sum="zero"), note="udp6 zero sum")
        add(ip_frame(protocol=1, vlan=vlan, payload=payload(20)), note="icmp4")
        add(ip_frame(l3=L3_IPV6, protocol=6, vlan=vlan, dst=LOCAL_V6[0]), note="tcp6 min")
        add(ip_frame(l3=L3_IPV6, protocol=58, vlan=vlan, payload=payload(8)), note="icmp6")
        add(ip_frame(l3=L3_IPV6, protocol=0, vlan=vlan, payload=payload(16)), note="ipv6 hop by hop")
        add(ip_frame(l3=L3_IPV6, protocol=44, vlan=vlan, payload=payload(16)), note="ipv6 fragment header")
        add(ethernet(0x0806, payload(28), vlan), note="arp")
        add(ethernet(0x88A8, payload(40), vlan), note="other tag")
        add(ethernet(0x8100, payload(40), vlan), note="second tag")
        header = bytearray(ip_frame(protocol=6, vlan=vlan, dst="10.0.0.1"))
        version_at = 18 if vlan else 14
        add(bytes(header[:version_at]) + bytes([0x65]) + bytes(header[version_at + 1:]), note="ipv4 type, version 6")
        add(bytes(header[:version_at]) + bytes([0x44]) + bytes(header[version_at + 1:]), note="ipv4 type, ihl 4")
        header = bytearray(ip_frame(l3=L3_IPV6, protocol=17, vlan=vlan))
        add(bytes(header[:version_at]) + bytes([0x45]) + bytes(header[version_at + 1:]), note="ipv6 type, version 4")

    # every ihl and data offset
    for ihl in range(5, 16):
        for doff in (5, 8, 15):
            add(ip_frame(protocol=6, ihl=ihl, doff=doff, vlan=rand(2) == 1, dst="10.0.0.1",
                         payload=payload(rand(40)), tcp_flags=rand(256)), note="ihl %d doff %d" % (ihl, doff))
        add(ip_frame(protocol=17, ihl=ihl, vlan=rand(2) == 1, dst="10.0.0.3", payload=payload(rand(30))),
            note="udp ihl %d" % ihl)
    for doff in range(0, 16):
        add(ip_frame(protocol=6, doff=max(doff, 5), segment=None if doff >= 5 else
                     tcp_segment(1, 2, 3, 0x12, b"", 5)[:12] + bytes([doff << 4]) + bytes(7),
                     dst="10.0.0.1"), note="doff %d" % doff)

    # transport header larger than the ip payload, ip length shorter than the ip header
    add(ip_frame(protocol=6, doff=10, total_length=20 + 24, dst="10.0.0.1", pad_to=80), note="tcp past ip end")
    add(ip_frame(protocol=17, total_length=20 + 6, dst="10.0.0.1"), note="udp past ip end")
    add(ip_frame(protocol=6, total_length=12, dst="10.0.0.1"), note="ip length under header")
    add(ip_frame(l3=L3_IPV6, protocol=6, ipv6_length=12, dst=LOCAL_V6[0], pad_to=100), note="tcp6 past ip end")

    # padding behind short payloads, and ip payloads running past the frame
    for length in (0, 1, 5, 6, 25):
        add(ip_frame(protocol=6, payload=payload(length), dst="10.0.0.1"), note="tcp pad %d" % length)
        add(ip_frame(protocol=17, payload=payload(length), dst="10.0.0.3"), note="udp pad %d" % length)
    add(ip_frame(protocol=6, total_length=200, dst="10.0.0.1"), note="ip length past frame")
    add(ip_frame(protocol=17, total_length=65535, vlan=True, dst="10.0.0.3"), note="ip length 65535")
    add(ip_frame(l3=L3_IPV6, protocol=17, ipv6_length=65535, vlan=True), note="ipv6 length 65535")
    add(ip_frame(protocol=6, total_length=47, dst="10.0.0.1", payload=payload(7), pad_to=66),
        note="ip end inside fcs")

    # errors
    add(ip_frame(protocol=6, ip_good=False, dst="10.0.0.1"), note="ip sum bad")
    add(ip_frame(protocol=6, l4_sum="bad", dst="10.0.0.1", payload=payload(33)), note="tcp sum bad")
    add(ip_frame(protocol=17, l4_sum="bad", dst="10.0.0.3", payload=payload(9)), note="udp sum bad")
    add(ip_frame(l3=L3_IPV6, protocol=6, l4_sum="bad", payload=payload(3)), note="tcp6 sum bad")
    add(ip_frame(protocol=6, dst="10.0.0.1"), bad_fcs=True, note="fcs bad")
    add(ip_frame(protocol=6, dst="10.0.0.1"), tuser=1, note="mac error")

    # fragments
    for vlan in (False, True):
        for protocol in (6, 17, 1):
            add(ip_frame(protocol=protocol, vlan=vlan, frag_flags=1, ident=rand(65536), dst="10.0.0.1",
                         payload=payload(24)), note="first fragment %d" % protocol)
            add(ip_frame(protocol=protocol, vlan=vlan, frag_flags=1, frag_offset=3, ident=rand(65536),
                         dst="10.0.0.3", segment=payload(40)), note="middle fragment %d" % protocol)
            add(ip_frame(protocol=protocol, vlan=vlan, frag_flags=0, frag_offset=9, dst="10.0.0.1",
                         segment=payload(rand(60) + 1)), note="last fragment %d" % protocol)
    add(ip_frame(protocol=6, ihl=15, vlan=True, frag_flags=1, doff=15, dst="10.0.0.1",
                 payload=payload(8)), note="first fragment late header")
    add(ip_frame(protocol=6, ihl=10, frag_flags=1, dst="10.0.0.1", payload=payload(8)),
        note="first fragment at 54")
    add(ip_frame(protocol=6, frag_flags=1, segment=bytes(12) + bytes([0x30]) + bytes(3), dst="10.0.0.1"),
        note="first fragment small offset")

    # local addresses from both setting sets
    for local_set in (0, 1):
        for dst in LOCAL_V4:
            add(ip_frame(protocol=6, dst=dst, payload=payload(rand(20))), local_set=local_set, note="local " + dst)
        for dst in LOCAL_V6:
            add(ip_frame(l3=L3_IPV6, protocol=17, dst=dst, payload=payload(rand(20))), local_set=local_set,
                note="local6")

    # a frame cut at every length, for templates whose headers reach far
    templates = [
        ip_frame(protocol=6, ihl=15, doff=15, vlan=True, dst="10.0.0.1", payload=payload(10)),
        ip_frame(protocol=6, ihl=5, doff=5, dst="10.0.0.1", payload=payload(10)),
        ip_frame(l3=L3_IPV6, protocol=17, vlan=True, payload=payload(6)),
        ip_frame(protocol=17, ihl=7, frag_flags=1, dst="10.0.0.1", payload=payload(6)),
        ip_frame(protocol=6, ihl=12, frag_flags=1, dst="10.0.0.1", doff=12, payload=payload(6)),
    ]
    for template in templates:
        for cut in range(1, len(template) + 1):
            add(template[:cut - 4] if cut > 4 else template[:cut], note="cut %d" % cut)

    # headers that end two bytes before a beat boundary
    add(ip_frame(protocol=6, doff=7, dst="10.0.0.1", pad_to=0), note="header end at 62")
    add(ip_frame(protocol=6, doff=7, dst="10.0.0.1", payload=payload(1), pad_to=0), note="header end at 62, one more")

    # long frames
    for length in (100, 500, 1500, 9000):
        add(ip_frame(protocol=6, vlan=rand(2) == 1, doff=rand(11) + 5, dst="10.0.0.1", payload=payload(length)),
            note="long %d" % length)
        add(ip_frame(l3=L3_IPV6, protocol=17, dst=LOCAL_V6[0], payload=payload(length)), note="long6 %d" % length)

    # random mixture
    for _ in range(400):
        kind = rand(6)
        vlan = rand(2) == 1
        if kind < 3:
            frame = ip_frame(protocol=random.choice((6, 17, 6, 1)), vlan=vlan, ihl=5 + rand(3) * rand(5),
                             doff=5 + rand(11), dst=random.choice(LOCAL_V4), payload=payload(rand(120)),
                             l4_sum=random.choice(("good", "good", "bad", "zero")), ip_good=rand(8) > 0,
                             frag_flags=int(rand(6) == 0), frag_offset=rand(4) * int(rand(4) == 0),
                             tcp_flags=rand(256))
        elif kind < 5:
            frame = ip_frame(l3=L3_IPV6, protocol=random.choice((6, 17, 58)), vlan=vlan,
                             doff=5 + rand(11), dst=random.choice(LOCAL_V6), payload=payload(rand(120)),
                             l4_sum=random.choice(("good", "good", "bad", "zero")))
        else:
            frame = ethernet(rand(65536), payload(rand(100)), vlan)
        if rand(10) == 0:
            frame = frame[:rand(len(frame)) + 1]
        add(frame, tuser=int(rand(20) == 0), bad_fcs=rand(10) == 0, local_set=rand(2))
    return cases


def main():
    out = Path(sys.argv[1])
    random.seed(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    out.mkdir(parents=True, exist_ok=True)
    cases = frame_set()
    stream, hdr_lines, fend_lines, info_lines = [], [], [], []
    for index, (frame, tuser, local_set, note) in enumerate(cases):
        (hdr, hdr_mask), (fend, fend_mask), facts, _ = records(index, frame, tuser, LOCAL_SETS[local_set])
        stream += [len(frame) >> 8, len(frame) & 0xFF, tuser | local_set << 1] + list(frame)
        hdr_lines.append("%0104x %0104x" % (hdr, hdr_mask))
        fend_lines.append("%011x %011x" % (fend, fend_mask))
        info_lines.append("%d %s" % (facts["decision_beat"], note or "random"))
    (out / "frames.hex").write_text("".join("%02x\n" % byte for byte in stream))
    (out / "hdr.hex").write_text("\n".join(line.replace(" ", "") for line in hdr_lines) + "\n")
    (out / "fend.hex").write_text("\n".join(line.replace(" ", "") for line in fend_lines) + "\n")
    (out / "decision.hex").write_text("".join("%x\n" % int(line.split()[0]) for line in info_lines))
    (out / "notes.txt").write_text("\n".join(info_lines) + "\n")
    locals_hex = []
    for local in LOCAL_SETS:
        for value, enable in local:
            locals_hex.append("%033x" % (enable << 128 | value))
    (out / "local.hex").write_text("\n".join(locals_hex) + "\n")
    (out / "count.txt").write_text("%d %d\n" % (len(cases), len(stream)))
    print("%d frames, %d bytes" % (len(cases), len(stream)))


if __name__ == "__main__":
    main()
