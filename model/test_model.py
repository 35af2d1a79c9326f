#!/usr/bin/env python3
import filecmp
import os
import random
import re
import sys
import tempfile
import traceback
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames as fr  # noqa: E402
import gen_cases  # noqa: E402
import palmas_model as pm  # noqa: E402
from flows import LOCAL_ADDRESSES, RSS_KEY  # noqa: E402

A = fr.address
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def configured(timeout=0, reassembly=True, model=None):
    model = model or pm.PalmasModel()
    for index, word in enumerate(int.from_bytes(RSS_KEY[4 * i:4 * i + 4], "big") for i in range(10)):
        model.write(pm.REG_DATA + 4 * index, word)
    model.write(pm.REG_CMD, pm.OP_SET_KEY)
    for index, addr in enumerate(LOCAL_ADDRESSES):
        value = fr.mapped(addr)
        for word in range(4):
            model.write(pm.REG_DATA + 4 * word, value >> 32 * word & pm.MASK32)
        model.write(pm.REG_DATA + 16, 1)
        model.write(pm.REG_CMD, index << 4 | pm.OP_SET_LOCAL)
    model.write(pm.REG_DATA, 5 << 8 | int(reassembly))
    model.write(pm.REG_DATA + 4, timeout)
    model.write(pm.REG_CMD, pm.OP_SET_CONFIG)
    return model


def install(model, remote, local_index, remote_port, local_port, protocol=6, context=0,
            listening=False, way=0):
    if listening:
        bucket = model.listening_hash(protocol, local_index, local_port) & 0xFF
    else:
        bucket = model.established_hash(fr.mapped(remote), fr.mapped(LOCAL_ADDRESSES[local_index]),
                                        remote_port, local_port) & 0xFF
    key = pm.key_word(protocol, local_index, local_port, remote_port, 0x55, listening)
    address = 0 if listening else fr.mapped(remote)
    for index, word in enumerate([address >> 32 * i & pm.MASK32 for i in range(4)]
                                 + [key & pm.MASK32, key >> 32, context & pm.MASK32,
                                    context >> 32]):
        model.write(pm.REG_DATA + 4 * index, word)
    model.write(pm.REG_CMD, bucket << 8 | way << 4 | pm.OP_INSTALL)
    return bucket, model.cmd_result


def field(descriptor, high, low):
    return descriptor >> low & (1 << high - low + 1) - 1


# checks and hashes

@test
def crc_and_fcs():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    frame = fr.tcp_frame(A("10.1.1.1"), A("10.0.0.1"), 1, 2, 3, b"abc")
    assert pm.fcs_good(frame)
    assert not pm.fcs_good(fr.tcp_frame(A("10.1.1.1"), A("10.0.0.1"), 1, 2, 3, b"abc",
                                        bad_fcs=True))
    assert not pm.fcs_good(frame[:-1] + bytes([frame[-1] ^ 1]))


@test
def toeplitz_vectors():
    # Microsoft RSS verification suite, IPv4 and IPv6 with TCP ports
    ipv4 = (A("66.9.149.187").packed + A("161.142.100.80").packed
            + (2794).to_bytes(2, "big") + (1766).to_bytes(2, "big"))
    assert pm.toeplitz(RSS_KEY, ipv4) == 0x51CCC178
    source = int(A("3ffe:2501:200:1fff::7"))
    destination = int(A("3ffe:2501:200:3::1"))
    assert pm.toeplitz(RSS_KEY, pm.established_input(source, destination, 2794, 1766)) == 0x40207D3D
    assert len(pm.listening_input(6, 3, 80)) == 36
    assert pm.listening_input(6, 3, 80)[30:32] == bytes([0, 6 << 2 | 3])


@test
def checksums():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert fr.checksum(header) == 0xB861
    segment = fr.udp(A("10.0.0.2"), A("10.0.0.1"), 5, 6, b"\x00" * 3)
    assert pm.transport_sum_good(fr.mapped(A("10.0.0.2")), fr.mapped(A("10.0.0.1")), 1, 17,
                                 segment)
    zero = fr.udp(A("10.0.0.2"), A("10.0.0.1"), 5, 6, b"x", "zero")
    assert pm.transport_sum_good(fr.mapped(A("10.0.0.2")), 0, 1, 17, zero)
    assert not pm.transport_sum_good(1, 2, 2, 17, zero)


# parsing and frame deliveries

