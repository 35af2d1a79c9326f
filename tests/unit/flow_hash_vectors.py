#!/usr/bin/env python3
import argparse
import ipaddress
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import palmas_model as pm  # noqa: E402

# key and results of the RSS verification suite
RSS_KEY = bytes.fromhex("6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa")

# destination, destination port, source, source port, hash of the addresses, hash with the ports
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

STRING_BYTES = 36


def main():
    parser = argparse.ArgumentParser(description="Toeplitz vectors from the reference model for the hash unit bench")
    parser.add_argument("out")
    parser.add_argument("seed", type=int, nargs="?", default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    lines = []

    def add(key, text, expected=None):
        # a shorter input hashes as the full string with zeros after it
        text = text + bytes(STRING_BYTES - len(text))
        value = pm.toeplitz(key, text)
        if expected is not None and value != expected:
            sys.exit("model toeplitz gives %08x for %s, the suite %08x" % (value, text.hex(), expected))
        lines.append("%s %s %08x" % (key.hex(), text.hex(), value))

    # published suite, with and without ports; the ipv6 one with ports is the established string
    for destination, destination_port, source, source_port, plain, with_ports in RSS_IPV4 + RSS_IPV6:
        addresses = ipaddress.ip_address(source).packed + ipaddress.ip_address(destination).packed
        ports = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
        add(RSS_KEY, addresses, plain)
        add(RSS_KEY, addresses + ports, with_ports)

    # one string bit at a time over the whole key
    key = random.randbytes(40)
    for bit in range(8 * STRING_BYTES):
        add(key, (1 << (8 * STRING_BYTES - 1 - bit)).to_bytes(STRING_BYTES, "big"))

    # listening strings and random strings
    for _ in range(100):
        add(random.randbytes(40), pm.listening_input(random.randrange(256), random.randrange(4),
                                                      random.randrange(65536)))
    for _ in range(200):
        add(random.randbytes(40), random.randbytes(STRING_BYTES))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "vectors.txt").write_text("\n".join(lines) + "\n")
    print("%d vectors" % len(lines))


if __name__ == "__main__":
    main()
