import ipaddress
import struct
import zlib

TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_PSH = 0x08
TCP_ACK = 0x10

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100

PROTO_TCP = 6
PROTO_UDP = 17

MIN_FRAME = 64


def address(text):
    return ipaddress.ip_address(text)


def mapped(addr):
    # every address is handled in its IPv6 form
    if addr.version == 4:
        return 0xFFFF << 32 | int(addr)
    return int(addr)


def ones_sum(data, start=0):
    if len(data) % 2:
        data = data + b"\0"
    total = start + sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data, start=0):
    return ~ones_sum(data, start) & 0xFFFF


def pseudo_header(src, dst, protocol, length):
    if src.version == 4:
        return src.packed + dst.packed + struct.pack("!BBH", 0, protocol, length)
    return src.packed + dst.packed + struct.pack("!IxxxB", length, protocol)


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame))


# transport headers

def tcp(src, dst, sport, dport, seq, payload=b"", flags=TCP_ACK, ack=0,
        window=8192, options=b"", bad_checksum=False):
    assert len(options) % 4 == 0
    offset = (20 + len(options)) // 4
    header = struct.pack("!HHIIBBHHH", sport, dport, seq & 0xFFFFFFFF, ack,
                         offset << 4, flags, window, 0, 0) + options
    segment = header + payload
    value = checksum(segment, ones_sum(pseudo_header(src, dst, PROTO_TCP, len(segment))))
    if bad_checksum:
        value ^= 0x0101
    return segment[:16] + struct.pack("!H", value) + segment[18:]


def udp(src, dst, sport, dport, payload=b"", checksum_kind="good"):
    length = 8 + len(payload)
    segment = struct.pack("!HHHH", sport, dport, length, 0) + payload
    if checksum_kind == "zero":
        return segment
    value = checksum(segment, ones_sum(pseudo_header(src, dst, PROTO_UDP, length)))
    if value == 0:
        value = 0xFFFF
    if checksum_kind == "bad":
        value ^= 0x0101
    return segment[:6] + struct.pack("!H", value) + segment[8:]


# network headers

def ipv4(src, dst, protocol, payload, ident=0, more_fragments=False, offset=0,
         dont_fragment=False, options=b"", ttl=64, total_length=None,
         bad_checksum=False):
    assert len(options) % 4 == 0 and offset % 8 == 0
    ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = ihl * 4 + len(payload)
    flags = offset // 8 | (0x2000 if more_fragments else 0) | (0x4000 if dont_fragment else 0)
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, total_length, ident, flags,
                         ttl, protocol, 0, src.packed, dst.packed) + options
    value = checksum(header)
    if bad_checksum:
        value ^= 0x0101
    return header[:10] + struct.pack("!H", value) + header[12:] + payload


def ipv6(src, dst, next_header, payload, payload_length=None, hop_limit=64):
    if payload_length is None:
        payload_length = len(payload)
    return struct.pack("!IHBB16s16s", 0x60000000, payload_length, next_header,
                       hop_limit, src.packed, dst.packed) + payload


def ip_packet(src, dst, protocol, segment, **options):
    if src.version == 4:
        return ipv4(src, dst, protocol, segment, **options)
    return ipv6(src, dst, protocol, segment, **options)


# link layer

def ethernet(packet, ethertype, vlan=None, dst_mac=b"\x02\x00\x00\x00\x00\x01",
             src_mac=b"\x02\x00\x00\x00\x00\x02"):
    header = dst_mac + src_mac
    if vlan is not None:
        header += struct.pack("!HH", ETH_VLAN, vlan)
    return header + struct.pack("!H", ethertype) + packet


def finish(body, bad_fcs=False, pad=True):
    """Pads a frame without FCS to the minimum size and appends the FCS."""
    if pad and len(body) < MIN_FRAME - 4:
        body = body + bytes(MIN_FRAME - 4 - len(body))
    check = fcs(body)
    if bad_fcs:
        check = bytes([check[0] ^ 0x80]) + check[1:]
    return body + check


def ip_frame(packet, version=4, vlan=None, bad_fcs=False, pad=True):
    ethertype = ETH_IPV4 if version == 4 else ETH_IPV6
    return finish(ethernet(packet, ethertype, vlan), bad_fcs, pad)


def tcp_frame(src, dst, sport, dport, seq, payload=b"", flags=TCP_ACK, vlan=None,
              ip_options=b"", tcp_options=b"", bad_l4=False, bad_ip=False,
              bad_fcs=False, ident=0, pad=True):
    segment = tcp(src, dst, sport, dport, seq, payload, flags, options=tcp_options,
                  bad_checksum=bad_l4)
    if src.version == 4:
        packet = ipv4(src, dst, PROTO_TCP, segment, ident=ident, options=ip_options,
                      bad_checksum=bad_ip)
    else:
        packet = ipv6(src, dst, PROTO_TCP, segment)
    return ip_frame(packet, src.version, vlan, bad_fcs, pad)


def udp_frame(src, dst, sport, dport, payload=b"", vlan=None, checksum_kind="good",
              ip_options=b"", bad_ip=False, bad_fcs=False, ident=0, pad=True):
    segment = udp(src, dst, sport, dport, payload, checksum_kind)
    if src.version == 4:
        packet = ipv4(src, dst, PROTO_UDP, segment, ident=ident, options=ip_options,
                      bad_checksum=bad_ip)
    else:
        packet = ipv6(src, dst, PROTO_UDP, segment)
    return ip_frame(packet, src.version, vlan, bad_fcs, pad)


def datagram(src, dst, protocol, sport, dport, payload, seq=0, flags=TCP_ACK,
             bad_l4=False):
    """Transport segment of a datagram that is to be fragmented."""
    if protocol == PROTO_TCP:
        return tcp(src, dst, sport, dport, seq, payload, flags, bad_checksum=bad_l4)
    return udp(src, dst, sport, dport, payload, "bad" if bad_l4 else "good")


def fragment(src, dst, protocol, segment, ident, pieces, vlan=None):
    """Cuts a segment into IPv4 fragments, one frame for each (offset, length).

    A piece that reaches the segment's end is the last fragment (MF clear).
    """
    frames = []
    for offset, length in pieces:
        end = min(offset + length, len(segment))
        last = end == len(segment)
        packet = ipv4(src, dst, protocol, segment[offset:end], ident=ident,
                      more_fragments=not last, offset=offset)
        frames.append(ip_frame(packet, 4, vlan))
    return frames


def even_pieces(length, size):
    return [(offset, size) for offset in range(0, length, size)]


def non_ip_frame(length, ethertype=0x88B5, vlan=None, fill=0x5A):
    body = ethernet(bytes((fill + i) & 0xFF for i in range(length - 18)), ethertype, vlan)
    return finish(body[:length - 4])


def pattern(length, seed=0):
    return bytes((seed * 7 + i * 13 + (i >> 8)) & 0xFF for i in range(length))