@test
def parse_headers():
    frame = fr.tcp_frame(A("10.1.1.1"), A("10.0.0.1"), 1000, 80, 7, fr.pattern(30), vlan=3,
                         ip_options=bytes(8), tcp_options=bytes(4))
    head = pm.parse(frame)
    assert (head.vlan, head.l3, head.l4) == (1, 1, 1)
    assert head.ip_start == 18 and head.l4_start == 46 and head.l4_end == 70
    assert head.payload_length == 30 and head.sequence == 7
    frame = fr.udp_frame(A("2001:db8::1"), LOCAL_ADDRESSES[2], 1, 2, b"x" * 100)
    head = pm.parse(frame)
    assert (head.l3, head.l4, head.l4_end, head.ip_end) == (2, 2, 62, 162)
    cut = pm.parse(fr.finish(frame[:40], pad=False))
    assert cut.cut and cut.l3 == 0


@test
def frame_delivery_rules():
    model = configured()
    remote = A("10.1.1.1")
    bucket, result = install(model, remote, 0, 1000, 80,
                             context=pm.context_word(100, 50, 9))
    assert result == 1
    model.receive(fr.tcp_frame(remote, LOCAL_ADDRESSES[0], 1000, 80, 100, b"a" * 20))
    delivery = model.frame_out[-1]
    assert delivery.payload == b"a" * 20
    assert field(delivery.descriptor, 123, 121) == 0b101
    assert field(delivery.descriptor, 109, 108) == pm.ST_ACCEPTED
    assert field(delivery.descriptor, 107, 100) == 9
    assert field(delivery.descriptor, 79, 48) & 0xFF == bucket
    model.receive(fr.tcp_frame(remote, LOCAL_ADDRESSES[0], 1000, 80, 120, b"b" * 40))
    assert field(model.frame_out[-1].descriptor, 109, 108) == pm.ST_CREDIT
    model.receive(fr.tcp_frame(remote, LOCAL_ADDRESSES[0], 1000, 80, 121, b"b"))
    assert field(model.frame_out[-1].descriptor, 109, 108) == pm.ST_SEQUENCE
    model.receive(fr.tcp_frame(remote, LOCAL_ADDRESSES[0], 1000, 80, 120, b"c", bad_fcs=True))
    assert field(model.frame_out[-1].descriptor, 109, 108) == pm.ST_ERROR
    model.receive(fr.tcp_frame(remote, LOCAL_ADDRESSES[0], 1000, 80, 120, b"c" * 30,
                               flags=fr.TCP_FIN | fr.TCP_ACK))
    context = model.table[bucket][0].context
    assert context >> 32 == 151 and context >> 12 & 0xFFFFF == 0 and context & 1
    miss = fr.tcp_frame(A("10.9.9.9"), LOCAL_ADDRESSES[0], 1, 80, 1, b"")
    model.receive(miss)
    assert model.frame_out[-1].payload == miss[:-4]
    assert field(model.frame_out[-1].descriptor, 107, 100) == 5


@test
def header_time_length_error():
    model = configured()
    remote = A("10.1.1.1")
    install(model, remote, 0, 1000, 80, context=pm.context_word(0, 0xFFFFF, 1, no_seq=True))
    for payload, looked_up in ((6, False), (8, True)):
        segment = fr.tcp(remote, LOCAL_ADDRESSES[0], 1000, 80, 0, bytes(payload))
        frame = fr.ip_frame(fr.ipv4(remote, LOCAL_ADDRESSES[0], 6, segment, total_length=300))
        model.receive(frame)
        descriptor = model.frame_out[-1].descriptor
        assert field(descriptor, 113, 113) == 1
        assert field(descriptor, 122, 121) == int(looked_up)


# commands and registers

@test
def commands():
    model = configured()
    remote = A("10.1.1.1")
    bucket, result = install(model, remote, 0, 1000, 80)
    assert result == 1
    assert install(model, remote, 0, 1000, 80)[1] == 0x7
    assert install(model, remote, 0, 1000, 80, way=1)[1] == 0xB
    assert install(model, None, 0, 0, 80, listening=True)[1] == 1
    assert install(model, None, 0, 0, 80, listening=True, way=1)[1] == 0xB
    model.write(pm.REG_CMD, 0x9)
    assert model.read(pm.REG_CMD_RESULT) == (0xF, pm.OKAY)
    model.write(pm.REG_DATA, 0xFFFFF)
    model.write(pm.REG_CMD, bucket << 8 | pm.OP_CREDIT)
    assert model.table[bucket][0].context >> 12 & 0xFFFFF == 0xFFFFF
    model.write(pm.REG_CMD, bucket << 8 | pm.OP_REMOVE)
    model.write(pm.REG_CMD, bucket << 8 | pm.OP_READ)
    assert model.read(pm.REG_RESULT + 20)[0] >> 31 == 0
    assert model.read(pm.REG_RESULT)[0] == int(remote)
    model.write(pm.REG_DATA, 0x11223344)
    model.write(pm.REG_DATA, 0xAABBCCDD, 0b0101)
    assert model.read(pm.REG_DATA)[0] == 0x11BB33DD
    assert model.read(0x0FC) == (0, pm.SLVERR) and model.write(0x140, 1) == pm.SLVERR
    assert model.write(pm.REG_ID, 0) == pm.OKAY and model.read(pm.REG_ID)[0] == pm.ID_VALUE
    assert model.read(pm.REG_PARAMS)[0] == 0x00FF0400 | pm.REASM_CONTEXTS


