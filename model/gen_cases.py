#!/usr/bin/env python3
import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames as fr  # noqa: E402
import palmas_model as pm  # noqa: E402
from casefile import (Case, DOMAIN_CORE, DOMAIN_CFG, DOMAIN_FAB, FULL, OP_READY,  # noqa: E402
                      OP_RESET, OP_WRITE)
from flows import (Flow, LOCAL_ADDRESSES, RSS_KEY, credit, install, read_busy_flow,  # noqa: E402
                   read_counters, read_entry, read_flow, remove, set_config, set_key, set_local,
                   setup)

# pairs frame deliveries as alternatives of which exactly one arrives
OP_EITHER = 0x0C

TCP = fr.PROTO_TCP
UDP = fr.PROTO_UDP
A = fr.address


def remote(index, version=4):
    if version == 4:
        return A("172.16.%d.%d" % (index >> 8 & 0xFF, index & 0xFF or 1))
    return A("2001:db8:ff::%x" % (index + 1))


# sustained: lone 64-byte frames in every start phase, then frames back to back with
# credit returns between them

# lone frame starts are 24 to 27 cycles apart in turn, so both the spacing and the running
# sum take every residue modulo 4 six times, and starts fall in every phase of any grid
LONE_SPACING = [24 + step % 4 for step in range(24)]


def start_phases(spacing):
    relative = [0] * 4
    absolute = [0] * 4
    position = 0
    for distance in spacing:
        relative[distance % 4] += 1
        position += distance
        absolute[position % 4] += 1
    return relative, absolute


