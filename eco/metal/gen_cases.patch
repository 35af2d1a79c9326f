--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1943,6 +1943,224 @@
     return case
 
 
+# no_credit: bit 2 of the context word in the metal revision, where an update skips the
+# credit check and leaves credit as it is
+
+class NoCreditFlow(Flow):
+    """A flow whose context word is installed with no_credit set."""
+
+    def context(self):
+        return pm.context_word(self.rcv_next, self.credit, self.queue, self.no_seq,
+                               no_credit=True)
+
+
+def no_credit_over_credit(case):
+    model = case.model
+    bypass = NoCreditFlow("10.1.8.2", 0, 42001, 8080, rcv_next=700, credit=100, queue=14,
+                          tag=0x341)
+    loose = NoCreditFlow("10.1.8.3", 3, 42002, 8081, credit=0, no_seq=True, queue=15, tag=0x342)
+    udp = NoCreditFlow("10.1.8.4", 1, 42003, 8082, protocol=UDP, credit=0, queue=16, tag=0x343)
+    tcp6 = NoCreditFlow(remote(9, 6), 2, 42004, 8443, rcv_next=0xFFFFFFF0, credit=20, queue=17,
+                        tag=0x344)
+    tight = Flow("10.1.8.5", 0, 42005, 8083, rcv_next=900, credit=100, queue=18, tag=0x345)
+    flows = (bypass, loose, udp, tcp6, tight)
+    for flow in flows:
+        install(case, flow)
+    case.drain()
+
+    case.mark("no_credit: payload over credit accepted, credit kept")
+    for size in (60, 160, 0, 1460, 100, 101):
+        case.send(bypass.segment_frame(model, fr.pattern(size, size & 0xFF)),
+                  note="no_credit, %d bytes against credit 100" % size)
+        case.send(tight.segment_frame(model, fr.pattern(size, size & 0xFF)),
+                  note="bit clear, %d bytes against credit %d" % (size, tight.credit_left(model)))
+    for number in range(3):
+        case.send(loose.segment_frame(model, fr.pattern(300, number), seq=77 * number),
+                  note="no_credit and no_seq, credit 0")
+        case.send(udp.segment_frame(payload=fr.pattern(200 + number, number)),
+                  note="no_credit UDP, credit 0")
+    case.send(tcp6.segment_frame(model, fr.pattern(40, 1)), note="no_credit IPv6 over credit 20")
+    case.send(tcp6.segment_frame(model, fr.pattern(40, 2)), note="sequence wraps")
+    for flow in flows:
+        read_flow(case, flow)
+
+    case.mark("no_credit: every other outcome as before")
+    case.send(bypass.segment_frame(model, fr.pattern(500, 3),
+                                   seq=bypass.next_sequence(model) + 1), note="ahead: sequence")
+    case.send(bypass.segment_frame(model, fr.pattern(500, 4), bad_fcs=True), note="bad FCS")
+    case.send(bypass.segment_frame(model, fr.pattern(500, 5), bad_l4=True),
+              note="bad TCP checksum")
+    case.send(bypass.segment_frame(model, fr.pattern(500, 6), flags=fr.TCP_FIN | fr.TCP_ACK),
+              note="FIN sets fin_seen")
+    case.send(bypass.segment_frame(model, b""), note="after FIN")
+    read_flow(case, bypass)
+
+    case.mark("no_credit: CREDIT still adds and saturates")
+    credit(case, bypass, 0x40)
+    read_flow(case, bypass)
+    credit(case, bypass, 0xFFFFF)
+    read_flow(case, bypass)
+    assert bypass.credit_left(model) == 0xFFFFF
+    case.send(bypass.segment_frame(model, fr.pattern(1000, 7)), note="credit saturated and kept")
+    read_flow(case, bypass)
+
+
+def no_credit_install(case):
+    model = case.model
+    case.mark("no_credit: an INSTALL that sets the bit, then its first packet")
+    first = NoCreditFlow("10.5.8.2", 0, 10040, 80, rcv_next=0x5000, credit=0, queue=5,
+                         tag=0x741)
+    install(case, first)
+    # the frame goes out as soon as the INSTALL has answered
+    case.drain(extra=0)
+    case.send(first.segment_frame(model, fr.pattern(200, 1)), note="first packet, credit 0")
+    case.send(first.segment_frame(model, fr.pattern(1460, 2)), note="the next one at once")
+    read_flow(case, first)
+
+    case.mark("the same way installed again with the bit clear, then set again")
+    rcv_next = first.next_sequence(model)
+    remove(case, first)
+    plain = Flow("10.5.8.2", 0, 10040, 80, rcv_next=rcv_next, credit=0, queue=6, tag=0x742)
+    install(case, plain, way=first.way, bucket=first.bucket)
+    case.drain(extra=0)
+    case.send(plain.segment_frame(model, fr.pattern(200, 3)), note="bit clear, credit 0: credit")
+    case.send(plain.segment_frame(model, b""), note="bit clear, no payload: accepted")
+    read_flow(case, plain)
+    remove(case, plain)
+    again = NoCreditFlow("10.5.8.2", 0, 10040, 80, rcv_next=rcv_next, credit=10, queue=7,
+                         tag=0x743)
+    install(case, again, way=first.way, bucket=first.bucket)
+    case.drain(extra=0)
+    case.send(again.segment_frame(model, fr.pattern(200, 4)), note="set again: accepted")
+    read_flow(case, again)
+
+
+def no_credit_credit_return(case):
+    model = case.model
+    case.mark("no_credit: a credit return meets one update, in every cycle around it")
+    # as for the entry with the bit clear in the commands run, with returns that keep the
+    # credit under every 1,460-byte frame, so that each of those is accepted only by the bit
+    lone = NoCreditFlow("10.5.8.13", 0, 10047, 82, rcv_next=3000, credit=0, queue=10, tag=0x74A)
+    install(case, lone)
+    for size, amount, idles, waits in ((6, 1, range(40), [20] * 40),
+                                       (1460, 10, [0] * 72, range(72))):
+        case.write(pm.REG_DATA, amount, note="credit of every return")
+        for number, (idle, wait) in enumerate(zip(idles, waits)):
+            case.drain()
+            case.send(lone.segment_frame(model, fr.pattern(size, number)), idle=idle,
+                      note="no_credit, %d idle cycles, CMD after %d" % (idle, wait))
+            case.wait(wait)
+            case.command(pm.OP_CREDIT, lone.way, lone.bucket, fence=False,
+                         note="CREDIT flow tag %d += %d" % (lone.tag, amount))
+            case.drain()
+            case.command(pm.OP_READ, lone.way, lone.bucket, check=False,
+                         note="READ flow tag %d" % lone.tag)
+            case.read(pm.REG_RESULT + 24)
+            case.read(pm.REG_RESULT + 28)
+    assert lone.credit_left(model) == 40 + 720
+
+
+def no_credit_datagram(case):
+    model = case.model
+    tcp = NoCreditFlow("10.3.8.2", 0, 20040, 2049, rcv_next=100, credit=50, queue=11, tag=0x541)
+    udp = NoCreditFlow("10.3.8.3", 0, 20041, 2050, protocol=UDP, credit=0, queue=12, tag=0x542)
+    plain = Flow("10.3.8.4", 0, 20042, 2051, rcv_next=5, credit=50, queue=13, tag=0x543)
+    for flow in (tcp, udp, plain):
+        install(case, flow)
+    case.drain()
+
+    case.mark("no_credit: reassembled datagrams over credit accepted, credit kept")
+    segment = tcp.datagram(model, fr.pattern(4000, 81))
+    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2101),
+             order=[1, 2, 0], note="no_credit TCP, 4,000 bytes against credit 50")
+    case.send(tcp.segment_frame(model, fr.pattern(100, 82)), note="next segment, over credit")
+    segment = udp.datagram(model, fr.pattern(2500, 83))
+    send_all(case, udp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2102),
+             note="no_credit UDP, credit 0")
+    segment = plain.datagram(model, fr.pattern(2000, 84))
+    send_all(case, plain.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2103),
+             note="bit clear, over credit 50: credit")
+    case.send(plain.segment_frame(model, fr.pattern(40, 85)), note="bit clear, within credit")
+
+    case.mark("no_credit datagrams: every other outcome as before")
+    segment = tcp.datagram(model, fr.pattern(2000, 86), seq=tcp.next_sequence(model) + 5)
+    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2104),
+             note="no_credit TCP out of sequence")
+    segment = tcp.datagram(model, fr.pattern(2000, 87), bad_l4=True)
+    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2105),
+             note="no_credit TCP with a bad checksum")
+    segment = tcp.datagram(model, fr.pattern(3000, 88), flags=fr.TCP_FIN | fr.TCP_ACK)
+    send_all(case, tcp.fragments(segment, fr.even_pieces(len(segment), 1480), ident=0x2106),
+             note="no_credit TCP with FIN")
+    case.drain()
+    for flow in (tcp, udp, plain):
+        read_flow(case, flow)
+
+
+NO_CREDIT_LINE_RATE = "no_credit line rate"
+
+
+def no_credit_line_rate(case):
+    model = case.model
+    stream = NoCreditFlow("10.5.8.11", 0, 10045, 80, rcv_next=0x2000, credit=0, queue=8,
+                          tag=0x748)
+    install(case, stream)
+    case.drain()
+
+    case.mark("no_credit: credit zero at line rate, then credit returns")
+    # the register thread runs beside the beats: a READ near frame 50, whose credit must read
+    # zero in any order against the updates, then returns about 32 frames apart from frame 128
+    returned = 0
+    for number in range(256):
+        if number == 32:
+            case.wait(80)
+            read_entry(case, stream.bucket, stream.way, fence=False, masks=[FULL] * 7 + [0])
+        if number >= 128 and number % 32 == 0:
+            case.wait(300 if number == 128 else 85)
+            credit(case, stream, 32, fence=False)
+            returned += 32
+        frame = stream.segment_frame(model, fr.pattern(6, number))
+        assert len(frame) == 64
+        case.send(frame, note=NO_CREDIT_LINE_RATE)
+    case.mark("end of no_credit line rate")
+    case.drain()
+    read_flow(case, stream)
+    assert stream.credit_left(model) == returned
+
+
+def no_credit_run(name, run, *sections):
+    """A run of release 1.1 with no_credit cases after it."""
+    def build():
+        case = run()
+        case.lines[1] = case.lines[1].replace("// run %s:" % case.name, "// run %s:" % name) \
+            + ", then no_credit cases"
+        case.name = name
+        for section in sections:
+            section(case)
+        return case
+    return build
+
+
+def no_credit_alone(name, section):
+    """One no_credit case after the setup, for a check on the design without the bit."""
+    def build():
+        case = Case(name, "one no_credit case alone")
+        setup(case)
+        section(case)
+        return case
+    return build
+
+
+NO_CREDIT_CASES = {
+    "no_credit_over_credit": no_credit_alone("no_credit_over_credit", no_credit_over_credit),
+    "no_credit_install": no_credit_alone("no_credit_install", no_credit_install),
+    "no_credit_credit_return": no_credit_alone("no_credit_credit_return",
+                                               no_credit_credit_return),
+    "no_credit_line_rate": no_credit_alone("no_credit_line_rate", no_credit_line_rate),
+    "no_credit_datagram": no_credit_alone("no_credit_datagram", no_credit_datagram),
+}
+
+
 RUNS = {
     "sustained": run_sustained,
     "long": run_long,
@@ -1956,6 +2174,11 @@
     "reset_cfg": run_reset_cfg,
     "reset_fab": run_reset_fab,
     "random": run_random,
+    "mixed_no_credit": no_credit_run("mixed_no_credit", run_mixed, no_credit_over_credit),
+    "fragments_no_credit": no_credit_run("fragments_no_credit", run_fragments,
+                                         no_credit_datagram),
+    "commands_no_credit": no_credit_run("commands_no_credit", run_commands, no_credit_install,
+                                        no_credit_credit_return, no_credit_line_rate),
 }
 
 
@@ -1966,7 +2189,7 @@
     parser.add_argument("runs", nargs="*", default=list(RUNS))
     arguments = parser.parse_args()
     for name in arguments.runs:
-        case = RUNS[name]()
+        case = RUNS[name]() if name in RUNS else NO_CREDIT_CASES[name]()
         check_resets(case)
         case.finish(os.path.join(arguments.out, name))
         print("%-13s %5d frames, %4d frame and %4d reassembly deliveries"