@test
def contexts_from_the_package():
    assert 4 <= pm.REASM_CONTEXTS <= 10
    try:
        pm.package_parameter("NO_SUCH_PARAMETER")
    except RuntimeError:
        return
    raise AssertionError("a missing localparam was read")


@test
def caught_command_leaves_no_result():
    model = configured()
    assert model.read(pm.REG_CMD_RESULT)[0] == 1
    model.write(pm.REG_CMD, pm.OP_INSTALL)
    model.catch_command()
    model.reset_core()
    assert model.read(pm.REG_CMD_RESULT)[0] == 0


# reassembly

def deliver_datagram(model, order, ident=77, length=3000, size=1480, flow=None):
    source = flow or A("10.3.3.3")
    segment = fr.udp(source, LOCAL_ADDRESSES[0], 40, 50, fr.pattern(length - 8, ident))
    parts = fr.fragment(source, LOCAL_ADDRESSES[0], 17, segment, ident,
                        fr.even_pieces(len(segment), size))
    for index in order:
        model.receive(parts[index])
    return segment, parts


@test
def duplicates_complete_once():
    model = configured()
    segment, _ = deliver_datagram(model, [0, 0, 2, 1])
    assert len(model.reasm_out) == 1 and not model.frame_out
    assert model.reasm_out[0].payload == segment
    assert model.counters[pm.CNT_DUPLICATE] == 1


@test
def two_local_addresses():
    model = configured()
    source = A("10.3.3.3")
    segments, parts = [], []
    for index in range(2):
        segment = fr.udp(source, LOCAL_ADDRESSES[index], 1, 2, fr.pattern(2000, index))
        segments.append(segment)
        parts.append(fr.fragment(source, LOCAL_ADDRESSES[index], 17, segment, 9,
                                 fr.even_pieces(len(segment), 1480)))
    for index, number in ((0, 0), (1, 1), (0, 1), (1, 0)):
        model.receive(parts[index][number])
    assert [delivery.payload for delivery in model.reasm_out] == segments


def byte_coverage(model, segment):
    """Counts how often each byte of a datagram's IP payload reached the host."""
    seen = [0] * len(segment)
    for delivery in model.reasm_out + model.frame_out:
        kind = delivery.descriptor >> 124
        if kind == pm.KIND_RANGE:
            offset = field(delivery.descriptor, 62, 47)
            data = delivery.payload
        elif kind == pm.KIND_DATAGRAM:
            offset, data = 0, delivery.payload
        else:
            head = pm.parse(delivery.payload + bytes(4))
            offset, data = head.offset, delivery.payload[head.l4_start:head.ip_end]
        for index, value in enumerate(data):
            assert segment[offset + index] == value, "byte %d differs" % (offset + index)
            seen[offset + index] += 1
    return seen


def large_datagram(order, timeout=0):
    model = configured(timeout=timeout)
    segment, _ = deliver_datagram(model, order, ident=0x7777, length=32768)
    if timeout:
        model.advance(timeout * pm.TIMEOUT_UNIT)
    return model, segment


@test
def large_datagram_reaches_host_once():
    model, segment = large_datagram(range(23))
    assert byte_coverage(model, segment) == [1] * len(segment)
    assert model.reasm_out[0].descriptor >> 121 & 7 == pm.REASON_NO_PAGE
    model, segment = large_datagram(range(22, -1, -1), timeout=3)
    assert byte_coverage(model, segment) == [1] * len(segment)
    rng = random.Random(5)
    for _ in range(20):
        order = list(range(23))
        rng.shuffle(order)
        model, segment = large_datagram(order, timeout=3)
        assert byte_coverage(model, segment) == [1] * len(segment), order


@test
def coverage_check_fails_on_a_lost_or_doubled_byte():
    model, segment = large_datagram(range(23))
    model.frame_out.pop()
    assert byte_coverage(model, segment) != [1] * len(segment)
    model, segment = large_datagram(range(23))
    model.frame_out.append(model.frame_out[0])
    assert byte_coverage(model, segment) != [1] * len(segment)