def run_sustained():
    case = Case("sustained", "lone 64-byte TCP/IPv4 frames, then back to back, of one flow")
    setup(case)
    flow = Flow("10.1.0.2", 0, 40000, 80, rcv_next=0x10000000, credit=1400, queue=3, tag=0x101)
    install(case, flow)
    case.drain()

    payload = 6
    relative, absolute = start_phases(LONE_SPACING)
    assert min(relative) == min(absolute) == 6, (relative, absolute)
    case.note("lone frames, starts %s cycles apart" % " ".join(str(d) for d in LONE_SPACING))
    case.send(flow.segment_frame(case.model, fr.pattern(payload, 0)), note="lone")
    for number, distance in enumerate(LONE_SPACING, 1):
        # two beats, then the idle cycles up to the next start
        case.send(flow.segment_frame(case.model, fr.pattern(payload, number)), idle=distance - 2,
                  note="lone, %d cycles after the start before it" % distance)
    case.drain()
    credit(case, flow, (len(LONE_SPACING) + 1) * payload)
    case.drain()

    case.mark("back to back")
    frames = 200
    for number in range(frames):
        if number and number % 32 == 0:
            # the register thread runs beside the beats, so each return lands in another phase
            case.wait(100 + number // 32)
            credit(case, flow, 32 * payload, fence=False)
        if number % 32 == 16:
            # a READ of the streaming entry answers while its frames go on
            case.wait(40 + number // 32)
            read_busy_flow(case, flow)
        frame = flow.segment_frame(case.model, fr.pattern(payload, number))
        assert len(frame) == 64
        case.send(frame, note="in sequence")
    case.mark("end of back to back")
    case.drain()
    read_flow(case, flow)
    return case


# long: 1,518-byte frames of one flow, and a bad FCS in the last beat of one

def run_long():
    case = Case("long", "1,518-byte frames of one established flow")
    setup(case)
    flow = Flow("10.1.0.7", 0, 41000, 5001, rcv_next=0x7FFFF000, queue=2, tag=0x202)
    install(case, flow)
    other = Flow("10.1.0.8", 1, 41001, 5002, protocol=UDP, queue=4, tag=0x203)
    install(case, other)
    case.drain()

    for number in range(24):
        frame = flow.segment_frame(case.model, fr.pattern(1460, number))
        assert len(frame) == 1518
        case.send(frame, note="full size, in sequence")
    case.mark("bad FCS")
    bad = flow.segment_frame(case.model, fr.pattern(1460, 99), bad_fcs=True)
    case.send(bad, note="bad FCS in the last beat")
    case.drain()
    read_flow(case, flow)

    case.send(flow.segment_frame(case.model, fr.pattern(1460, 99)), note="resent, accepted")
    case.send(flow.segment_frame(case.model, fr.pattern(1460, 100), bad_fcs=True),
              note="bad FCS, next frame follows at once")
    case.send(flow.segment_frame(case.model, fr.pattern(1460, 100)), note="resent at once")
    for number in range(6):
        case.send(other.segment_frame(payload=fr.pattern(1472, number)), note="UDP full size")
        case.send(fr.tcp_frame(remote(9), LOCAL_ADDRESSES[0], 999, 80, 5, fr.pattern(1460, 7)),
                  note="miss, delivered whole")
    case.send(flow.segment_frame(case.model, fr.pattern(1456, 3), vlan=7), note="VLAN, full size")

    case.mark("a frame of 65,535 bytes")
    # the largest frame, its IP datagram ends early
    segment = fr.tcp(flow.remote, flow.local, flow.remote_port, flow.local_port,
                     flow.next_sequence(case.model), fr.pattern(100, 6))
    packet = fr.ipv4(flow.remote, flow.local, TCP, segment)
    largest = fr.finish(fr.ethernet(packet + bytes(65535 - 18 - len(packet)), fr.ETH_IPV4))
    assert len(largest) == 65535
    case.send(largest, note="padded to 65,535 bytes")
    case.drain()
    read_flow(case, flow)
    read_flow(case, other)
    return case


# mixed: every frame type, listening hits, sequence and credit outcomes

def run_mixed():
    rng = random.Random(3)
    case = Case("mixed", "frame types, listening hits and update outcomes")
    setup(case)
    tcp4 = Flow("10.1.1.2", 0, 40001, 80, rcv_next=1000, queue=1, tag=0x301)
    udp4 = Flow("10.1.1.3", 1, 5353, 9000, protocol=UDP, queue=2, tag=0x302)
    tcp6 = Flow(remote(1, 6), 2, 40002, 443, rcv_next=0xFFFFFF00, queue=3, tag=0x303)
    udp6 = Flow(remote(2, 6), 2, 6000, 6001, protocol=UDP, queue=4, tag=0x304)
    tight = Flow("10.1.1.4", 0, 40003, 81, rcv_next=50, credit=100, queue=5, tag=0x305)
    loose = Flow("10.1.1.5", 3, 40004, 82, rcv_next=0, no_seq=True, queue=6, tag=0x306)
    listener = Flow(None, 0, 0, 443, listening=True, queue=7, tag=0x307, local=LOCAL_ADDRESSES[0])
    both = Flow("10.1.1.6", 0, 40005, 443, rcv_next=77, queue=8, tag=0x308)
    listener6 = Flow(None, 2, 0, 22, listening=True, queue=9, tag=0x309)
    for flow in (tcp4, udp4, tcp6, udp6, tight, loose, listener, both, listener6):
        install(case, flow)
    case.drain()

    case.mark("established flows")
    for number in range(4):
        case.send(tcp4.segment_frame(case.model, fr.pattern(100 + number, number)))
        case.send(udp4.segment_frame(payload=fr.pattern(10 + number, number)), note="padded")
        case.send(tcp6.segment_frame(case.model, fr.pattern(300, number)), note="IPv6")
        case.send(udp6.segment_frame(payload=fr.pattern(33, number)), note="IPv6 UDP")
    case.send(tcp4.segment_frame(case.model, fr.pattern(64, 5), vlan=100), note="VLAN")
    case.send(tcp4.segment_frame(case.model, fr.pattern(64, 6), ip_options=bytes(range(1, 41))),
              note="IPv4 with 40 bytes of options")
    case.send(tcp4.segment_frame(case.model, fr.pattern(20, 7), vlan=5,
                                 ip_options=b"\x01\x01\x01\x00",
                                 tcp_options=b"\x02\x04\x05\xb4\x01\x03\x03\x07"),
              note="VLAN, IPv4 and TCP options")
    case.send(tcp4.segment_frame(case.model, b""), note="no payload")
    case.send(udp4.segment_frame(payload=b""), note="empty UDP payload")
    case.send(tcp6.segment_frame(case.model, fr.pattern(10, 1)), note="sequence wraps")

    case.mark("sequence and credit outcomes")
    case.send(tcp4.segment_frame(case.model, fr.pattern(20, 1),
                                 seq=tcp4.next_sequence(case.model) + 20), note="ahead: sequence")
    case.send(tcp4.segment_frame(case.model, fr.pattern(20, 2),
                                 seq=tcp4.next_sequence(case.model) - 1), note="behind: sequence")
    case.send(tcp4.segment_frame(case.model, fr.pattern(20, 3)), note="accepted after them")
    case.send(tight.segment_frame(case.model, fr.pattern(60, 1)), note="within credit")
    case.send(tight.segment_frame(case.model, fr.pattern(60, 2)), note="over credit")
    case.send(tight.segment_frame(case.model, fr.pattern(40, 3)), note="exactly the credit")
    case.send(tight.segment_frame(case.model, fr.pattern(1, 4)), note="credit exhausted")
    case.send(tight.segment_frame(case.model, b""), note="no payload, zero credit")
    case.send(loose.segment_frame(case.model, fr.pattern(30, 1), seq=12345), note="no_seq")
    case.send(loose.segment_frame(case.model, fr.pattern(30, 2), seq=999), note="no_seq")
    case.send(tcp4.segment_frame(case.model, fr.pattern(8, 4), flags=fr.TCP_ACK | fr.TCP_PSH))
    case.send(tcp4.segment_frame(case.model, fr.pattern(8, 5), flags=fr.TCP_SYN | fr.TCP_ACK),
              note="SYN counts one")
    case.send(tcp4.segment_frame(case.model, fr.pattern(8, 6), flags=fr.TCP_FIN | fr.TCP_ACK),
              note="FIN counts one and sets fin_seen")
    case.send(tcp4.segment_frame(case.model, b"", flags=fr.TCP_ACK), note="after FIN")

    case.mark("listening hits")
    for number in range(64):
        peer = remote(1000 + number * 37)
        port = 1024 + rng.randrange(60000)
        case.send(listener.segment_frame(payload=b"", seq=rng.getrandbits(32), flags=fr.TCP_SYN,
                                         remote=peer, remote_port=port),
                  note="SYN %d to the listener" % number)
    for number in range(8):
        peer = remote(50 + number, 6)
        case.send(listener6.segment_frame(payload=fr.pattern(number, 1), seq=number,
                                          flags=fr.TCP_SYN, remote=peer,
                                          remote_port=2000 + number),
                  note="IPv6 SYN to a listener")
    case.send(both.segment_frame(case.model, fr.pattern(40, 9)),
              note="established and listening both match: established")
    case.send(listener.segment_frame(payload=b"", seq=1, flags=fr.TCP_SYN, remote=both.remote,
                                     remote_port=both.remote_port + 1),
              note="same peer, other port: listening")
    case.send(fr.udp_frame(both.remote, LOCAL_ADDRESSES[0], 40005, 443, fr.pattern(20)),
              note="UDP to the TCP listener's port: miss")

    case.mark("misses and frames not looked up")
    case.send(fr.tcp_frame(A("10.9.9.9"), LOCAL_ADDRESSES[0], 1234, 80, 7, fr.pattern(30)),
              note="miss on a local address")
    case.send(fr.tcp_frame(A("10.9.9.9"), A("10.0.0.99"), 1234, 80, 7, fr.pattern(30)),
              note="not a local address")
    case.send(fr.udp_frame(A("10.9.9.9"), LOCAL_ADDRESSES[1], 53, 53, fr.pattern(200)),
              note="UDP miss")
    case.send(fr.udp_frame(remote(3, 6), A("2001:db8::99"), 53, 53, fr.pattern(20)),
              note="IPv6 to no local address")
    case.send(fr.non_ip_frame(64, 0x0806), note="ARP type, non-IP")
    case.send(fr.non_ip_frame(200, 0x88B5, vlan=3), note="VLAN, non-IP inside")
    inner = fr.ipv4(A("10.1.1.2"), LOCAL_ADDRESSES[0], 6, bytes(20))
    case.send(fr.finish(bytes(12) + struct.pack("!HHHHH", 0x8100, 8, 0x8100, 9, 0x0800) + inner),
              note="two VLAN tags: non-IP")
    case.send(fr.finish(fr.ethernet(bytes(60), 0x88A8)), note="S-tag type: non-IP")
    icmp = fr.ipv4(A("10.1.1.2"), LOCAL_ADDRESSES[0], 1, b"\x08\x00\xf7\xff" + bytes(60))
    case.send(fr.ip_frame(icmp), note="ICMP: IPv4 other")
    hop = bytes([6, 0, 1, 4, 0, 0, 0, 0])
    segment = fr.tcp(tcp6.remote, tcp6.local, 40002, 443, 1, fr.pattern(16))
    case.send(fr.ip_frame(fr.ipv6(tcp6.remote, tcp6.local, 0, hop + segment), version=6),
              note="IPv6 with a hop-by-hop header: other")
    case.send(fr.finish(fr.ethernet(bytes([0x45]) + bytes(40), 0x86DD)),
              note="IPv6 type with version 4: non-IP")
    case.send(fr.finish(fr.ethernet(bytes([0x44]) + bytes(40), 0x0800)),
              note="IHL 4: non-IP")
    case.send(fr.tcp_frame(A("10.1.1.2"), LOCAL_ADDRESSES[3], 40001, 80, 1, fr.pattern(10)),
              note="to a local address of another index")

    case.mark("disabled local address")
    set_local(case, 3, LOCAL_ADDRESSES[3], enable=False)
    case.send(loose.segment_frame(case.model, fr.pattern(30, 3), seq=5),
              note="local address disabled: not looked up")
    set_local(case, 3, LOCAL_ADDRESSES[3])
    case.send(loose.segment_frame(case.model, fr.pattern(30, 4), seq=5), note="enabled again")

    case.mark("every way compares every field")
    # an established and a listening entry in each way, and near misses that share the
    # entry's bucket but differ in one compared field
    model = case.model

    def established_bucket(remote_address, local_address, remote_port, local_port):
        return model.established_hash(fr.mapped(remote_address), fr.mapped(local_address),
                                      remote_port, local_port) & 0xFF

    for way in range(pm.WAYS):
        flow = Flow("10.1.2.%d" % (10 + way), way % 2, 41000 + way, 8000 + way,
                    rcv_next=100 * way, queue=10 + way, tag=0x310 + way)
        bucket = flow.home_bucket(model)
        install(case, flow, way=way)
        case.send(flow.segment_frame(model, fr.pattern(20, way)), note="hit in way %d" % way)
        local, other_local = flow.local, LOCAL_ADDRESSES[1 - flow.local_index]
        port = next(p for p in range(1024, 65536) if p != flow.remote_port
                    and established_bucket(flow.remote, local, p, flow.local_port) == bucket)
        case.send(flow.segment_frame(model, fr.pattern(20), remote_port=port),
                  note="remote port differs")
        address = next(A("10.1.3.%d" % n) for n in range(1, 255)
                       if established_bucket(A("10.1.3.%d" % n), local, flow.remote_port,
                                             flow.local_port) == bucket)
        case.send(flow.segment_frame(model, fr.pattern(20), remote=address),
                  note="remote address differs")
        port = next(p for p in range(1024, 65536) if p != flow.local_port
                    and established_bucket(flow.remote, local, flow.remote_port, p) == bucket)
        case.send(fr.tcp_frame(flow.remote, local, flow.remote_port, port, 1, fr.pattern(20)),
                  note="local port differs")
        port = next(p for p in range(1024, 65536)
                    if established_bucket(flow.remote, other_local, p, flow.local_port) == bucket)
        case.send(fr.tcp_frame(flow.remote, other_local, port, flow.local_port, 1,
                               fr.pattern(20)), note="local index differs")
        case.send(fr.udp_frame(flow.remote, local, flow.remote_port, flow.local_port,
                               fr.pattern(20)), note="protocol differs")

        listener = Flow(None, way % 2, 0, 9000 + way, listening=True, queue=20 + way,
                        tag=0x320 + way)
        bucket = listener.home_bucket(model)
        install(case, listener, way=way)
        case.send(fr.tcp_frame(A("10.1.4.%d" % (way + 1)), listener.local, 5000, 9000 + way, 1,
                               flags=fr.TCP_SYN), note="listening hit in way %d" % way)
        port = next(p for p in range(1024, 65536) if p != listener.local_port
                    and model.listening_hash(TCP, way % 2, p) & 0xFF == bucket)
        case.send(fr.tcp_frame(A("10.1.4.9"), listener.local, 5000, port, 1, flags=fr.TCP_SYN),
                  note="listening: local port differs")
        port = next(p for p in range(1024, 65536)
                    if model.listening_hash(TCP, 1 - way % 2, p) & 0xFF == bucket)
        case.send(fr.tcp_frame(A("10.1.4.9"), other_local, 5000, port, 1, flags=fr.TCP_SYN),
                  note="listening: local index differs")
        port = next(p for p in range(1024, 65536)
                    if model.listening_hash(UDP, way % 2, p) & 0xFF == bucket)
        case.send(fr.udp_frame(A("10.1.4.9"), listener.local, 5000, port, fr.pattern(8)),
                  note="listening: protocol differs")

    case.mark("gaps inside the headers of an IPv6 TCP frame")
    # the TCP data offset is byte 66, in the third beat, and mac_tvalid falls after the first
    # or the second beat; a frame that ends before an idle MAC must still leave
    for beat, gap in ((1, 20), (2, 20), (1, 40), (2, 40)):
        frame = tcp6.segment_frame(case.model, fr.pattern(200, beat + gap))
        assert frame[12:14] == b"\x86\xdd" and 66 // 32 == 2
        case.send(frame, pause=(beat, gap),
                  note="%d idle cycles after beat %d, data offset at byte 66" % (gap, beat))
        case.send(tcp4.segment_frame(case.model, fr.pattern(40, gap)), idle=100,
                  note="next frame after 100 idle cycles")
        case.send(tcp6.segment_frame(case.model, fr.pattern(90, beat)), pause=(beat, gap),
                  note="%d idle cycles after beat %d, then the MAC idle" % (gap, beat))
        case.drain()

    case.mark("frame start phases")
    # two beats and 20 to 23 idle cycles apart, so each start moves one phase modulo 4
    for number in range(16):
        case.send(tcp4.segment_frame(case.model, fr.pattern(6, number)),
                  idle=20 + number % 4, note="lone frame")
    case.drain()
    for flow in (tcp4, udp4, tcp6, tight, loose, both):
        read_flow(case, flow)
    return case


# errors: every error the descriptor reports, and frames cut short

def run_errors():
    case = Case("errors", "frame errors, runts and cut frames")
    setup(case)
    tcp4 = Flow("10.2.0.2", 0, 30000, 80, rcv_next=5000, queue=1, tag=0x401)
    udp4 = Flow("10.2.0.3", 0, 30001, 81, protocol=UDP, queue=2, tag=0x402)
    udp6 = Flow(remote(7, 6), 2, 30002, 82, protocol=UDP, queue=3, tag=0x403)
    tcp6 = Flow(remote(8, 6), 2, 30003, 83, rcv_next=9, queue=4, tag=0x404)
    for flow in (tcp4, udp4, udp6, tcp6):
        install(case, flow)
    case.drain()
    model = case.model

    case.mark("checksums and FCS")
    case.send(tcp4.segment_frame(model, fr.pattern(100)), note="good")
    case.send(tcp4.segment_frame(model, fr.pattern(100, 1), bad_fcs=True), note="bad FCS")
    case.send(tcp4.segment_frame(model, fr.pattern(100, 1), bad_ip=True), note="bad IP checksum")
    case.send(tcp4.segment_frame(model, fr.pattern(100, 1), bad_l4=True), note="bad TCP checksum")
    case.send(tcp4.segment_frame(model, fr.pattern(100, 1), bad_l4=True, bad_ip=True,
                                 bad_fcs=True), note="every checksum bad")
    case.send(tcp4.segment_frame(model, fr.pattern(101, 1)), note="good, odd length")
    case.send(udp4.segment_frame(payload=fr.pattern(50), checksum_kind="bad"), note="bad UDP")
    case.send(udp4.segment_frame(payload=fr.pattern(50), checksum_kind="zero"),
              note="UDP zero checksum over IPv4: not checked")
    case.send(udp6.segment_frame(payload=fr.pattern(50), checksum_kind="zero"),
              note="UDP zero checksum over IPv6: error")
    case.send(udp6.segment_frame(payload=fr.pattern(51), checksum_kind="bad"), note="bad UDP6")
    case.send(tcp6.segment_frame(model, fr.pattern(70), bad_l4=True), note="bad TCP6")
    case.send(fr.tcp_frame(A("10.9.0.1"), LOCAL_ADDRESSES[0], 1, 2, 3, fr.pattern(40),
                           bad_l4=True, bad_ip=True), note="miss with bad checksums")
    icmp = fr.ipv4(A("10.1.1.2"), LOCAL_ADDRESSES[0], 1, bytes(40), bad_checksum=True)
    case.send(fr.ip_frame(icmp), note="ICMP with bad IP checksum")

    case.mark("MAC error")
    case.send(tcp4.segment_frame(model, fr.pattern(100, 2)), tuser=True, note="mac_tuser")
    case.send(tcp4.segment_frame(model, fr.pattern(100, 2)), note="same segment, good")
    case.send(fr.non_ip_frame(100), tuser=True, note="non-IP with mac_tuser")
    case.send(tcp4.segment_frame(model, fr.pattern(1400, 3), bad_fcs=True), tuser=True,
              note="long, bad FCS and mac_tuser")

    case.mark("runts")
    good = tcp4.segment_frame(model, fr.pattern(6, 4))
    runt_udp = fr.udp_frame(udp4.remote, udp4.local, 30001, 81, fr.pattern(10), pad=False)
    case.send(runt_udp, note="UDP runt of %d bytes, headers whole" % len(runt_udp))
    runt_tcp = fr.tcp_frame(tcp4.remote, tcp4.local, 30000, 80, 5000, fr.pattern(2), pad=False)
    case.send(runt_tcp, note="TCP runt of %d bytes" % len(runt_tcp))
    for size in (63, 33, 32, 31, 20, 14, 6, 5, 4, 3, 1):
        runt = fr.finish(good[:size - 4], pad=False) if size > 4 else good[:size]
        case.send(runt, note="runt of %d bytes" % size)
    case.send(good, note="good frame after the runts")

    case.mark("IP length past the frame")
    segment = fr.tcp(tcp4.remote, tcp4.local, 30000, 80, tcp4.next_sequence(model), fr.pattern(6))
    packet = fr.ipv4(tcp4.remote, tcp4.local, TCP, segment, total_length=200)
    case.send(fr.ip_frame(packet), note="64 bytes, IP length 200: found at header time")
    segment = fr.tcp(tcp4.remote, tcp4.local, 30000, 80, tcp4.next_sequence(model), fr.pattern(8))
    packet = fr.ipv4(tcp4.remote, tcp4.local, TCP, segment, total_length=200)
    case.send(fr.ip_frame(packet), note="66 bytes, IP length 200: found in the beat after")
    segment = fr.tcp(tcp4.remote, tcp4.local, 30000, 80, tcp4.next_sequence(model),
                     fr.pattern(200))
    packet = fr.ipv4(tcp4.remote, tcp4.local, TCP, segment, total_length=600)
    case.send(fr.ip_frame(packet), note="IP length 600 in a 278-byte frame: found at the end")
    packet = fr.ipv6(tcp6.remote, tcp6.local, TCP,
                     fr.tcp(tcp6.remote, tcp6.local, 30003, 83, tcp6.next_sequence(model),
                            fr.pattern(100)), payload_length=400)
    case.send(fr.ip_frame(packet, 6), note="IPv6 payload length past the frame")
    packet = fr.ipv4(udp4.remote, udp4.local, UDP,
                     fr.udp(udp4.remote, udp4.local, 30001, 81, fr.pattern(30)),
                     total_length=59)
    case.send(fr.ip_frame(packet), note="UDP, IP length one past the frame")
    packet = fr.ipv6(tcp6.remote, tcp6.local, TCP,
                     fr.tcp(tcp6.remote, tcp6.local, 30003, 83, tcp6.next_sequence(model),
                            fr.pattern(100)), payload_length=0xFFFF)
    case.send(fr.ip_frame(packet, 6), note="IPv6 payload length 65,535: end past 16 bits")
    segment = fr.tcp(tcp4.remote, tcp4.local, 30000, 80, tcp4.next_sequence(model),
                     fr.pattern(100))
    packet = fr.ipv4(tcp4.remote, tcp4.local, TCP, segment, total_length=0xFFFF)
    case.send(fr.ip_frame(packet, vlan=2), note="IPv4 total length 65,535 after a VLAN tag")
    case.send(tcp4.segment_frame(model, fr.pattern(50, 5)), note="good after them")

    case.mark("frames ending inside their headers")
    full = fr.tcp_frame(tcp4.remote, tcp4.local, 30000, 80, 1, fr.pattern(200), vlan=12,
                        ip_options=bytes(range(1, 41)), tcp_options=bytes([1] * 40))
    # ethernet 18, IPv4 60, TCP 60 bytes
    for cut in (10, 16, 17, 25, 70, 77, 78, 90, 130, 137):
        case.send(fr.finish(full[:cut], pad=False), note="ends at byte %d of the headers" % cut)
    # IPv4 headers that end past byte 61, in frames that end in the second beat
    for options in (24, 28, 32, 36, 40):
        for vlan in (None, 3):
            long_header = fr.tcp_frame(tcp4.remote, tcp4.local, 30000, 80, 1, fr.pattern(20),
                                       vlan=vlan, ip_options=bytes([1] * options))
            for cut in (50, 60):
                case.send(fr.finish(long_header[:cut], pad=False),
                          note="IPv4 header of %d bytes%s, ends at byte %d"
                          % (20 + options, " after a VLAN tag" if vlan else "", cut))
    full6 = tcp6.segment_frame(model, fr.pattern(100), vlan=1)
    for cut in (30, 57, 60, 70, 77):
        case.send(fr.finish(full6[:cut], pad=False), note="IPv6 frame ending at byte %d" % cut)
    case.send(fr.finish(full[:150], pad=False), note="headers whole, IP length past the end")
    case.send(tcp4.segment_frame(model, fr.pattern(50, 6)), note="good after them")
    case.drain()
    read_flow(case, tcp4)
    read_flow(case, tcp6)
    read_counters(case)
    return case


def raw_fragment(flow, data, offset, more, ident, vlan=None, bad_fcs=False, destination=None):
    packet = fr.ipv4(flow.remote, destination or flow.local, flow.protocol, data, ident=ident,
                     more_fragments=more, offset=offset)
    return fr.ip_frame(packet, 4, vlan, bad_fcs)


def read_reasm_counters(case):
    """The reassembly counters, read between sections so their values take both parities."""
    for address in range(pm.REG_COUNTERS + 0x24, pm.REG_COUNTERS + 0x38, 4):
        case.read(address)


def send_all(case, frames, order=None, note=""):
    order = range(len(frames)) if order is None else order
    for index in order:
        case.send(frames[index], note="%s: F%d" % (note, index + 1))


# fragments: reassembly orders, duplicates, overlap and the two-address case

def run_fragments():
    case = Case("fragments", "IPv4 fragments reassembled, dropped, aborted and bypassed")
    setup(case)
    model = case.model
    tcp = Flow("10.3.0.2", 0, 20000, 2049, rcv_next=100, queue=1, tag=0x501)
    udp = Flow("10.3.0.3", 0, 20001, 2050, protocol=UDP, queue=2, tag=0x502)
    listener = Flow(None, 1, 0, 7000, protocol=UDP, listening=True, queue=3, tag=0x503)
    for flow in (tcp, udp, listener):
        install(case, flow)
    case.drain()

    case.mark("in order")
    segment = udp.datagram(model, fr.pattern(3000, 1))
    send_all(case, udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1001),
             note="UDP in order")
    read_reasm_counters(case)
    case.mark("out of order")
    segment = udp.datagram(model, fr.pattern(3500, 2))
    send_all(case, udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1002),
             order=[2, 0, 1], note="UDP out of order")
    segment = udp.datagram(model, fr.pattern(5000, 3))
    send_all(case, udp.fragments(segment, fr.even_pieces(len(segment), 1024), ident=0x1003),
             order=[4, 2, 0, 3, 1], note="five fragments shuffled")

    read_reasm_counters(case)
    case.mark("duplicates")
    segment = udp.datagram(model, fr.pattern(3600, 4))
    parts = udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1004)
    send_all(case, parts, order=[0, 0, 2, 1], note="F1 F1 F3 F2")
    segment = udp.datagram(model, fr.pattern(3600, 5))
    parts = udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1005)
    send_all(case, parts, order=[0, 2, 2, 0, 1], note="F1 F3 F3 F1 F2")
    case.send(parts[1], note="F2 again after completion opens a new context")

    read_reasm_counters(case)
    case.mark("established TCP datagram")
    segment = tcp.datagram(model, fr.pattern(4000, 6))
    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2001),
             order=[1, 2, 0], note="TCP established")
    case.send(tcp.segment_frame(model, fr.pattern(100, 7)), note="next segment of the flow")
    segment = tcp.datagram(model, fr.pattern(2000, 8), seq=tcp.next_sequence(model) + 5)
    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2002),
             note="TCP datagram out of sequence")
    segment = tcp.datagram(model, fr.pattern(2000, 9), bad_l4=True)
    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2003),
             note="TCP datagram with a bad checksum")
    segment = tcp.datagram(model, fr.pattern(2000, 9))
    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2004,
                                 vlan=44), note="TCP datagram with VLAN tags")
    case.send(tcp.segment_frame(model, fr.pattern(10, 7)), note="next segment of the flow")

    read_reasm_counters(case)
    case.mark("miss and listening datagrams")
    stranger = Flow("10.3.9.9", 0, 333, 2049, tag=0)
    segment = stranger.datagram(model, fr.pattern(2500, 10), seq=77)
    send_all(case, stranger.fragments(segment, fr.even_pieces(len(segment), 1480), ident=7),
             note="TCP miss")
    client = Flow("10.3.9.10", 1, 4444, 7000, protocol=UDP)
    segment = client.datagram(model, fr.pattern(1600, 11))
    send_all(case, client.fragments(segment, fr.even_pieces(len(segment), 1000), ident=8),
             note="UDP to the listener")
    segment = client.datagram(model, fr.pattern(1600, 12), bad_l4=True)
    send_all(case, client.fragments(segment, fr.even_pieces(len(segment), 1000), ident=9),
             note="UDP with a bad checksum")

    read_reasm_counters(case)
    case.mark("partial overlap")
    segment = udp.datagram(model, fr.pattern(4400, 13))
    parts = udp.fragments(segment, [(0, 1480), (1000, 1480), (1480, 1480), (2960, 1480),
                                    (4440, 1480)], ident=0x1006)
    send_all(case, parts, note="overlap at 1000")
    segment = udp.datagram(model, fr.pattern(3000, 14))
    parts = udp.fragments(segment, [(1480, 1480), (2960, 100), (0, 1488)], ident=0x1007)
    send_all(case, parts, note="first fragment runs into the second")

    read_reasm_counters(case)
    case.mark("same source and identification, two local addresses")
    x_flow = Flow("10.3.0.50", 0, 6000, 6001, protocol=UDP)
    y_flow = Flow("10.3.0.50", 1, 6000, 6001, protocol=UDP)
    x_parts = x_flow.fragments(x_flow.datagram(model, fr.pattern(2000, 15)),
                               fr.even_pieces(2008, 1480), ident=0x4242)
    y_parts = y_flow.fragments(y_flow.datagram(model, fr.pattern(2000, 16)),
                               fr.even_pieces(2008, 1480), ident=0x4242)
    case.send(x_parts[0], note="X.F1")
    case.send(y_parts[1], note="Y.F2")
    case.send(x_parts[1], note="X.F2")
    case.send(y_parts[0], note="Y.F1")

    read_reasm_counters(case)
    case.mark("fragments that are not good")
    segment = udp.datagram(model, fr.pattern(3000, 17))
    parts = udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1008)
    case.send(fr.finish(parts[0][:-4], bad_fcs=True), note="F1 with a bad FCS: dropped")
    case.send(parts[1], note="F2")
    case.send(parts[0], tuser=True, note="F1 with mac_tuser: dropped")
    case.send(parts[2], note="F3")
    case.send(parts[0], note="F1 completes")
    bad_ip = fr.ipv4(udp.remote, udp.local, UDP, segment[:1480], ident=0x1009,
                     more_fragments=True, bad_checksum=True)
    case.send(fr.ip_frame(bad_ip), note="first fragment with a bad IP checksum: dropped")

    read_reasm_counters(case)
    case.mark("fragments delivered whole")
    segment = udp.datagram(model, fr.pattern(2400, 18))
    case.send(raw_fragment(udp, segment[:1001], 0, True, 0x100A),
              note="non-last length not a multiple of 8")
    case.send(raw_fragment(tcp, fr.tcp(tcp.remote, tcp.local, 1, 2, 3)[:16], 0, True, 0x100B),
              note="first fragment without its whole TCP header")
    case.send(raw_fragment(udp, fr.pattern(16), 65528, True, 0x100C),
              note="end past 65,535")
    case.send(raw_fragment(udp, segment[:1480], 0, True, 0x100D, destination=A("10.3.3.3")),
              note="no local address")
    icmp = Flow("10.3.0.4", 0, 0, 0, protocol=1)
    case.send(raw_fragment(icmp, fr.pattern(800), 0, True, 0x100E), note="ICMP fragment")
    case.send(raw_fragment(icmp, fr.pattern(80), 800, False, 0x100E), note="ICMP fragment")
    runt = fr.ipv4(udp.remote, udp.local, UDP, segment[:1480], ident=0x100F, more_fragments=True)
    case.send(fr.finish(fr.ethernet(runt, 0x0800)[:50], pad=False),
              note="fragment runt: length error at header time")
    cut = fr.ip_frame(runt)
    case.send(fr.finish(cut[:300]), note="fragment cut after header time: absorbed, dropped")

    read_reasm_counters(case)
    case.mark("fragments with IP options and VLAN tags")
    # header lengths that put the data start at every 4-byte position of a beat
    segment = udp.datagram(model, fr.pattern(200, 20))
    for words in range(11):
        frames = []
        for offset, length in ((0, 40), (40, 96), (136, 72)):
            packet = fr.ipv4(udp.remote, udp.local, UDP, segment[offset:offset + length],
                             ident=0x1100 + words, more_fragments=offset + length < len(segment),
                             offset=offset, options=b"\x01" * (4 * words))
            frames.append(fr.ip_frame(packet, 4, vlan=7 if words % 2 else None))
        send_all(case, frames, order=((2, 0, 1), (1, 2, 0), (0, 1, 2))[words % 3],
                 note="%d bytes of options%s" % (4 * words, ", VLAN" if words % 2 else ""))

    read_reasm_counters(case)
    case.mark("a bad fragment followed at once by fragments of its datagram")
    # the bad fragment's bytes leave its context while the next fragments are checked
    for number, (length, idle) in enumerate(((8, 0), (64, 0), (200, 1), (600, 2), (8, 3),
                                             (64, 1))):
        ident = 0x1200 + number
        segment = udp.datagram(model, fr.pattern(2040, 30 + number))
        end = 512 + length
        case.send(raw_fragment(udp, segment[:512], 0, True, ident), note="F1")
        case.send(raw_fragment(udp, segment[512:end], 512, True, ident, bad_fcs=True),
                  idle=idle, note="%d bytes, bad FCS" % length)
        case.send(raw_fragment(udp, segment[end:1536], end, True, ident),
                  note="the bytes after it")
        case.send(raw_fragment(udp, segment[512:end], 512, True, ident), note="its good copy")
        case.send(raw_fragment(udp, segment[1536:], 1536, False, ident), note="last, completes")

    read_reasm_counters(case)
    case.mark("the last two pieces back to back, the second one bad")
    # the first piece covers the datagram only with the second, which is still in its checks
    # when the first settles. Three datagrams open at once land in their own contexts, and
    # zero to seven lone bad fragments ahead of each round move the pieces along the queue
    # of fragments in their checks.
    for shift in range(8):
        for number in range(shift):
            lone = udp.datagram(model, fr.pattern(64, number))
            case.send(raw_fragment(udp, lone[:16], 0, True, 0x1380 + 8 * shift + number,
                                   bad_fcs=True), note="lone fragment, bad FCS")
        open_datagrams = []
        for number in range(3):
            ident = 0x1300 + 3 * shift + number
            segment = udp.datagram(model, fr.pattern(1000, 40 + number))
            open_datagrams.append((ident, segment))
            case.send(raw_fragment(udp, segment[:512], 0, True, ident), note="F1")
        for ident, segment in open_datagrams:
            case.send(raw_fragment(udp, segment[768:], 768, False, ident), note="last")
        for number, (ident, segment) in enumerate(open_datagrams):
            case.send(raw_fragment(udp, segment[512:640], 512, True, ident),
                      note="first gap piece")
            case.send(raw_fragment(udp, segment[640:768], 640, True, ident,
                                   bad_fcs=number != 1), tuser=number == 1,
                      note="second gap piece, not good")
        for ident, segment in open_datagrams:
            case.send(raw_fragment(udp, segment[640:768], 640, True, ident),
                      note="second gap piece again, completes")

    read_reasm_counters(case)
    case.mark("bad datagram checksums among frames with bad checksums")
    # the datagrams' l4_csum_error counts meet the frames' in some cycles, and the
    # idle cycles move the frames through every phase
    sender = Flow("10.3.7.7", 0, 5555, 6666, protocol=UDP)
    for number in range(8):
        segment = sender.datagram(model, fr.pattern(56, 40 + number), bad_l4=True)
        send_all(case, sender.fragments(segment, [(0, 48), (48, 16)], ident=0x3000 + number),
                 note="bad datagram checksum")
        for index in range(4):
            case.send(sender.segment_frame(payload=fr.pattern(8, number), checksum_kind="bad"),
                      idle=number % 4 if index == 0 else 0, note="bad UDP checksum")

    read_reasm_counters(case)
    case.mark("reassembly disabled")
    set_config(case, reassembly=False)
    segment = udp.datagram(model, fr.pattern(2000, 19))
    send_all(case, udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1010),
             note="reassembly off")
    set_config(case, reassembly=True)
    send_all(case, udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x1010),
             note="reassembly on again")

    read_reasm_counters(case)
    case.mark("a bad fragment joins two of four ranges, then a fifth range")
    # the bad fragment has left the ranges by the next check, so the fragment after it
    # needs a fifth range and aborts the context with all four ranges read out
    for idle in range(9):
        ident = 0x1420 + idle
        segment = udp.datagram(model, fr.pattern(6136, 70 + idle))
        for start in (0, 1024, 2048, 3072):
            case.send(raw_fragment(udp, segment[start:start + 512], start, True, ident),
                      note="range at %d" % start)
        case.send(raw_fragment(udp, segment[512:1024], 512, True, ident, bad_fcs=True),
                  note="E: joins the first two, bad FCS")
        aborted = model.counters[pm.CNT_ABORTED]
        case.send(raw_fragment(udp, segment[4608:5120], 4608, True, ident), idle=idle,
                  barrier_ok=False, note="F: %d cycles behind E, fifth range" % idle)
        assert model.counters[pm.CNT_ABORTED] == aborted + 1
        assert model.reasm_out[-1].descriptor >> 121 & 7 == pm.REASON_FIFTH_RANGE

    read_reasm_counters(case)
    case.mark("a good fragment right behind its bad copy")
    # the bad copy's outcome is known at the good one's check, so the good one is absorbed
    # and not dropped as a duplicate
    for number, (length, idle) in enumerate(((8, 0), (8, 1), (8, 2), (8, 3), (64, 0), (64, 3),
                                             (200, 1), (600, 2))):
        ident = 0x1400 + number
        reassembled = model.counters[pm.CNT_REASSEMBLED]
        segment = udp.datagram(model, fr.pattern(2040, 50 + number))
        end = 512 + length
        case.send(raw_fragment(udp, segment[:512], 0, True, ident), note="F1")
        case.send(raw_fragment(udp, segment[512:end], 512, True, ident, bad_fcs=True),
                  note="%d bytes, bad FCS" % length)
        case.send(raw_fragment(udp, segment[512:end], 512, True, ident), idle=idle,
                  barrier_ok=False, note="its good copy %d cycles behind it" % idle)
        case.send(raw_fragment(udp, segment[end:], end, False, ident), note="last, completes")
        assert model.counters[pm.CNT_REASSEMBLED] == reassembled + 1

    read_reasm_counters(case)
    case.mark("a datagram without checksum behind a fragment that is not good")
    # no UDP checksum can catch the bad fragment's bytes, so only its own verdict keeps them out
    for number, error in enumerate(("payload bit error", "mac_tuser", "IP header checksum")):
        for second_first in (False, True):
            ident = 0x1500 + 2 * number + int(second_first)
            segment = fr.udp(udp.remote, udp.local, udp.remote_port, udp.local_port,
                             fr.pattern(2392, 90 + 2 * number + int(second_first)), "zero")
            first = raw_fragment(udp, segment[:1480], 0, True, ident)
            second = raw_fragment(udp, segment[1480:], 1480, False, ident)
            bad, tuser = first, False
            if number == 0:
                flipped = bytearray(first)
                flipped[14 + 20 + 700] ^= 0x10
                bad = bytes(flipped)
            elif number == 1:
                tuser = True
            else:
                bad = fr.ip_frame(fr.ipv4(udp.remote, udp.local, UDP, segment[:1480], ident=ident,
                                          more_fragments=True, bad_checksum=True))
            reassembled = model.counters[pm.CNT_REASSEMBLED]
            if second_first:
                case.send(second, note="F2, last")
            case.send(bad, tuser=tuser, note="F1 with a %s: dropped" % error)
            if not second_first:
                case.send(second, note="F2, last: the datagram is not complete")
            assert model.counters[pm.CNT_REASSEMBLED] == reassembled
            case.send(first, note="F1 again, good: completes")
            assert model.counters[pm.CNT_REASSEMBLED] == reassembled + 1
            assert model.reasm_out[-1].payload == segment[8:]

    read_reasm_counters(case)
    case.mark("a bad first fragment, then its good copy")
    # the bad one opens the context and gives it back before the good one's check
    for idle in range(9):
        ident = 0x1410 + idle
        reassembled = model.counters[pm.CNT_REASSEMBLED]
        segment = udp.datagram(model, fr.pattern(1016, 60 + idle))
        case.send(raw_fragment(udp, segment[:512], 0, True, ident, bad_fcs=True),
                  note="A: first 512 bytes, bad FCS")
        case.send(raw_fragment(udp, segment[:512], 0, True, ident), idle=idle, barrier_ok=False,
                  note="B: its good copy %d cycles behind it" % idle)
        case.send(raw_fragment(udp, segment[512:], 512, False, ident), note="C: last, completes")
        assert model.counters[pm.CNT_REASSEMBLED] == reassembled + 1
    case.drain()
    read_flow(case, tcp)
    read_flow(case, udp)
    read_counters(case)
    return case


