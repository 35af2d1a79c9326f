#!/usr/bin/env python3
"""Toeplitz hash vectors for the flow_hash unit bench.

Usage: flow_hash_vectors.py OUT_DIR [SEED]

The hash function is first checked on the RSS verification suite (IPv4 and IPv6,
addresses and ports), whose key and results are typed in below. The IPv6 cases
use the same input string as the established probe, so they also go to the bench
as they are. IPv4 inputs differ from standard RSS because the block maps
addresses to ::ffff:a.b.c.d, so their expected values come from this function.
"""

import ipaddress
import random
import sys
from pathlib import Path

RSS_KEY = bytes.fromhex("6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa")

# (destination, destination port, source, source port, hash of addresses, hash with ports)
RSS_IPV4 = [
    ("161.142.100.80", 1766, "66.9.149.187", 2794, 0x323E8FC2, 0x51CCC178),
    ("65.69.140.83", 4739, "199.92.111.2", 14230, 0xD718262A, 0xC626B0EA),
    ("12.22.207.184", 38024, "24.19.198.95", 12898, 0xD2D0A5DE, 0x5C2B394A),
    ("209.142.163.6", 2217, "38.27.205.30", 48228, 0x82989176, 0xAFC7327F),
    ("202.188.127.2", 1303, "153.39.163.191", 44251, 0x5D1809C5, 0x10E828A2),
]
RSS_IPV6 = [
    ("3ffe:2501:200:3::1", 1766, "3ffe:2501:200:1fff::7", 2794, 0x2CC18CD5, 0x40207D3D),
    ("ff02::1", 4739, "3ffe:501:8::260:97ff:fe40:efab", 14230, 0x0F0C461C, 0xDDE51BBF),
    ("fe80::200:f8ff:fe21:67cf", 38024, "3ffe:1900:4545:3:200:f8ff:fe21:67cf", 44251, 0x4B61E985, 0x02D1FEEF),
]


def toeplitz(key, data):
    """Bit i of the input, from the most significant bit, adds key bits i to i + 31."""
    key_value = int.from_bytes(key, "big")
    key_bits = 8 * len(key)
    data_value = int.from_bytes(data, "big")
    data_bits = 8 * len(data)
    result = 0
    for i in range(data_bits):
        if data_value >> (data_bits - 1 - i) & 1:
            result ^= key_value >> (key_bits - 32 - i) & 0xFFFFFFFF
    return result


def established(source, destination, source_port, destination_port):
    return (source.to_bytes(16, "big") + destination.to_bytes(16, "big")
            + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big"))


def listening(protocol, local_index, local_port):
    return bytes(16) + (protocol << 2 | local_index).to_bytes(16, "big") + bytes(2) + local_port.to_bytes(2, "big")


def check_rss():
    for destination, destination_port, source, source_port, plain, with_ports in RSS_IPV4 + RSS_IPV6:
        src = ipaddress.ip_address(source).packed
        dst = ipaddress.ip_address(destination).packed
        ports = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
        assert toeplitz(RSS_KEY, src + dst) == plain, (source, destination)
        assert toeplitz(RSS_KEY, src + dst + ports) == with_ports, (source, destination)


def mapped(text):
    address = ipaddress.ip_address(text)
    return 0xFFFF << 32 | int(address) if address.version == 4 else int(address)


def main():
    check_rss()
    out = Path(sys.argv[1])
    random.seed(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    out.mkdir(parents=True, exist_ok=True)

    keys = [RSS_KEY, bytes(random.randrange(256) for _ in range(40))]
    local = [mapped("10.0.0.1"), mapped("2001:db8::1"), mapped("192.0.2.77"), random.randrange(1 << 128)]

    # kind, key set, source, destination, ports, protocol, local index, lookup, context
    lines = []

    def frame(key_set, source, destination, source_port, destination_port, protocol, local_index, lookup):
        hash_value = toeplitz(keys[key_set], established(source, destination, source_port, destination_port))
        bucket = toeplitz(keys[key_set], listening(protocol, local_index, destination_port)) & 0xFF
        lines.append("0 %x %032x %032x %04x %04x %02x %x %x 0 %08x %02x" % (
            key_set, source, destination, source_port, destination_port, protocol, local_index, lookup,
            hash_value if lookup else 0, bucket))
        return hash_value

    def rejoin(key_set, source4, local_index, protocol, source_port, destination_port, context):
        source = 0xFFFF << 32 | source4
        destination = local[local_index]
        hash_value = toeplitz(keys[key_set], established(source, destination, source_port, destination_port))
        bucket = toeplitz(keys[key_set], listening(protocol, local_index, destination_port)) & 0xFF
        lines.append("1 %x %032x %032x %04x %04x %02x %x 1 %x %08x %02x" % (
            key_set, source, destination, source_port, destination_port, protocol, local_index, context,
            hash_value, bucket))

    # the rss ipv6 suite is the established probe's own layout
    for destination, destination_port, source, source_port, _, with_ports in RSS_IPV6:
        value = frame(0, mapped(source), mapped(destination), source_port, destination_port, 6, 1, 1)
        assert value == with_ports
    for destination, destination_port, source, source_port, _, _ in RSS_IPV4:
        frame(0, mapped(source), mapped(destination), source_port, destination_port, 6, 0, 1)

    # single input bits walk the whole key
    for bit in range(288):
        value = 1 << (287 - bit)
        frame(1, value >> 160, value >> 32 & ((1 << 128) - 1), value >> 16 & 0xFFFF, value & 0xFFFF,
              17, bit % 4, 1)

    for _ in range(300):
        key_set = random.randrange(2)
        if random.randrange(3):
            source = random.choice((mapped("198.51.100.%d" % random.randrange(256)), random.randrange(1 << 128)))
            frame(key_set, source, random.choice(local), random.randrange(65536), random.randrange(65536),
                  random.choice((6, 17)), random.randrange(4), random.randrange(4) > 0)
        else:
            rejoin(key_set, random.randrange(1 << 32), random.randrange(4), random.choice((6, 17)),
                   random.randrange(65536), random.randrange(65536), random.randrange(8))

    (out / "hash.txt").write_text("\n".join(lines) + "\n")
    (out / "hash_keys.hex").write_text("\n".join(key.hex() for key in keys) + "\n")
    (out / "hash_local.hex").write_text("\n".join("%032x" % value for value in local) + "\n")
    print("%d requests" % len(lines))


if __name__ == "__main__":
    main()