@test
def abort_reasons():
    cases = (([(0, 1480), (1000, 1480)], pm.REASON_OVERLAP),
             ([(0, 8), (16, 8), (32, 8), (48, 8), (64, 8)], pm.REASON_FIFTH_RANGE))
    for pieces, reason in cases:
        model = configured()
        source = A("10.3.3.4")
        segment = fr.udp(source, LOCAL_ADDRESSES[0], 1, 2, fr.pattern(4000))
        for part in fr.fragment(source, LOCAL_ADDRESSES[0], 17, segment, 5, pieces):
            model.receive(part)
        assert model.reasm_out and all(d.descriptor >> 121 & 7 == reason for d in model.reasm_out)
        assert model.frame_out[-1].descriptor >> 110 & 1
        assert model.bypass == [(fr.mapped(source), 0, 5, 17)]


@test
def bypass_list_keeps_four():
    model = configured()
    source = A("10.3.3.5")
    for ident in range(5):
        segment = fr.udp(source, LOCAL_ADDRESSES[0], 1, 2, fr.pattern(3000))
        for part in fr.fragment(source, LOCAL_ADDRESSES[0], 17, segment, ident,
                                [(0, 1480), (1000, 1480)]):
            model.receive(part)
        model.barrier()
    assert [key[2] for key in model.bypass] == [1, 2, 3, 4]


@test
def bad_fragment_leaves_context():
    model = configured()
    segment, parts = deliver_datagram(model, [1])
    model.receive(fr.finish(parts[0][:-4], bad_fcs=True))
    assert not model.reasm_out and model.counters[pm.CNT_DROPPED] == 1
    model.receive(parts[2])
    model.receive(parts[0])
    assert model.reasm_out[0].payload == segment


@test
def bad_fragment_frees_its_context_at_once():
    model = configured()
    source = A("10.3.3.6")
    for ident in range(pm.REASM_CONTEXTS + 1):
        segment = fr.udp(source, LOCAL_ADDRESSES[0], 1, 2, fr.pattern(1000))
        part = fr.fragment(source, LOCAL_ADDRESSES[0], 17, segment, ident, [(0, 512)])[0]
        model.receive(fr.finish(part[:-4], bad_fcs=True))
        assert not model.needs_barrier(part)
    assert all(context is None for context in model.contexts) and not model.frame_out


@test
def core_reset_clears_contexts():
    model = configured()
    deliver_datagram(model, [0, 1])
    model.reset_core()
    assert model.counters == [0] * 16
    assert model.local_index(fr.mapped(LOCAL_ADDRESSES[0])) is None
    configured(model=model)
    segment, parts = deliver_datagram(model, [2, 1])
    assert not model.reasm_out
    model.receive(parts[0])
    assert model.reasm_out[0].payload == segment


# case files

def check_case_folder(folder):
    totals = {}
    for name, width in (("events.hex", 88), ("frame_out.hex", 73), ("reasm_out.hex", 73)):
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("// generated by model/gen_cases.py"), name
        words = [line for line in lines if not line.startswith("//")]
        assert all(re.fullmatch("[0-9a-f]{%d}" % width, word) for word in words), name
        terminator = "ff" if name == "events.hex" else "f"
        assert words[-1].startswith(terminator) and not any(
            word.startswith(terminator) for word in words[:-1]), name
        if name == "events.hex":
            events = [int(word, 16) for word in words]
        else:
            totals[name] = sum(1 for word in words if word[0] == "1")

    # barrier counts never fall and stay within the expected files
    last = (0, 0)
    for word in events:
        if word >> 344 in (0x04, 0x05):
            assert word >> 289 & 1, "barrier without counts"
            counts = (word >> 256 & 0xFFFF, word >> 272 & 0xFFFF)
            assert counts[0] >= last[0] and counts[1] >= last[1], counts
            assert counts[0] <= totals["frame_out.hex"], counts
            assert counts[1] <= totals["reasm_out.hex"], counts
            last = counts


@test
def case_files_repeat():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        for folder in (first, second):
            for name, run in gen_cases.RUNS.items():
                run().finish(os.path.join(folder, name))
        for name in gen_cases.RUNS:
            check_case_folder(os.path.join(first, name))
            comparison = filecmp.dircmp(os.path.join(first, name), os.path.join(second, name))
            assert not comparison.diff_files and not comparison.left_only, name


@test
def committed_cases_current():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with tempfile.TemporaryDirectory() as folder:
        for name, run in gen_cases.RUNS.items():
            run().finish(os.path.join(folder, name))
            comparison = filecmp.dircmp(os.path.join(folder, name),
                                        os.path.join(root, "tests", "cases", name))
            assert not comparison.diff_files and not comparison.left_only, \
                "tests/cases/%s differs from the generator: run make cases" % name


@test
def case_check_fails_on_a_bad_line():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.run_long().finish(folder)
        path = os.path.join(folder, "frame_out.hex")
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("\n1", "\n1x", 1))
        try:
            check_case_folder(folder)
        except AssertionError:
            return
        raise AssertionError("a malformed line passed")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print("pass", function.__name__)
        except Exception:
            failed += 1
            print("FAIL", function.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