# reassembly limits: contexts, pages, ranges, timeout, bypass list

def miss_datagram(case, index, length, pieces=1024, ident=None, payload_seed=None):
    flow = Flow(A("10.4.%d.%d" % (index >> 8, index & 0xFF or 1)), 0, 3000 + index, 4000,
                protocol=UDP)
    segment = flow.datagram(case.model, fr.pattern(length - 8, payload_seed or index))
    sizes = fr.even_pieces(len(segment), pieces) if isinstance(pieces, int) else pieces
    return flow, segment, flow.fragments(segment, sizes, ident=0x6000 + index if ident is None
                                         else ident)


def run_reasm_limits():
    case = Case("reasm_limits", "contexts, pages, ranges, timeout and bypass list at their limits")
    setup(case)
    model = case.model

    contexts = pm.REASM_CONTEXTS
    case.mark("every context busy, then one more datagram")
    datagrams = [miss_datagram(case, 1 + index, 2000) for index in range(contexts + 1)]
    whole = len(model.frame_out)
    for index, (_, _, parts) in enumerate(datagrams):
        case.send(parts[0], note="datagram %d F1" % (index + 1))
    case.send(datagrams[contexts][2][1], note="datagram %d F2: no free context" % (contexts + 1))
    assert len(model.frame_out) == whole + 2
    for index, (_, _, parts) in enumerate(datagrams[:contexts]):
        case.send(parts[1], note="datagram %d F2 completes" % (index + 1))
    for index in range(3):
        case.send(datagrams[index][2][1], note="F2 after completion opens a context")
    for index in range(3):
        case.send(datagrams[index][2][0], note="F1 completes the repeat")

    read_reasm_counters(case)
    case.mark("every context covered while the fragment behind its cover is bad")
    # one datagram's good pieces move the queue of fragments in their checks by zero to
    # seven places each round, and the others fill every other context, so each context
    # meets the hold on its completion at every place of that queue; a last round without
    # the moving datagram takes its context too

    def covered_round(number, count):
        rounds = []
        for index in range(count):
            ident = 0x7200 + 16 * number + index
            flow, segment, parts = miss_datagram(case, 140 + index, 1000,
                                                 pieces=[(0, 512), (768, 232)], ident=ident)
            rounds.append((flow, segment, ident))
            case.send(parts[0], note="F1")
            case.send(parts[1], note="last")
        for flow, segment, ident in rounds:
            case.send(raw_fragment(flow, segment[512:640], 512, True, ident),
                      note="first gap piece")
            case.send(raw_fragment(flow, segment[640:768], 640, True, ident, bad_fcs=True),
                      note="second gap piece, bad FCS")
        for flow, segment, ident in rounds:
            case.send(raw_fragment(flow, segment[640:768], 640, True, ident),
                      note="second gap piece again, completes")

    case.drain()
    mover, mover_segment, _ = miss_datagram(case, 90, 4096)
    moved = 0
    for shift in range(8):
        for _ in range(shift):
            case.send(raw_fragment(mover, mover_segment[moved:moved + 8], moved, True, 0x6090),
                      note="moving piece at %d" % moved)
            moved += 8
        covered_round(shift, contexts - 1)
    case.send(raw_fragment(mover, mover_segment[moved:], moved, False, 0x6090),
              note="the moving datagram completes")
    case.drain()
    covered_round(8, contexts)

    read_reasm_counters(case)
    case.mark("a context opened by a bad fragment, then a datagram for every context")
    # the bad fragment's context is free again at the next check, so every datagram after
    # it opens a context
    case.drain()
    flow, segment, _ = miss_datagram(case, 99, 2000)
    case.send(raw_fragment(flow, segment[:512], 0, True, 0x6100, bad_fcs=True),
              barrier_ok=False, note="first fragment, bad FCS")
    opened = [miss_datagram(case, 100 + index, 1024, pieces=512) for index in range(contexts)]
    for index, (_, _, parts) in enumerate(opened):
        case.send(parts[0], barrier_ok=False, note="datagram %d F1" % (index + 1))
    assert all(context is not None for context in model.contexts)
    for index, (_, _, parts) in enumerate(opened):
        case.send(parts[1], note="datagram %d F2 completes" % (index + 1))

    read_reasm_counters(case)
    case.mark("buffer full")
    # three datagrams hold every page and leave a context free, so the new datagram finds
    # no page rather than no context
    held = [miss_datagram(case, 20 + index, 1024 * (pages + 1))
            for index, pages in enumerate((6, 5, 5))]
    for index, (_, _, parts) in enumerate(held):
        send_all(case, parts[:-1], note="datagram %d holds %d KB," % (20 + index, len(parts) - 1))
    assert model.free_pages == 0 and None in model.contexts
    new = miss_datagram(case, 23, 5000)
    case.send(new[2][0], note="new datagram, no page free: whole")
    case.send(held[0][2][-1], note="needs one more page: no page abort")
    case.send(held[0][2][-2], note="in the bypass list")
    for index in range(1, 3):
        case.send(held[index][2][-1], note="datagram %d completes" % (20 + index))
    send_all(case, new[2], note="datagram 23 now fits")

    read_reasm_counters(case)
    case.mark("pages given back by a fragment that is not good")
    # a bad fragment gives back the pages that no held range shares, and keeps a shared one;
    # a datagram sized to the free pages, or one more, then shows the count
    scenarios = [([0], None, 2048, 3072, 0), ([0, 1040], None, 2048, 3072, 0),
                 ([0, 16, 32, 1040], 8, 2048, 3072, 0), ([9216], None, 9232, 10240, 1),
                 ([0, 9216], None, 9232, 10240, 1), ([0, 16, 9216], None, 9232, 10240, 1),
                 ([0, 16, 32, 9216], 8, 9232, 10240, 1)]
    for number, (held, bridge, bad, total, extra) in enumerate(scenarios):
        flow, segment, _ = miss_datagram(case, 60 + number, total)
        ident = 0x7100 + number
        for start in held:
            case.send(raw_fragment(flow, segment[start:start + 8], start, True, ident),
                      note="held range at %d" % start)
        if bridge is not None:
            case.send(raw_fragment(flow, segment[bridge:bridge + 8], bridge, True, ident),
                      note="joins two ranges")
        case.send(raw_fragment(flow, segment[bad:bad + 8], bad, True, ident, bad_fcs=True),
                  note="bad FCS: dropped, page %d given back" % (bad // 1024)
                  if extra == 0 else "bad FCS: dropped, shared page %d kept" % (bad // 1024))
        aborted = model.counters[pm.CNT_ABORTED]
        fill = model.free_pages + extra
        send_all(case, miss_datagram(case, 70 + number, 1024 * fill)[2],
                 note="%d pages, %s" % (fill, "fits" if extra == 0 else "one too many"))
        assert model.counters[pm.CNT_ABORTED] == aborted + extra
        position = 0
        while position < total:
            ranges = next(context.ranges for context in model.contexts
                          if context is not None and context.key[2] == ident)
            inside = [high for low, high in ranges if low <= position < high]
            if inside:
                position = inside[0]
                continue
            following = min([low for low, _ in ranges if low > position] + [total])
            end = min(following, position + 1480)
            case.send(raw_fragment(flow, segment[position:end], position, end < total, ident),
                      note="fills %d+%d" % (position, end - position))
            position = end
        assert model.counters[pm.CNT_ABORTED] == aborted + extra

    read_reasm_counters(case)
    case.mark("second last fragment and ends past the total")
    flow, segment, _ = miss_datagram(case, 30, 4000)
    case.send(raw_fragment(flow, segment[:1024], 0, True, 0x7001), note="F1")
    case.send(raw_fragment(flow, segment[2048:2100], 2048, False, 0x7001), note="last")
    case.send(raw_fragment(flow, segment[3000:3064], 3000, False, 0x7001),
              note="another last: abort")
    flow, segment, _ = miss_datagram(case, 31, 4000)
    case.send(raw_fragment(flow, segment[:1024], 0, True, 0x7002), note="F1")
    case.send(raw_fragment(flow, segment[1992:2000], 1992, False, 0x7002), note="last at 2000")
    case.send(raw_fragment(flow, segment[2000:2008], 2000, True, 0x7002),
              note="ends past the total: abort")
    flow, segment, _ = miss_datagram(case, 32, 4000)
    case.send(raw_fragment(flow, segment[:8], 0, True, 0x7003), note="F1")
    case.send(raw_fragment(flow, segment[800:808], 800, True, 0x7003), note="middle")
    case.send(raw_fragment(flow, segment[400:408], 400, False, 0x7003),
              note="last before a held byte: abort")

    read_reasm_counters(case)
    case.mark("a hole, then a fragment past the known total")
    # a UDP datagram without checksum of 2,000 bytes never completes, whatever fills the hole
    holder = Flow("10.4.201.1", 1, 3901, 4001, protocol=UDP, queue=6, tag=0x60A)
    install(case, holder)
    stranger = Flow("10.4.201.2", 0, 3902, 4002, protocol=UDP)
    for flow, ident, past_total_second in ((holder, 0x7010, False), (stranger, 0x7011, False),
                                           (holder, 0x7012, True), (stranger, 0x7013, True)):
        segment = fr.udp(flow.remote, flow.local, flow.remote_port, flow.local_port,
                         fr.pattern(1992, ident & 0xFF), "zero")
        beyond = raw_fragment(flow, fr.pattern(1000, 3), 4000, True, ident)
        aborted = model.counters[pm.CNT_ABORTED]
        reassembled = model.counters[pm.CNT_REASSEMBLED]
        case.send(raw_fragment(flow, segment[:504], 0, True, ident), note="[0,504)")
        if past_total_second:
            case.send(beyond, note="[4000,5000) not last")
            case.send(raw_fragment(flow, segment[1504:], 1504, False, ident),
                      note="last [1504,2000) ends before a held byte: abort")
        else:
            case.send(raw_fragment(flow, segment[1504:], 1504, False, ident), note="last [1504,2000)")
            case.send(beyond, note="[4000,5000) ends past the total: abort")
        assert model.counters[pm.CNT_ABORTED] == aborted + 1
        ranges = model.reasm_out[-2:]
        assert [range_.descriptor >> 121 & 7 for range_ in ranges] == [pm.REASON_SECOND_LAST] * 2
        assert [range_.descriptor >> 46 & 1 for range_ in ranges] == [0, int(not past_total_second)]
        case.send(raw_fragment(flow, segment[504:1504], 504, True, ident),
                  note="the hole [504,1504): bypassed")
        assert model.counters[pm.CNT_REASSEMBLED] == reassembled

    read_reasm_counters(case)
    case.mark("read-out of a no-page abort: last bit and local index")
    # the middle fragment needs datagram page 2, which the first and the last leave unclaimed;
    # a datagram of 3,000 bytes cut at 1,480 would need no page of its own for it
    case.drain()
    assert all(context is None for context in model.contexts)

    def no_page_parts(flow, ident, seed):
        segment = flow.datagram(model, fr.pattern(3992, seed))
        pieces = [(0, 1480), (3960, 40), (1480, 1480), (2960, 1000)]
        return flow.fragments(segment, pieces, ident=ident)

    lone = no_page_parts(Flow("10.4.202.1", 1, 3903, 4003, protocol=UDP), 0x7020, 5)
    case.send(lone[0], note="[0,1480)")
    case.send(lone[1], note="last [3960,4000)")
    filler = miss_datagram(case, 203, 14 * 1024)[2]
    send_all(case, filler[:13], note="filler holds 13 pages,")
    assert model.free_pages == 0
    case.send(lone[2], note="[1480,2960) finds no page: abort")
    ranges = model.reasm_out[-2:]
    assert [range_.descriptor >> 121 & 7 for range_ in ranges] == [pm.REASON_NO_PAGE] * 2
    assert [range_.descriptor >> 46 & 1 for range_ in ranges] == [0, 1]
    assert [range_.descriptor >> 111 & 3 for range_ in ranges] == [1, 1]
    case.send(lone[3], note="[2960,3960): bypassed")
    case.send(filler[13], note="filler completes")

    case.drain()
    twins = [no_page_parts(Flow("10.4.202.2", index, 3904, 4004, protocol=UDP), 0x7021, 6 + index)
             for index in range(2)]
    for index, parts in enumerate(twins):
        case.send(parts[0], note="local index %d: [0,1480)" % index)
        case.send(parts[1], note="local index %d: last [3960,4000)" % index)
    filler = miss_datagram(case, 204, 11 * 1024)[2]
    send_all(case, filler[:10], note="filler holds 10 pages,")
    assert model.free_pages == 0
    case.send(twins[0][2], note="local index 0: [1480,2960) finds no page: abort")
    ranges = model.reasm_out[-2:]
    assert [range_.descriptor >> 111 & 3 for range_ in ranges] == [0, 0]
    assert [range_.descriptor >> 46 & 1 for range_ in ranges] == [0, 1]
    reassembled = model.counters[pm.CNT_REASSEMBLED]
    send_all(case, twins[1][2:], note="local index 1, the same source and identification:")
    assert model.counters[pm.CNT_REASSEMBLED] == reassembled + 1
    case.send(twins[0][3], note="local index 0: [2960,3960): bypassed")
    case.send(filler[10], note="filler completes")

    read_reasm_counters(case)
    case.mark("fifth range")
    flow, segment, _ = miss_datagram(case, 33, 4000)
    for start in (0, 16, 32, 48):
        case.send(raw_fragment(flow, segment[start:start + 8], start, True, 0x7004),
                  note="range at %d" % start)
    case.send(raw_fragment(flow, segment[64:72], 64, True, 0x7004), note="fifth range: abort")
    case.send(raw_fragment(flow, segment[8:16], 8, True, 0x7004), note="bypassed")

    read_reasm_counters(case)
    case.mark("fifth range with the host ready low")
    # the four read-out descriptors fill the reassembly queue of the egress
    case.drain()
    flow, segment, _ = miss_datagram(case, 34, 4000)
    case.ready(payload=True, descriptor=True, percent=100)
    for start in (0, 16, 32, 48, 64):
        case.send(raw_fragment(flow, segment[start:start + 8], start, True, 0x7005),
                  note="range at %d" % start)
    case.wait(400)
    case.ready()
    case.drain()

    read_reasm_counters(case)
    case.mark("32 KB datagram in order")
    case.drain()
    assert all(context is None for context in model.contexts)
    parts = miss_datagram(case, 40, 32768, pieces=1480, ident=0x7777)[2]
    assert len(parts) == 23
    send_all(case, parts, note="32 KB")

    read_reasm_counters(case)
    case.mark("bypass list keeps four datagrams")
    aborted = [miss_datagram(case, 50 + index, 3000, pieces=1480) for index in range(5)]
    for index, (flow, segment, parts) in enumerate(aborted):
        case.send(parts[0], note="datagram %d F1" % index)
        case.send(raw_fragment(flow, segment[1000:1960], 1000, True, 0x6000 + 50 + index),
                  note="overlap: abort")
    for index, (flow, segment, parts) in enumerate(aborted):
        send_all(case, parts, note="retry of datagram %d," % index)
    read_reasm_counters(case)
    case.mark("the 32 KB datagram again")
    send_all(case, miss_datagram(case, 40, 32768, 1480, 0x7777)[2], note="32 KB again")

    read_reasm_counters(case)
    case.mark("timeout")
    case.drain()
    for context in list(model.contexts):
        assert context is None, "a context is still open"
    set_config(case, reassembly=True, timeout=4)
    parts = miss_datagram(case, 41, 32768, pieces=1480, ident=0x7778)[2]
    send_all(case, parts, order=range(22, -1, -1), note="32 KB in reverse")
    case.drain()
    case.wait(1500)
    case.drain()
    case.send(parts[0], note="after the timeout: bypassed")
    lone = miss_datagram(case, 42, 3000, pieces=1480)[2]
    case.send(lone[1], note="one fragment, left to time out")
    case.drain()
    case.wait(1500)
    case.drain()

    read_reasm_counters(case)
    case.mark("timeout after another datagram, overlap after a timeout")
    # the bypass list takes the timed-out datagram's key, not the last one checked, and
    # an abort at a fragment's check takes that fragment's key, not the last timeout's
    first = miss_datagram(case, 43, 3000, pieces=1480)[2]
    case.send(first[0], note="opens a context left to time out")
    send_all(case, miss_datagram(case, 44, 3000, pieces=1480)[2],
             note="another datagram after it")
    case.drain()
    case.wait(1500)
    case.drain()
    case.send(first[1], note="after its timeout: bypassed")
    flow, segment, parts = miss_datagram(case, 45, 3000, pieces=1480)
    case.send(parts[0], note="F1")
    case.send(raw_fragment(flow, segment[1000:1960], 1000, True, 0x6000 + 45),
              note="overlap: abort")
    case.send(parts[1], note="bypassed")

    read_reasm_counters(case)
    case.mark("a timeout while a fragment of the context is in its checks")
    # the timeout comes 256 to 512 cycles after the first fragment, and the second one's
    # headers are checked before that and its last beat is taken after it
    set_config(case, reassembly=True, timeout=2)
    for good in (False, True):
        flow, segment, _ = miss_datagram(case, 80 + good, 2000)
        ident = 0x6000 + 80 + good
        case.send(raw_fragment(flow, segment[:512], 0, True, ident), note="A")
        case.send(raw_fragment(flow, segment[512:1024], 512, True, ident, bad_fcs=not good),
                  pause=(2, 700), note="B, %s, its last beat after the timeout"
                  % ("good" if good else "bad FCS"))
        case.drain()
        case.send(raw_fragment(flow, segment[512:1024], 512, True, ident, bad_fcs=True),
                  note="B again: bypassed")

    read_reasm_counters(case)
    case.mark("a fragment meets a context that waits to read out")
    flow, segment, _ = miss_datagram(case, 82, 2000)
    # no register response may be open while the ready is held low, which holds it too
    case.drain()
    case.ready(payload=True, percent=100)
    case.send(raw_fragment(flow, segment[:512], 0, True, 0x6000 + 82), note="A")
    case.send(raw_fragment(flow, segment[512:1024], 512, False, 0x6000 + 82), idle=800,
              note="B after A's timeout, its range held back by pay_tready")
    case.wait(1100)
    case.ready()
    case.drain()

    read_reasm_counters(case)
    case.mark("a fragment after completion, and the timeout of a completed context")
    # pay_tready holds the datagram's delivery past its context's timeout
    flow, segment, _ = miss_datagram(case, 83, 1024, pieces=512)
    ident = 0x6000 + 83
    case.drain()
    case.ready(payload=True, percent=100)
    send_all(case, flow.fragments(segment, fr.even_pieces(1024, 512), ident=ident),
             note="A and B complete")
    case.send(raw_fragment(flow, fr.pattern(1024, 83), 512, False, ident, bad_fcs=True),
              note="C overlaps B, bad FCS: opens a context and is dropped")
    case.wait(1100)
    case.ready()
    case.drain()

    read_reasm_counters(case)
    case.mark("a bad first fragment that outlasts a timeout of one unit")
    # the tick comes while the bad fragment's verdict is out, and its context must be freed
    # as if never opened, so the datagram stays out of the bypass list and no abort is counted
    set_config(case, reassembly=True, timeout=1)
    flow, segment, parts = miss_datagram(case, 84, 9000, pieces=[(0, 8968), (8968, 32)])
    ident = 0x6000 + 84
    bad = raw_fragment(flow, segment[:8968], 0, True, ident, bad_fcs=True)
    assert len(bad) // 32 > pm.TIMEOUT_UNIT
    aborted = model.counters[pm.CNT_ABORTED]
    reassembled = model.counters[pm.CNT_REASSEMBLED]
    case.send(bad, note="[0,8968), bad FCS, %d beats" % ((len(bad) + 31) // 32))
    case.drain()
    read_reasm_counters(case)
    # the good copy is as long as the bad one, so its own context needs a longer timeout
    set_config(case, reassembly=True, timeout=4)
    case.send(parts[0], note="[0,8968) again, good")
    case.send(parts[1], note="last [8968,9000) completes")
    assert model.counters[pm.CNT_ABORTED] == aborted
    assert model.counters[pm.CNT_REASSEMBLED] == reassembled + 1
    assert len(model.reasm_out[-1].payload) == 9000
    case.drain()

    set_config(case, reassembly=True, timeout=0)
    read_counters(case)

    read_reasm_counters(case)
    case.mark("no page for a first fragment that needs two")
    flow, segment, parts = miss_datagram(case, 25, 16384)
    send_all(case, parts[:15], note="datagram X holds 15 pages,")
    other = miss_datagram(case, 26, 3000, pieces=1480)[2]
    case.send(other[0], note="datagram Y F1 needs two pages, one is free: whole")
    case.send(parts[15], note="X's last fragment completes it at 16 KB")
    assert len(model.reasm_out[-1].payload) == 16384
    case.drain()
    send_all(case, miss_datagram(case, 27, 2048)[2], note="the next datagram in pages X held,")

    read_reasm_counters(case)
    case.mark("a range of the whole buffer read out")
    flow, segment, parts = miss_datagram(case, 28, 17408)
    send_all(case, parts[:16], note="16 KB in one range,")
    case.send(parts[16], note="ends past 16 KB: abort")
    assert model.reasm_out[-1].descriptor & 0xFFFF == 16384

    read_reasm_counters(case)
    case.mark("a bad first fragment for every context and one more, back to back")
    # each one opens a context and gives it back before the next one's check
    case.drain()
    for number in range(contexts + 1):
        flow, segment, _ = miss_datagram(case, 110 + number, 1024)
        case.send(raw_fragment(flow, segment[:16], 0, True, 0x6200 + number, bad_fcs=True),
                  barrier_ok=False, note="lone first fragment, bad FCS")
    opened = [miss_datagram(case, 130 + index, 1024, pieces=512) for index in range(contexts)]
    for index, (_, _, parts) in enumerate(opened):
        case.send(parts[0], barrier_ok=False, note="datagram %d F1" % (index + 1))
    assert all(context is not None for context in model.contexts)
    for index, (_, _, parts) in enumerate(opened):
        case.send(parts[1], note="datagram %d F2 completes" % (index + 1))

    read_reasm_counters(case)
    case.mark("timeouts of 8 and 37 units, the tick count past 511")
    case.drain()
    timeout_streams(case, 8, 4, 200)
    timeout_streams(case, 37, (TICKS_REACHED - model.now // pm.TIMEOUT_UNIT) // 39 + 1, 220)
    assert model.now > TICKS_REACHED * pm.TIMEOUT_UNIT
    set_config(case, reassembly=True, timeout=0)
    read_reasm_counters(case)
    return case


# a context's age is the difference of two tick counts, so a wrong carry in the count shows
# only while a context is open across it. Contexts stay open until tick 560 or later, past
# the carry into bit 9 at tick 512; the carries into bits 10 to 15 would take too long.
TICKS_REACHED = 560


def timeout_streams(case, timeout, periods, first_index):
    """Two streams of three-piece datagrams, half a period apart so that some context
    is open at every tick. F2 comes timeout - 2 units after F1 and is absorbed, F3 comes
    timeout + 1 units after it and finds the context aborted."""
    model = case.model
    unit = pm.TIMEOUT_UNIT
    period = (timeout + 2) * unit
    set_config(case, reassembly=True, timeout=timeout)
    case.drain()
    start = model.now
    sends = []
    for stream in range(2):
        for number in range(periods):
            index = first_index + 2 * number + stream
            parts = miss_datagram(case, index, 3000, pieces=1024)[2]
            opened = start + stream * period // 2 + number * period
            sends.append((opened, parts[0], "F1, opens a context"))
            sends.append((opened + (timeout - 2) * unit, parts[1],
                          "F2, %d units after F1: absorbed" % (timeout - 2)))
            sends.append((opened + (timeout + 1) * unit + 64, parts[2],
                          "F3, %d units after F1: bypassed" % (timeout + 1)))
    for time, frame, note in sorted(sends, key=lambda send: send[0]):
        assert model.now <= time
        case.send(frame, idle=time - model.now, note="timeout %d, %s" % (timeout, note))
    case.drain()


# commands: register map, command outcomes, commands beside traffic

UNMAPPED = (0x00C, 0x018, 0x01C, 0x048, 0x04C, 0x05C, 0x080, 0x0FC, 0x140, 0x17C, 0x800, 0xFFC)


def run_commands():
    case = Case("commands", "register map, command outcomes and commands beside traffic")
    case.poll_ready()
    model = case.model

    case.mark("cfg registers")
    for address in (pm.REG_ID, pm.REG_PARAMS, pm.REG_CMD, pm.REG_CMD_RESULT):
        case.read(address)
    case.read(pm.REG_STATUS, mask=0x3)
    for address in (pm.REG_ID, pm.REG_PARAMS, pm.REG_STATUS, pm.REG_CMD_RESULT):
        case.write(address, 0x5A5A5A5A, note="read-only register: ignored")
        case.read(address, mask=0x3 if address == pm.REG_STATUS else FULL)
    for index in range(10):
        case.write(pm.REG_DATA + 4 * index, 0x01020304 * (index + 1) ^ 0x80000000)
    for index in range(10):
        case.read(pm.REG_DATA + 4 * index)
    for index in range(8):
        case.write(pm.REG_RESULT + 4 * index, 0xFFFFFFFF, note="read-only register: ignored")
        case.read(pm.REG_RESULT + 4 * index)
    case.read(0x003, note="address bits 1:0 are ignored")
    case.write(0x026, 0xCAFEF00D)
    case.read(0x024)

    case.mark("write strobes on DATA")
    case.write(pm.REG_DATA, 0x11223344)
    for strobes in (0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x0, 0xF):
        case.write(pm.REG_DATA, 0xA0B0C0D0 + strobes, strobes=strobes)
        case.read(pm.REG_DATA)
    case.write(pm.REG_DATA + 36, 0x0F0F0F0F, strobes=0x6)
    case.read(pm.REG_DATA + 36)

    case.mark("unmapped addresses")
    for address in UNMAPPED:
        case.read(address)
        case.write(address, 0x12345678)
    for address in range(pm.REG_COUNTERS, pm.REG_COUNTERS + 64, 4):
        case.write(address, 0xFFFFFFFF, note="counter: read-only")

    case.mark("setup and installs")
    setup(case)
    alpha = Flow("10.5.0.2", 0, 10000, 80, rcv_next=11, queue=1, tag=0x701)
    beta = Flow("10.5.0.3", 0, 10001, 80, rcv_next=22, queue=2, tag=0x702)
    gamma = Flow("10.5.0.4", 1, 10002, 8080, protocol=UDP, queue=3, tag=0x703)
    listener = Flow(None, 0, 0, 80, listening=True, queue=4, tag=0x704)
    install(case, alpha, way=0)
    install(case, beta, way=0, bucket=alpha.bucket, expect=pm.REJECT_WAY_IN_USE)
    install(case, alpha, way=1, expect=pm.REJECT_DUPLICATE)
    install(case, beta)
    install(case, listener)
    install(case, listener, expect=pm.REJECT_DUPLICATE)
    alpha_listening = Flow(None, 0, 0, 10, listening=True, queue=5, tag=0x705)
    install(case, alpha_listening, bucket=alpha.bucket)
    install(case, gamma)
    case.read(pm.REG_CMD)
    read_entry(case, alpha.bucket, 0)
    read_entry(case, alpha.bucket, 1)
    read_entry(case, 255, 3)

    case.mark("unknown opcodes")
    for opcode in (0, 8, 9, 14, 15):
        case.command(opcode, way=opcode & 3, bucket=opcode * 17,
                     note="opcode %d: rejected" % opcode)
        case.read(pm.REG_CMD)

    case.mark("remove")
    case.send(alpha.segment_frame(model, fr.pattern(40)), note="hit")
    remove(case, alpha)
    read_flow(case, alpha)
    case.send(alpha.segment_frame(model, fr.pattern(40, 1)), note="removed: listening hit")
    remove(case, listener)
    case.send(alpha.segment_frame(model, fr.pattern(40, 2)), note="both removed: miss")
    install(case, alpha, way=alpha.way)
    install(case, listener, way=listener.way, bucket=listener.bucket)
    case.send(alpha.segment_frame(model, fr.pattern(40, 3)), note="installed again")

    case.mark("credit")
    rich = Flow("10.5.0.9", 1, 10003, 80, rcv_next=0, credit=0xFFF00, queue=6, tag=0x706)
    install(case, rich)
    credit(case, rich, 0x40)
    read_flow(case, rich)
    credit(case, rich, 0x200)
    read_flow(case, rich)
    case.send(rich.segment_frame(model, fr.pattern(100)), note="uses credit")
    credit(case, beta, 0xFFF00010)
    read_flow(case, beta)

    case.mark("commands beside traffic of other flows")
    delta = Flow("10.5.0.10", 1, 10004, 443, rcv_next=500, queue=7, tag=0x707)
    for number in range(48):
        if number == 4:
            install(case, delta, fence=False)
        if number == 16:
            read_entry(case, gamma.bucket, gamma.way, fence=False)
        if number == 24:
            credit(case, rich, 0x1000, fence=False)
        if number == 32:
            read_entry(case, rich.bucket, rich.way, fence=False)
        case.send(beta.segment_frame(model, fr.pattern(64 + number, number)),
                  note="traffic of another flow")
    case.drain()
    case.send(delta.segment_frame(model, fr.pattern(50)), note="flow installed during traffic")
    case.send(gamma.segment_frame(payload=fr.pattern(50)))

    case.mark("a credit return meets one update, in every cycle around it")
    # after a barrier the CMD write waits a set time while the frame's start moves, or the
    # frame starts at once while the write moves, so the command reaches the core in every
    # cycle from before the header to after the last beat
    lone = Flow("10.5.0.13", 0, 10007, 82, rcv_next=3000, credit=0x80000, queue=10, tag=0x70A)
    install(case, lone)
    case.write(pm.REG_DATA, 100, note="credit of every return")
    for size, idles, waits in ((6, range(40), [20] * 40), (1460, [0] * 72, range(72))):
        for number, (idle, wait) in enumerate(zip(idles, waits)):
            case.drain()
            case.send(lone.segment_frame(model, fr.pattern(size, number)), idle=idle,
                      note="%d idle cycles, CMD after %d" % (idle, wait))
            case.wait(wait)
            case.command(pm.OP_CREDIT, lone.way, lone.bucket, fence=False,
                         note="CREDIT flow tag %d += 100" % lone.tag)
            case.drain()
            case.command(pm.OP_READ, lone.way, lone.bucket, check=False,
                         note="READ flow tag %d" % lone.tag)
            case.read(pm.REG_RESULT + 24)
            case.read(pm.REG_RESULT + 28)

    case.mark("commands on the bucket and entry of a flow at line rate")
    stream = Flow("10.5.0.11", 0, 10005, 80, rcv_next=1000, credit=0x80000, queue=8, tag=0x708)
    neighbour = Flow("10.5.0.12", 1, 10006, 81, rcv_next=7, queue=9, tag=0x709)
    install(case, stream)
    case.drain()
    returned = 0
    for number in range(160):
        # the neighbour's install and remove share the flow's bucket, and credit returns
        # land in every phase of the flow's slots
        if number == 4:
            install(case, neighbour, bucket=stream.bucket, fence=False)
        if number == 12:
            remove(case, neighbour, fence=False)
        if number % 12 == 6 and number > 12:
            case.wait(19 + number % 5)
            returned += 3 * number
            credit(case, stream, 3 * number, fence=False)
        if number % 24 == 0 and number > 12:
            case.wait(7 + number % 7)
            read_busy_flow(case, stream)
        case.send(stream.segment_frame(model, fr.pattern(6, number)), note="line rate")
    case.drain()
    read_flow(case, stream)
    read_entry(case, neighbour.bucket, neighbour.way)
    assert stream.credit_left(model) == 0x80000 - 160 * 6 + returned

    case.mark("REMOVE and INSTALL in the way of a frame that the host holds")
    # the host holds pay_tready low while the frame is mid-flight, so the frame's update
    # waits and the REMOVE waits for it; the INSTALL after it must keep its own context
    holder = Flow("10.5.0.20", 0, 10020, 90, rcv_next=0x4000, queue=11, tag=0x70B)
    install(case, holder)
    port = next(p for p in range(20000, 65536) if Flow("10.5.0.20", 0, p, 90).home_bucket(model)
                == holder.bucket)
    successor = Flow("10.5.0.20", 0, port, 90, rcv_next=0x9000, credit=0x12345, queue=12,
                     tag=0x70C)
    case.drain()
    case.wait(24)
    hold_payload(case, 500)
    for index, value in enumerate(entry_data(successor)):
        case.write(pm.REG_DATA + 4 * index, value)
    case.send(holder.segment_frame(model, fr.pattern(1400, 1)),
              note="flow tag %d, its payload held by the host" % holder.tag)
    case.write(pm.REG_CMD, holder.bucket << 8 | holder.way << 4 | pm.OP_REMOVE,
               note="REMOVE flow tag %d while its frame is held" % holder.tag)
    case.write(pm.REG_CMD, holder.bucket << 8 | holder.way << 4 | pm.OP_INSTALL,
               note="INSTALL flow tag %d in the same bucket and way" % successor.tag)
    case.read(pm.REG_CMD_RESULT)
    successor.bucket, successor.way = holder.bucket, holder.way
    read_flow(case, successor, fence=False)
    assert successor.entry(model).context == successor.context()
    case.drain()
    case.send(successor.segment_frame(model, fr.pattern(300, 2)), note="frame of the new entry")
    case.send(holder.segment_frame(payload=fr.pattern(300, 3), seq=0x4000 + 1400),
              note="frame of the removed flow: miss")
    case.drain()
    read_flow(case, successor)

    case.mark("counters after traffic")
    read_counters(case)
    case.read(pm.REG_STATUS, mask=0x3)

    case.mark("REMOVE of a flow at line rate")
    # the REMOVE goes out 120 cycles into a stream of back-to-back frames of its entry and
    # runs within 32 slots; frames whose lookup can fall on either side of it are pairs of a
    # hit and a miss, and the counters are not read after them
    steady = Flow("10.5.0.21", 1, 10021, 91, rcv_next=0x100, queue=13, tag=0x70D)
    install(case, steady)
    case.drain()
    wait = 120
    first_pair, pairs, frames = wait // 4 - 12, 70, 110
    removal = steady.bucket << 8 | steady.way << 4 | pm.OP_REMOVE
    case.wait(wait)
    case.note("REMOVE flow tag %d, its frames going on" % steady.tag)
    case.event(OP_WRITE, a=pm.REG_CMD, b=0xF, c=removal, d=pm.OKAY)
    for number in range(frames):
        if number == first_pair:
            case.event(OP_EITHER, a=pairs, c=len(model.frame_out))
        if number == first_pair + pairs:
            model.write(pm.REG_CMD, removal)
        frame = steady.segment_frame(model, fr.pattern(6, number))
        if first_pair <= number < first_pair + pairs:
            case.send(frame, note="hit, or miss once the REMOVE has run")
            model.frame_out.append(miss_alternative(model, steady, frame))
        else:
            case.send(frame, note="hit" if number < first_pair else "miss")
    case.read(pm.REG_CMD_RESULT, note="the REMOVE has finished")
    case.drain()
    return case


def hold_payload(case, cycles):
    """pay_tready low for a number of cycles, register responses taken as usual."""
    case.note("pay_tready low for %d cycles" % cycles)
    case.event(OP_READY, a=cycles, b=0x4)


def miss_alternative(model, flow, frame):
    """The delivery of a frame of the flow had its entry been removed."""
    entry = flow.entry(model)
    counters = list(model.counters)
    entry.key &= ~(1 << 63)
    model.receive(frame, note="the same frame after the REMOVE")
    entry.key |= 1 << 63
    model.counters = counters
    return model.frame_out.pop()


# traffic mixes shared by the backpressure, reset and random runs

class Traffic:
    def __init__(self, case, rng, flows, listeners=()):
        self.case = case
        self.rng = rng
        self.flows = list(flows)
        self.listeners = list(listeners)
        self.ident = 0x3000

    def established(self, flow, length=None, note="", **options):
        rng = self.rng
        if length is None:
            length = rng.choice((0, 6, 18, 64, 200, 511, 1000, 1460))
        headers = (20 if flow.local.version == 4 else 40) + (20 if flow.protocol == TCP else 8)
        length = min(length, 1500 - headers)
        return flow.segment_frame(self.case.model, fr.pattern(length, rng.randrange(256)),
                                  **options)

    def frame(self, kinds):
        rng = self.rng
        kind = rng.choice(kinds)
        flow = rng.choice(self.flows)
        if kind == "est":
            self.case.send(self.established(flow), note="established")
        elif kind == "long":
            self.case.send(self.established(flow, 1500), note="long")
        elif kind == "vlan":
            self.case.send(self.established(flow, vlan=rng.randrange(4096)), note="VLAN")
        elif kind == "seq" and flow.protocol == TCP:
            seq = flow.next_sequence(self.case.model) + rng.choice((-100, 1, 3000))
            self.case.send(self.established(flow, seq=seq & pm.MASK32), note="out of sequence")
        elif kind == "bad":
            error = rng.choice(("fcs", "ip", "l4", "mac"))
            options = {"fcs": {"bad_fcs": True}, "ip": {"bad_ip": True}, "mac": {},
                       "l4": {"bad_l4": True} if flow.protocol == TCP
                       else {"checksum_kind": "bad"}}[error]
            if error == "ip" and flow.local.version == 6:
                options = {"bad_fcs": True}
            self.case.send(self.established(flow, **options), tuser=error == "mac",
                           note="bad " + error)
        elif kind == "miss":
            peer = remote(rng.randrange(5000, 9000), rng.choice((4, 6)))
            local = LOCAL_ADDRESSES[2] if peer.version == 6 else LOCAL_ADDRESSES[rng.randrange(2)]
            builder = fr.tcp_frame if rng.randrange(2) else None
            payload = fr.pattern(rng.randrange(0, 300))
            if builder:
                frame = fr.tcp_frame(peer, local, rng.randrange(1024, 65535), 9, 1, payload)
            else:
                frame = fr.udp_frame(peer, local, rng.randrange(1024, 65535), 9, payload)
            self.case.send(frame, note="miss")
        elif kind == "listen" and self.listeners:
            listener = rng.choice(self.listeners)
            peer = remote(rng.randrange(100, 4000), listener.local.version)
            self.case.send(listener.segment_frame(payload=b"", seq=rng.getrandbits(32),
                                                  flags=fr.TCP_SYN, remote=peer,
                                                  remote_port=rng.randrange(1024, 65535)),
                           note="SYN to a listener")
        elif kind == "other":
            choice = rng.randrange(3)
            if choice == 0:
                self.case.send(fr.non_ip_frame(rng.randrange(60, 300)), note="non-IP")
            elif choice == 1:
                self.case.send(fr.ip_frame(fr.ipv4(remote(3), LOCAL_ADDRESSES[0], 1,
                                                   fr.pattern(rng.randrange(8, 200)))),
                               note="ICMP")
            else:
                self.case.send(fr.non_ip_frame(rng.randrange(64, 100), 0x0806, vlan=2),
                               note="VLAN ARP")
        elif kind == "runt":
            base = self.established(flow, 6)
            size = rng.randrange(5, 64)
            self.case.send(fr.finish(base[:size - 4], pad=False), note="runt")
        elif kind == "cut":
            base = self.established(flow, 100, vlan=rng.choice((None, 9)))
            size = rng.randrange(10, 90)
            self.case.send(fr.finish(base[:size], pad=False), note="cut short")
        elif kind == "truncated":
            base = self.established(flow, rng.randrange(100, 1400))
            size = rng.randrange(64, len(base) - 8)
            self.case.send(fr.finish(base[:size - 4], pad=False), note="IP length past the end")
        elif kind == "zero" and flow.protocol == UDP:
            self.case.send(self.established(flow, checksum_kind="zero"), note="UDP zero checksum")
        elif kind == "frag":
            self.datagrams(rng.randrange(1, 4))
        else:
            self.case.send(self.established(flow), note="established")

    def datagrams(self, count):
        rng = self.rng
        streams = []
        for _ in range(count):
            candidates = [flow for flow in self.flows if flow.local.version == 4]
            if rng.randrange(3) == 0 or not candidates:
                flow = Flow(remote(rng.randrange(9000, 9500)), rng.randrange(2),
                            rng.randrange(1024, 65535), 2049, protocol=rng.choice((TCP, UDP)))
            else:
                flow = rng.choice(candidates)
            length = rng.randrange(100, 6000)
            segment = flow.datagram(self.case.model, fr.pattern(length, rng.randrange(256)),
                                    bad_l4=rng.randrange(12) == 0)
            size = rng.choice((256, 512, 1024, 1480))
            pieces = fr.even_pieces(len(segment), size)
            self.ident += 1
            parts = flow.fragments(segment, pieces, ident=self.ident)
            order = list(range(len(parts)))
            rng.shuffle(order)
            if rng.randrange(4) == 0:
                order.insert(rng.randrange(len(order) + 1), rng.randrange(len(parts)))
            stream = [(parts[index], "datagram %#x F%d" % (self.ident, index + 1))
                      for index in order]
            if rng.randrange(8) == 0 and len(pieces) > 1:
                offset = pieces[0][1] - 8
                overlap = fr.ip_frame(fr.ipv4(flow.remote, flow.local, flow.protocol,
                                              segment[offset:offset + 16], ident=self.ident,
                                              more_fragments=True, offset=offset))
                stream.insert(rng.randrange(len(stream) + 1),
                              (overlap, "datagram %#x overlapping piece" % self.ident))
            streams.append(stream)
        while streams:
            stream = rng.choice(streams)
            frame, note = stream.pop(0)
            self.case.send(frame, note=note)
            if not stream:
                streams.remove(stream)


def standard_flows():
    return [Flow("10.6.0.2", 0, 50000, 80, rcv_next=0x1000, queue=1, tag=0x801),
            Flow("10.6.0.3", 1, 50001, 2049, protocol=UDP, queue=2, tag=0x802),
            Flow(remote(11, 6), 2, 50002, 443, rcv_next=0xFFFFF000, queue=3, tag=0x803),
            Flow("10.6.0.4", 0, 50003, 81, rcv_next=7, queue=4, tag=0x804, no_seq=True)]


def standard_listeners():
    return [Flow(None, 0, 0, 22, listening=True, queue=5, tag=0x805),
            Flow(None, 2, 0, 8443, listening=True, queue=6, tag=0x806)]


MIXED_KINDS = ("est", "est", "est", "long", "vlan", "seq", "bad", "miss", "listen", "other",
               "runt", "frag")
RANDOM_KINDS = MIXED_KINDS + ("cut", "truncated", "zero", "frag")


def run_backpressure():
    rng = random.Random(8)
    case = Case("backpressure", "mixed traffic with random pay_tready and dsc_tready")
    setup(case)
    flows = standard_flows()
    listeners = standard_listeners()
    for flow in flows + listeners:
        install(case, flow)
    case.drain()
    traffic = Traffic(case, rng, flows, listeners)
    for payload, descriptor, percent, count in ((True, True, 30, 90), (True, False, 70, 40),
                                                (False, True, 70, 40), (True, True, 90, 15)):
        case.ready(payload, descriptor, percent)
        case.mark("ready low %d%% on%s%s" % (percent, " payload" if payload else "",
                                              " descriptor" if descriptor else ""))
        for _ in range(count):
            traffic.frame(MIXED_KINDS)
        for _ in range(4):
            case.send(traffic.established(flows[0], 1460), note="long")
    case.drain()
    case.ready()
    for flow in flows:
        read_flow(case, flow)
    read_counters(case)
    return case


# resets of one domain alone

# a reset pulse shorter than three cycles of its domain's clock may be missed, so none is written
SHORTEST_RESET = 3


def check_resets(case):
    for line in case.lines:
        if line.startswith("//"):
            continue
        word = int(line, 16)
        if word >> 344 == OP_RESET and word >> 328 & 0xFFFF < SHORTEST_RESET:
            raise ValueError("%s: a reset held for %d cycles" % (case.name, word >> 328 & 0xFFFF))


def entry_data(flow):
    return ([fr.mapped(flow.remote) >> 32 * i & pm.MASK32 for i in range(4)]
            + [flow.key() & pm.MASK32, flow.key() >> 32, flow.context() & pm.MASK32,
               flow.context() >> 32])


def run_reset_core():
    rng = random.Random(9)
    case = Case("reset_core", "core resets in traffic, in a command and with a context half full")
    setup(case)
    model = case.model
    flows = standard_flows()
    for flow in flows:
        install(case, flow)
    case.drain()
    traffic = Traffic(case, rng, flows)

    case.mark("core reset in mid-traffic")
    for _ in range(20):
        traffic.frame(("est", "est", "miss", "long", "vlan"))
    case.send_partial(traffic.established(flows[0], 1000), 3)
    case.reset(DOMAIN_CORE, cycles=10, cut=True)
    case.early()
    case.read(pm.REG_COUNTERS, note="core-bound in the first cycle: waits for the table clear")
    case.read(pm.REG_ID)
    case.poll_ready()

    case.mark("core reset with contexts half full and a command in flight")
    setup(case)
    for flow in flows:
        install(case, flow)
    halves = []
    for number in range(3):
        half = Flow("10.7.0.%d" % (9 + number), 0, 7777 + number, 2049, protocol=UDP)
        segment = half.datagram(model, fr.pattern(4000, 1 + number))
        halves.append(half.fragments(segment, fr.even_pieces(len(segment), 1480),
                                     ident=0x5151 + number))
        case.send(halves[-1][0], note="F1")
        case.send(halves[-1][1], note="F2, context half full")
    for _ in range(6):
        traffic.frame(("est",))
    busy = flows[0]
    for index, value in enumerate(entry_data(busy)):
        case.write(pm.REG_DATA + 4 * index, value)
    case.drain()
    # the INSTALL goes out once the third long frame is offered, and the reset asserts as
    # soon as the slave takes it, so its response is still outstanding
    for _ in range(3):
        case.send(traffic.established(busy, 1500), note="holds the entry")
    case.write(pm.REG_CMD, busy.bucket << 8 | busy.way << 4 | pm.OP_INSTALL, expect=pm.SLVERR,
               note="INSTALL on the busy entry, caught by the core reset")
    case.reset(DOMAIN_CORE, cycles=6, cut=True)
    # the slave answers the caught INSTALL before it takes another transfer
    case.read(pm.REG_CMD_RESULT, note="the caught INSTALL never finished")
    assert model.cmd_result == 0
    case.read(pm.REG_COUNTERS)
    case.poll_ready()

    case.mark("install in the first cycle after a core reset")
    fresh = Flow("10.7.0.10", 1, 7778, 80, rcv_next=1, queue=9, tag=0x901)
    bucket = pm.toeplitz(RSS_KEY, pm.established_input(
        fr.mapped(fresh.remote), fr.mapped(fresh.local), 7778, 80)) & 0xFF
    for index, value in enumerate(entry_data(fresh)):
        case.write(pm.REG_DATA + 4 * index, value)
    # the DATA writes end before the reset, so the register thread is free in its first cycle
    case.drain()
    case.reset(DOMAIN_CORE, cycles=4)
    case.early()
    case.write(pm.REG_CMD, bucket << 8 | pm.OP_INSTALL,
               note="INSTALL from the DATA registers kept over the core reset")
    case.read(pm.REG_CMD_RESULT)
    fresh.bucket, fresh.way = bucket, 0
    setup(case)
    for flow in flows:
        install(case, flow)
    assert fresh.home_bucket(model) == bucket
    case.send(fresh.segment_frame(model, fr.pattern(30)), note="hits the early install")

    case.mark("same fragments after the reset open fresh contexts")
    for parts in halves:
        case.send(parts[2], note="F3")
        case.send(parts[1], note="F2")
    case.drain()
    for parts in halves:
        case.send(parts[0], note="F1 completes")

    case.mark("core reset between clock edges with a payload in flight")
    for fraction in (10, 35, 60, 85):
        for _ in range(3):
            traffic.frame(("est", "long", "miss"))
        case.send(traffic.established(flows[0], 1400), note="its payload leaves at the reset")
        case.send_partial(traffic.established(flows[1], 1000), 2)
        reset_between(case, fraction, cycles=5)
        case.poll_ready()
        setup(case)
        for flow in flows:
            flow.bucket = None
            install(case, flow)
        case.drain()
        for _ in range(4):
            traffic.frame(("est", "long"))
        case.drain()

    case.mark("cfg register in the first cycle after a core reset")
    case.reset(DOMAIN_CORE, cycles=3)
    case.early()
    case.write(pm.REG_DATA + 8, 0x600DF00D, note="DATA2 at once")
    case.read(pm.REG_DATA + 8)
    case.poll_ready()
    setup(case)
    for flow in flows:
        flow.bucket = None
        install(case, flow)
    case.drain()
    for _ in range(40):
        traffic.frame(MIXED_KINDS)
    case.drain()
    for flow in flows:
        read_flow(case, flow)
    read_counters(case)
    return case


def reset_between(case, fraction, cycles):
    """Core reset in mid-traffic, asserted a set part of the period after a rising edge."""
    case.reset(DOMAIN_CORE, cycles=cycles, cut=True)
    position = max(index for index, line in enumerate(case.lines)
                   if not line.startswith("//") and int(line, 16) >> 344 == OP_RESET)
    word = int(case.lines[position], 16) | fraction << 296
    case.lines[position] = "%088x" % word
    case.note("asserted %d hundredths of a period after a rising edge" % fraction)


def run_reset_cfg():
    rng = random.Random(10)
    case = Case("reset_cfg", "cfg resets in a command and in a read, traffic going on")
    setup(case)
    model = case.model
    flows = standard_flows()
    for flow in flows:
        install(case, flow)
    case.drain()
    traffic = Traffic(case, rng, flows)

    case.mark("cfg reset in mid-command, frames passing")
    start = model.now
    for _ in range(30):
        traffic.frame(("est", "est", "long", "miss"))
    # the register thread starts at the same barrier, so the command goes out near the last frame
    case.wait(max(model.now - start - 40, 0))
    for index, value in enumerate([fr.mapped(LOCAL_ADDRESSES[0]) >> 32 * i & pm.MASK32
                                   for i in range(4)] + [1]):
        case.write(pm.REG_DATA + 4 * index, value)
    case.write(pm.REG_CMD, pm.OP_SET_LOCAL, note="SET_LOCAL to the same value, cut by the reset")
    case.reset(DOMAIN_CFG, cycles=5)
    case.early()
    case.read(pm.REG_DATA, note="cleared by the cfg reset, read in its first cycle")
    case.read(pm.REG_CMD)
    case.read(pm.REG_CMD_RESULT)
    for _ in range(20):
        traffic.frame(("est", "vlan", "miss"))

    case.mark("cfg reset while the core runs the command")
    # the reset comes a set time after the slave took the write, so it meets the command at
    # each step in the core; SET_LOCAL to the same value and a READ leave the same state
    # whether they ran or were dropped, and the cfg reset clears RESULT either way
    entry = flows[0]
    for delay in range(0, 24, 2):
        if delay % 4:
            case.write(pm.REG_CMD, entry.bucket << 8 | entry.way << 4 | pm.OP_READ,
                       note="READ, cut %d cycles after the write was taken" % delay)
        else:
            for index, value in enumerate([fr.mapped(LOCAL_ADDRESSES[1]) >> 32 * i & pm.MASK32
                                           for i in range(4)] + [1]):
                case.write(pm.REG_DATA + 4 * index, value)
            case.write(pm.REG_CMD, 1 << 4 | pm.OP_SET_LOCAL,
                       note="SET_LOCAL 1 to the same value, cut %d cycles after" % delay)
        case.wait(delay)
        case.reset(DOMAIN_CFG, cycles=3)
        case.read(pm.REG_CMD_RESULT)
        case.read(pm.REG_RESULT + 24)
    read_flow(case, entry)

    case.mark("cfg reset in a REMOVE of a free way and in a CREDIT of zero")
    # The cfg reset clears CMD and DATA while the core may still run the command from its
    # copy. A REMOVE of a free way and a CREDIT of zero change nothing whether they ran or
    # were dropped, so the entry at bucket 0 way 0, which the cleared CMD names, must stay.
    guard = Flow("10.9.0.1", 3, 60001, 6001, rcv_next=0x600D0001, credit=0x1234, queue=12,
                 tag=0xC01, local=LOCAL_ADDRESSES[3])
    install(case, guard, way=0, bucket=0)
    free_bucket, free_way = 0xA5, 3
    assert not model.table[free_bucket][free_way].valid
    assert entry.entry(model).context != guard.entry(model).context
    for delay in range(20):
        case.write(pm.REG_CMD, free_bucket << 8 | free_way << 4 | pm.OP_REMOVE,
                   note="REMOVE of a free way, cut %d cycles after the write was taken" % delay)
        case.wait(delay)
        case.reset(DOMAIN_CFG, cycles=3)
        case.read(pm.REG_CMD_RESULT)
    read_flow(case, guard)
    for delay in range(20):
        case.write(pm.REG_DATA, 0)
        case.write(pm.REG_CMD, entry.bucket << 8 | entry.way << 4 | pm.OP_CREDIT,
                   note="CREDIT of zero, cut %d cycles after the write was taken" % delay)
        case.wait(delay)
        case.reset(DOMAIN_CFG, cycles=3)
        case.read(pm.REG_CMD_RESULT)
    read_flow(case, guard)
    read_flow(case, entry)

    case.mark("cfg reset in mid-read")
    case.drain()
    case.read(pm.REG_COUNTERS, note="core-bound read, cut by the reset")
    case.wait(3)
    case.reset(DOMAIN_CFG, cycles=4)
    case.early()
    case.read(pm.REG_COUNTERS + 4, note="core-bound in the first cycle: core is ready")
    case.read(pm.REG_RESULT, note="a cfg register read")
    case.reset(DOMAIN_CFG, cycles=SHORTEST_RESET)
    case.early()
    case.write(pm.REG_DATA + 4, 0xBEEF0001, note="DATA1 in the first cycle")
    case.read(pm.REG_DATA + 4)

    case.mark("cfg reset with frames in flight")
    for _ in range(25):
        traffic.frame(("est", "long", "frag", "miss"))
    case.reset(DOMAIN_CFG, cycles=8)
    case.early()
    case.read(pm.REG_STATUS, mask=0x1)

    case.mark("commands work after it")
    extra = Flow("10.8.0.5", 1, 1234, 4321, rcv_next=99, queue=10, tag=0xA01)
    install(case, extra)
    case.send(extra.segment_frame(model, fr.pattern(77)))
    for _ in range(20):
        traffic.frame(MIXED_KINDS)
    case.drain()
    for flow in flows + [extra]:
        read_flow(case, flow)
    read_counters(case)

    case.mark("cfg reset while a REMOVE waits for a frame's context update")
    # The model takes the frame whole before the REMOVE, because the core looks it up at its
    # headers and holds the REMOVE until its context update. The MAC offers the first 20
    # beats and then waits at the reset, so the frame is still open when the reset comes.
    entry = flows[0]
    for delay in (4, 11, 19, 27, 34, 40):
        frame = entry.segment_frame(model, fr.pattern(8000 - 58, delay))
        assert len(frame) == 8000
        case.send(frame, note="its context update holds the REMOVE")
        beats = (len(frame) + 31) // 32
        rest = case.lines[-(beats - 20):]
        del case.lines[-(beats - 20):]

        # the wait counts core cycles from the write's request, which the slave takes 3 cycles on
        case.write(pm.REG_CMD, entry.bucket << 8 | entry.way << 4 | pm.OP_REMOVE,
                   note="REMOVE of its way, cut %d cfg cycles after the write was taken" % delay)
        case.wait(2 * delay + 3)
        case.reset(DOMAIN_CFG, cycles=4)
        case.lines += ["// rest of the frame"] + rest

        # 4 cfg cycles after the cfg logic leaves reset, two edges after the port rises
        case.wait(12)
        case.read(pm.REG_STATUS, expect=(0x3, pm.OKAY),
                  note="command busy: the REMOVE still waits in the core, the model ran it at once")

        # the REMOVE has run
        case.drain()
        case.read(pm.REG_STATUS)
        read_flow(case, entry)
        install(case, entry)
    return case


def run_reset_fab():
    rng = random.Random(11)
    case = Case("reset_fab", "fab resets with the pass-through bus running")
    setup(case)
    flows = standard_flows()
    for flow in flows:
        install(case, flow)
    case.drain()
    traffic = Traffic(case, rng, flows)
    case.fbus(True)
    for round_ in range(3):
        case.mark("fab reset %d" % (round_ + 1))
        for _ in range(30):
            traffic.frame(MIXED_KINDS)
        case.reset(DOMAIN_FAB, cycles=12 + 7 * round_)
        case.early()
        case.read(pm.REG_ID)
    for _ in range(20):
        traffic.frame(MIXED_KINDS)
    case.drain()
    case.fbus(False)
    for flow in flows:
        read_flow(case, flow)
    read_counters(case)
    return case


# random: a seeded mix without resets

def run_random():
    rng = random.Random(12)
    case = Case("random", "seeded mix of traffic, commands and backpressure")
    key = bytes(rng.randrange(256) for _ in range(40))
    setup(case, key=key, miss_queue=0x3C)
    model = case.model
    flows = standard_flows()
    listeners = standard_listeners()
    for flow in flows + listeners:
        install(case, flow)
    case.drain()
    traffic = Traffic(case, rng, flows, listeners)
    spare = [Flow(remote(200 + index), index % 2, 60000 + index, 7000 + index,
                  protocol=rng.choice((TCP, UDP)), rcv_next=rng.getrandbits(32), queue=20 + index,
                  tag=0xB00 + index) for index in range(6)]

    for step in range(250):
        choice = rng.randrange(100)
        if choice < 85:
            traffic.frame(RANDOM_KINDS)
        elif choice < 88 and spare:
            flow = spare.pop()
            install(case, flow)
            traffic.flows.append(flow)
        elif choice < 90 and len(traffic.flows) > 3:
            flow = traffic.flows.pop(rng.randrange(len(traffic.flows)))
            remove(case, flow)
        elif choice < 93:
            flow = rng.choice(traffic.flows)
            credit(case, flow, rng.randrange(1 << 20))
        elif choice < 95:
            read_flow(case, rng.choice(traffic.flows))
        elif choice < 97:
            case.ready(rng.randrange(2) == 1, rng.randrange(2) == 1, rng.choice((0, 20, 50, 80)))
        elif choice < 98:
            set_config(case, reassembly=True, miss_queue=rng.randrange(256))
        else:
            case.read(pm.REG_COUNTERS + 4 * rng.randrange(16))
    case.ready()
    case.drain()
    for flow in traffic.flows:
        read_flow(case, flow)
    read_counters(case)
    return case


RUNS = {
    "sustained": run_sustained,
    "long": run_long,
    "mixed": run_mixed,
    "errors": run_errors,
    "fragments": run_fragments,
    "reasm_limits": run_reasm_limits,
    "commands": run_commands,
    "backpressure": run_backpressure,
    "reset_core": run_reset_core,
    "reset_cfg": run_reset_cfg,
    "reset_fab": run_reset_fab,
    "random": run_random,
}


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="writes the bench runs' case files")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        case = RUNS[name]()
        check_resets(case)
        case.finish(os.path.join(arguments.out, name))
        print("%-13s %5d frames, %4d frame and %4d reassembly deliveries"
              % (name, case.frames, len(case.model.frame_out), len(case.model.reasm_out)))


if __name__ == "__main__":
    main()
