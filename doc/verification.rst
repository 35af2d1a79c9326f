Palmas-TOE verification
=======================

The top-level testbench drives ``palmas_toe`` from case files and checks every
descriptor, every payload beat and every register response against the values
that the reference model gives for the same inputs. The model and the case
files are written from the Palmas-TOE interface manual alone, without the RTL.
The sign-off command runs the testbench in Verilator. Each run is named by the
plusarg ``+test=NAME`` and reads the folder ``tests/cases/NAME/``, relative to
the project root, from which the testbench runs.

Reference model
---------------

The model (``model/palmas_model.py``) is functional and has no cycles. It takes
whole frames and AXI4-Lite accesses and gives register responses, counters and
the two delivery sequences: frame deliveries in arrival order, and reassembly
deliveries (reassembled datagrams and read-out ranges) in their own order. It
holds the flow table, the settings and command registers, the hashes, the
checks, the context update, and the reassembly contexts with their ranges,
pages, bypass list and timeout. Time enters only through the timeout: the
generator tells the model how many cycles each event takes, estimated from the
beats offered and the waits.

The number of reassembly contexts is read from the ``REASM_CONTEXTS``
localparam of ``rtl/palmas_pkg.sv``, which is its only source. PARAMS and every
run that depends on it (every context busy plus one, a datagram for every
context behind bad fragments) follow it, so ``make cases`` is all that a change
of the package needs. The runs have been generated, and the model's tests
passed, with 4, 8 and 10 contexts.

``model/frames.py`` builds Ethernet, VLAN, IPv4 (with options), IPv6, TCP and
UDP frames with correct or deliberately wrong checksums and FCS, pads them and
cuts datagrams into fragments. ``model/gen_cases.py`` writes the runs with
fixed seeds, so the files come out the same on every machine, and they are
committed with the generator. ``make cases`` writes them again, and
``make model-test`` runs the model's own tests (known hash and checksum
vectors, the reassembly findings, repeatability of the files and their
agreement with the committed ones).

The interface leaves some orders free, and the generator never lets an
expected value depend on one of them. It places a barrier (DRAIN) in these
cases:

* between a command and the frames that it affects, on both sides
* before a counter read while frames are in flight, and after it before the
  next frame, because counters move with every frame that passes
* between the last fragment of a datagram that updates an established entry
  and the next frame of that entry
* before a fragment whose outcome depends on a context or page that a
  completed or aborted datagram has not yet given back

A context or page that a fragment that is not good took is free again at the
next fragment's check, because the interface manual has the outcome of every
earlier fragment known there, so no barrier follows a bad fragment.

A fragment that could arrive near the ageing timeout of an open context stops
the generator with an error.

Testbench structure
-------------------

The testbench reads ``events.hex`` and hands each event to one of two threads,
which take their events in file order. The MAC thread offers the BEAT events.
The register thread takes every other event. DRAIN and RESET synchronize the
two threads. The register thread does not wait for the response of a transfer
that it has issued. It goes on with the events after it and waits for the
response only before its next AXI4-Lite event, a DRAIN or the end of the run.
A POLL waits for each of its reads.

Expected deliveries are held in two queues, one filled from ``frame_out.hex``
and one from ``reasm_out.hex``. A received descriptor must equal the head of the
frame queue or, failing that, the head of the reassembly queue. That choice
fixes the queue that the next payload packet must match, because payload
packets leave in descriptor order, and a payload may come before or after its
descriptor. Any mismatch, extra output or missing output is ``BENCH FAIL`` with
the delivery number.

.. table:: Plusargs

   ============== ================================================================
   Plusarg        Use
   ============== ================================================================
   +test=NAME     the run, read from ``tests/cases/NAME/``
   +seed=N        seeds the random ready patterns that READY turns on
                  (``pay_tready``, ``dsc_tready``, and with them ``axil_bready``
                  and ``axil_rready``) and the ``fbus_in`` traffic (default 1)
   +trace         prints each register transfer (issued, address taken,
                  response), each reset, each drain, each last beat taken and
                  each delivery, with its core cycle
   +period_ns=T   core_clk period in ns (default 0.8695), cfg_clk is half of it
   ============== ================================================================

Checks
~~~~~~

Every check stops the run with ``BENCH FAIL`` and the event, delivery or cycle
where it failed. A run passes when its last line is ``BENCH PASS``.

.. table:: Testbench checks

   ================== ===========================================================
   Check              Condition
   ================== ===========================================================
   descriptors        each descriptor equals the head of the frame or the
                      reassembly queue
   payloads           each beat equals the expected beat of the oldest
                      descriptor still owed a payload, ``pay_tkeep`` is
                      contiguous, all ones except on the last beat
   stream rules       ``pay_*`` and ``dsc_*`` hold while valid and not ready,
                      except into an edge at which the core is in reset
   completeness       every expected delivery arrives and nothing follows
                      the last one
   register responses BRESP, RRESP and RDATA under the mask, no response
                      before the request is taken or without a transfer, and
                      a response held until it is taken
   core reset         ``mac_tready`` low before every edge at which the core is
                      in reset or clearing, and no core-bound transfer taken
                      at those edges, ``pay_tvalid`` and ``dsc_tvalid`` low
                      after every edge at which it is in reset
   cfg reset          AWREADY, WREADY and ARREADY low before every edge at
                      which the cfg logic is in reset, BVALID and RVALID low
                      after every such edge
   pass-through       ``fbus_out`` is ``fbus_in`` of the previous fab_clk edge,
                      and zero after every edge at which the fab logic is in
                      reset
   unknown values     no X on the handshake outputs once a reset has acted
   EARLY              the access goes out in the first cfg_clk cycle after the
                      reset
   command responses  a CMD write of READ, CREDIT, SET_LOCAL, SET_KEY or
                      SET_CONFIG has ``axil_bvalid`` high at most 32 cfg_clk
                      edges after the edge that took the write, unless a core
                      reset comes between them
   sustained figures  frame starts between MARK 1 and MARK 2 at most four cycles
                      apart, and every descriptor at most 12 cycles after its
                      frame's last beat
   watchdogs          20,000 core cycles without progress, a run past
                      1,000,000 core cycles, a POLL that fails 2,000 times,
                      8,192 quiet cycles with deliveries missing
   ================== ===========================================================

The reset windows are counted in rising edges of the domain's clock. The
logic is in reset at each edge from the third with the port low to the second
with the port high, and the core clears the table at the 256 edges after that.
The logic runs as before at the first two edges with the port low. The
interface manual requires a pulse of at least three cycles, so no reset window
is checked for a shorter one, and the logic counts as running again at the
third edge with the port high.
Every RESET of the runs therefore holds its port low for at least three cycles
of its domain's clock, and the generator stops with an error on a shorter one.

Case file format
----------------

Every file is read with ``$readmemh`` and starts with a comment line saying it
is generated by ``model/gen_cases.py`` and must not be edited. Any line may be
preceded by ``//`` comment lines, which the generator uses to name frames and
deliveries. Every file ends with a terminator record.

Events
~~~~~~

``events.hex`` holds 352-bit words (88 hex digits a line).

.. table:: Event word

   ========= ====== =========================
   Bits      Field  Width
   ========= ====== =========================
   351:344   op     8
   343:328   a      16
   327:320   b      8
   319:288   c      32
   287:256   d      32
   255:0     data   256
   ========= ====== =========================

.. table:: Events

   ==== ====== ==================================================================
   Op   Name   Fields and action
   ==== ====== ==================================================================
   0x01 BEAT   Offer one MAC beat. ``a`` idle cycles (``mac_tvalid`` low) come
               before it, also inside a frame, ``b[0]`` is ``mac_tlast``,
               ``b[1]`` is ``mac_tuser``, ``d`` is ``mac_tkeep`` and ``data``
               is ``mac_tdata``. Beats are offered in order, and the testbench
               waits on ``mac_tready``.
   0x02 WRITE  AXI4-Lite write of ``c`` to address ``a[11:0]`` with strobes
               ``b[3:0]``. ``d[1:0]`` is the expected BRESP. AW and W are
               issued together, and the thread waits for B before its next
               AXI4-Lite event.
   0x03 READ   AXI4-Lite read of address ``a[11:0]``. ``c`` is the expected
               RDATA, ``d`` the compare mask (1 is a compared bit) and
               ``b[1:0]`` the expected RRESP.
   0x04 DRAIN  Barrier. Both threads wait until every expected output queued
               so far has been received, then a further ``a`` cycles. The
               register thread first waits for its last response.
   0x05 RESET  Barrier, then a reset of domain ``b`` (0 core, 1 cfg, 2 fab),
               held low for ``a`` cycles of that domain's clock. With ``c[0]``
               set, every expected output queued before this point and not yet
               received is dropped from the queues, and a partly received
               payload packet is discarded.
   0x06 WAIT   The register thread waits ``a`` core cycles.
   0x07 READY  Output backpressure. ``b[0]`` makes ``pay_tready`` random,
               ``b[1]`` makes ``dsc_tready`` random, and ``c[7:0]`` is the
               percentage of cycles held low (0 is always ready). With
               ``b[2]`` set the event only holds ``pay_tready`` low for the
               next ``a`` core cycles, and the register responses are taken
               as before.
   0x08 POLL   AXI4-Lite read of address ``a[11:0]``, repeated until
               ``(rdata & d) == c``.
   0x09 MARK   Marker number ``a``, printed by the register thread. In the
               sustained run the MAC thread opens the throughput window at
               MARK 1 and closes it at MARK 2.
   0x0A EARLY  The next AXI4-Lite event is issued in the first cfg_clk cycle
               after the end of the reset that precedes it, and the testbench
               fails if it goes out later. Its expected response and data are
               given in that event.
   0x0B FBUS   ``b[0]`` set starts random traffic on ``fbus_in``, checked as
               ``fbus_out(t) == fbus_in(t-1)`` in fab_clk cycles (zero while the
               fab reset is asserted). ``b[0]`` clear stops it.
   0x0C EITHER Frame deliveries ``c`` and ``c+1`` are a pair of alternatives,
               and so are the next ``a - 1`` pairs after them. Exactly one of
               each pair arrives. Once the second of a pair has arrived, no
               later pair of the event may give its first.
   0xFF END    End of events. The testbench waits for every expected output
               (with a watchdog), checks that nothing extra arrived, and prints
               ``BENCH PASS`` as its last line.
   ==== ====== ==================================================================

A core RESET with ``c[15:8]`` between 1 and 99 asserts ``core_rst_n`` that many
hundredths of a core period after a rising edge of ``core_clk``, instead of at
a falling edge.

A DRAIN or RESET with ``c[1]`` set gives the expected delivery counts in
``d``: ``d[15:0]`` frame deliveries and ``d[31:16]`` reassembly deliveries, as
many as the expected files hold before the barrier. A DRAIN waits until both
queues have reached them, and a RESET with ``c[0]`` set drops the deliveries
below them that have not arrived. A core RESET with ``c[0]`` clear cuts nothing,
so it first waits until both queues have reached the counts. A delivery dropped
by an earlier reset counts as received. The generator sets ``c[1]`` on every
barrier.

A frame cut by a core reset has its first beats before the RESET event and the
rest after it. The MAC thread abandons the frame when the reset asserts, skips
the rest up to its last beat, and waits for ``mac_tready`` before its next
beat.

A WRITE or READ followed by a RESET, with at most a WAIT between them, is the
transfer that the reset cuts. The register thread issues it once the MAC thread
has reached the RESET, and the reset asserts as soon as the slave has taken the
request (address, and data for a write), so its response is still outstanding.
After a cfg reset no response is expected for it. A command caught by a core
reset gets the response given in its event (SLVERR). The slave answers that
command before it takes another transfer, so an EARLY access follows only a
cfg reset or a reset that no transfer is waiting on, and the generator puts a
DRAIN before such a reset where a transfer could still be open.

Expected deliveries
~~~~~~~~~~~~~~~~~~~

``frame_out.hex`` and ``reasm_out.hex`` hold 292-bit words (73 hex digits a
line). Each delivery is its descriptor followed by its payload beats, and has
no beats when the descriptor's length field is 0.

.. table:: Output word

   ========= ====== ==============================================================
   Bits      Field  Description
   ========= ====== ==============================================================
   291:288   type   1 descriptor, 2 payload beat, 3 last payload beat, 15 end
   287:256   keep   ``pay_tkeep`` of a payload beat, 0 for a descriptor
   255:0     data   ``pay_tdata``, or ``dsc_tdata`` in bits 127:0
   ========= ====== ==============================================================

Payload bytes whose keep bit is 0 are not compared.

Figures
~~~~~~~

The sustained run measures the two figures of the interface manual's Latency
and throughput section on one established TCP/IPv4 flow of 64-byte frames, with
``pay_tready`` and ``dsc_tready`` always high and no reassembly traffic. It first
offers 25 lone frames whose starts are 24, 25, 26 and 27 cycles apart in turn.
Both the spacing and the running start cycle then take every value modulo 4 six
times, so the lone frames start in every phase relative to the frame before
them and to any four-cycle slot grid that the block could keep, and each meets
an idle block. Then, between MARK 1 and MARK 2, it offers 200 frames back to
back with a credit return every 32 frames.

``FIGURE cycles_per_packet X`` is the number of cycles between the first and the
last frame start accepted between MARK 1 and MARK 2, divided by the number of
those frames minus one, with two decimals. ``FIGURE descriptor_latency N`` is
the largest number of core cycles from the cycle in which a frame's last beat is
accepted to the cycle of its descriptor handshake, over every frame of the run,
lone and back to back. The specification's limits hold them to at most 4 and
12. The run also fails when a frame start between the marks comes more than
four cycles after the one before it, or a descriptor more than 12 cycles after
its frame's last beat.

Runs
----

Each run keeps to a few hundred frames, so the twelve runs together simulate
in about ten seconds in Verilator, after a build of about twenty. Every run starts by polling STATUS until the core is ready,
then sets the hash key, the four local addresses and the configuration, and
installs its flows.

.. table:: Runs and the design-review findings they cover

   ============= ==================================================================== ========
   Run           Contents                                                             Findings
   ============= ==================================================================== ========
   sustained     25 lone 64-byte TCP/IPv4 frames of one established flow, which start DR-3,
                 in every phase modulo 4, then 200 back to back, in sequence and      DR-4
                 without idle cycles, with a CREDIT every 32 frames and a READ of the
                 entry between them from the register thread, and the final credit
                 and sequence read back
   long          1,518-byte frames of one flow back to back, a long frame with a bad  DR-1
                 FCS in its last beat and a read of the context showing rcv_next
                 unchanged, resends, long UDP frames and long misses, a 65,535-byte
                 frame
   mixed         VLAN, IPv4 options, IPv6, TCP, UDP, padding, empty payloads,         DR-2
                 sequence and credit outcomes, SYN and FIN, no_seq, 64 SYNs from
                 different peers to one listener, a packet matching an established
                 and a listening entry, misses, non-IP frames, an IPv6 extension
                 header, a disabled local address, an established and a listening
                 entry in each way with near misses that share its bucket and differ
                 in one compared field, lone frames starting in each phase modulo 4,
                 and IPv6 TCP frames with ``mac_tvalid`` low for 20 or 40 cycles
                 after the first or second beat (the data offset is byte 66), each
                 followed by a frame after 100 idle cycles and by a frame before an
                 idle MAC
   errors        bad FCS, IP, TCP and UDP checksums, UDP zero checksum over IPv4 and
                 IPv6, ``mac_tuser``, runts down to one byte, IP lengths past the
                 frame found at header time and at the end, IP payload ends past
                 65,535, frames cut inside each header, IPv4 headers of 44 to 60
                 bytes cut in the second beat, counters
   fragments     in order, out of order, duplicates (F1, F1, F3, F2), established TCP DR-5,
                 datagrams stripped, misses and listening hits, bad datagram          DR-9
                 checksums, partial overlaps with read-out, X.F1, Y.F2, X.F2, Y.F1 to
                 two local addresses, fragments that are not good, malformed
                 fragments, fragments with every IPv4 header length, with and without
                 a VLAN tag, a bad fragment followed at once by fragments of its
                 datagram, the last two pieces of three datagrams back to back with
                 the second one bad, in eight rounds behind zero to seven other
                 fragments, bad datagram checksums among frames with bad checksums
                 (their counts meet), reassembly disabled, a good fragment right
                 behind its bad copy, a bad first fragment followed by its good copy,
                 a bad fragment joining two of four ranges followed by a fifth range,
                 and datagrams without UDP checksum whose first fragment comes first
                 with a payload bit error, ``mac_tuser`` or a bad IP header checksum,
                 before or after the last fragment, then good
   reasm_limits  every context busy plus one datagram, a datagram for every context   DR-8
                 behind a bad first fragment and behind REASM_CONTEXTS + 1 of them
                 back to back, buffer full with a no-page abort, a first fragment
                 that needs two pages with one free, a 16 KB datagram and the next
                 one in its pages, a 16 KB range read out, second last fragment, end
                 past the total, fifth range (also with the host not ready), a 32 KB
                 datagram in order and in reverse (every byte reaches the host once),
                 the bypass list of four, timeouts (one after another datagram's
                 fragments, an overlap abort after it, one that meets a fragment held
                 mid-frame in its checks, one before a fragment that meets the
                 context waiting to read out, none of a completed context whose
                 delivery waits), bad fragments in contexts of one to four ranges
                 with the free pages counted after them by a datagram that just fits
                 or needs one page more, timeouts of 8 and 37 units with a context
                 open at every tick up to tick 560, each with a fragment 2 units
                 before its timeout and one 1 unit after it, a 2,000-byte datagram
                 without checksum with a hole and a fragment past the known total in
                 either order (reason 2, hole bypassed), the read-out of a no-page
                 abort with its last bit and local index, alone and beside a
                 datagram to another local address with the same source and
                 identification, which completes, and a 9,000-byte first fragment
                 with a bad FCS that outlasts a timeout of one unit, after which the
                 datagram's good fragments are reassembled and no abort is counted
   commands      every cfg register, read-only writes, address bits 1:0, write
                 strobes on DATA, unmapped addresses, installs rejected for a way in
                 use and a duplicate key, unknown opcodes, REMOVE, READ, CREDIT with
                 saturation, commands beside traffic of other flows, a CREDIT
                 reaching the core in every cycle around an update of its entry, an
                 INSTALL and a REMOVE in the bucket of a flow at line rate and READs
                 and CREDITs to that flow's entry, counters, a REMOVE and an INSTALL
                 in the way of a frame whose payload ``pay_tready`` holds for 500
                 cycles, with a READ of the new context word, and a REMOVE of a flow
                 at line rate, which must run within 32 slots (frames that can fall
                 on either side of it are pairs of a hit and a miss)
   backpressure  mixed traffic with long frames and fragments under random            DR-1
                 ``pay_tready`` and ``dsc_tready``
   reset_core    core reset in mid-traffic with a frame cut, during an INSTALL        DR-6,
                 (SLVERR, then CMD_RESULT 0), with three contexts half full and the   DR-7
                 same fragments after it, accesses in the first cycle after it (core-
                 bound after the clear, cfg register at once), an INSTALL in that
                 cycle, core resets asserted 10, 35, 60 and 85 hundredths of a period
                 after a rising edge while a payload leaves
   reset_cfg     cfg reset in mid-command, 0 to 22 cycles into a READ or a SET_LOCAL  DR-6
                 in the core, and in mid-read, with frames passing, and accesses in
                 its first cycle, also after a reset of 3 cycles, the shortest, and
                 cfg resets 4 to 40 cfg cycles after a REMOVE that waits for the
                 context update of an 8,000-byte frame, with STATUS reading 0x3 while
                 the frame arrives and 0x1 once the REMOVE has run
   reset_fab     fab resets with the pass-through bus running and packet traffic      DR-25
                 going on; ``fbus_out`` after every edge of ``fab_clk`` against the
                 interface manual's pass-through table
   random        a seeded mix of all of the above except resets, with random
                 backpressure, installs, removes, credits and reads
   ============= ==================================================================== ========

The model's own tests also check that a 32 KB datagram in any of twenty random
orders reaches the host byte for byte once across reassembled, read-out and
whole deliveries (DR-8), and that the check fails when a byte is lost or
doubled.

The case files are generated for the package's ``REASM_CONTEXTS``, which is 4.
With 8 contexts the runs ``reasm_limits``, ``commands``, ``backpressure`` and
``random`` fail (run r28), since their expected deliveries and PARAMS reads
assume four contexts. Only the count of 4 is verified, and the rest of the
accepted range of 4 to 10 is not (DR-27).

Runs of the metal revision
--------------------------

The metal revision 1.2 adds the credit bypass of the interface manual's
section Credit bypass. Its RTL, model and generator are the committed ones with
the patches of ``eco/metal`` applied to copies, which ``make metal-source``
writes to ``build/metal/source`` (``rtl/`` and ``model/`` side by side, since
the model reads the package for its sizing). Its design file
``designs/palmas_toe_metal.json`` names that copy of the RTL and model and the
runs below in place of the runs that they extend. The base and ECO revisions
keep ``design.json`` and the twelve folders of release 1.1.

.. table:: No_credit runs of the metal design file

   =================== ========= ==============================================================
   Folder              Replaces  Added after the whole run of release 1.1
   =================== ========= ==============================================================
   mixed_no_credit     mixed     no_credit flows (TCP, TCP with no_seq, UDP, IPv6) given payloads
                                 of 0 to 1,460 bytes against credits of 0 to 100, a flow with the
                                 bit clear and credit 100 among them that still gets the credit
                                 status, the sequence and error outcomes and FIN of a no_credit
                                 flow, CREDIT adding and saturating at 0xFFFFF, and a READ of
                                 every entry showing its credit unchanged
   fragments_no_credit fragments reassembled TCP and UDP datagrams of no_credit flows over their
                                 credit (4,000 bytes against 50, 2,500 against 0), the next
                                 frame of the TCP flow, a datagram over credit of a flow with the
                                 bit clear (credit status), a no_credit datagram out of sequence,
                                 one with a bad checksum and one with FIN
   commands_no_credit  commands  an INSTALL with the bit set and credit 0 and its first packet
                                 at the end of the INSTALL's barrier, the same way installed
                                 with the bit clear and then set again, a CREDIT reaching the
                                 core in every cycle around an update of a no_credit entry (the
                                 112 steps of the 1.1 case, with returns of 1 byte after the
                                 6-byte frames and of 10 after the 1,460-byte ones, which are
                                 all over their credit), and 256 back-to-back
                                 64-byte frames of a no_credit flow with credit 0, with a READ
                                 of its credit (zero) after about 50 frames and four CREDIT
                                 returns of 32 from about frame 120
   =================== ========= ==============================================================

Each folder holds its run of release 1.1 whole, so no part of it is left out,
and the three runs stay within the bench's limits (883 frame deliveries and
about 11,000 events in the largest). The sustained run is kept as it is,
because the bench takes its figures and sign-off its power workload only from
the run named ``sustained``.

.. table:: Make targets of the metal revision

   ===================== ==========================================================================
   Target                What it does
   ===================== ==========================================================================
   metal-source          copies ``rtl/`` and ``model/`` and applies the three patches, again only
                         when the content of a source or patch changes
   metal-cases           writes the no_credit folders with the patched generator, then writes
                         the twelve runs of release 1.1 with both generators into the build
                         folder and fails if either differs from its committed folder
   metal-bench           builds the bench on the patched RTL and runs every run of the metal
                         design file
   metal-bench-unpatched runs the no_credit folders on ``rtl/``, and each no_credit case alone
                         (after the setup, from the build folder) on both RTLs; it passes only
                         when every one fails on ``rtl/`` with a ``BENCH FAIL`` and every case
                         alone passes on the patched RTL
   metal-line-rate       the line rate of the no_credit flow from a trace (below)
   metal-model-test      the model's own tests on the patched copy, the no_credit folders
                         among the committed ones that they compare
   ===================== ==========================================================================

On ``rtl/`` every run fails at the first update of a no_credit entry over its
credit, which is given the credit status instead of accepted. The first
``BENCH FAIL`` line of each reads ``descriptor N received matches neither
queue`` with the numbers below.

.. table:: First failure on the design without the bit

   ======================= ============ ============================================================
   Run                     Descriptor   Delivery and difference
   ======================= ============ ============================================================
   mixed_no_credit         196          frame delivery 196, status expected 0x1 received 0x3
                                        (160 bytes against credit 100)
   fragments_no_credit     183          reassembly delivery 126, status expected 0x1 received 0x3
                                        (the 4,000-byte TCP datagram)
   commands_no_credit      440          frame delivery 510, status expected 0x1 received 0x3 (the
                                        first packet after the INSTALL)
   no_credit_over_credit   2            frame delivery 2, status expected 0x1 received 0x3
   no_credit_install       0            frame delivery 0, status expected 0x1 received 0x3
   no_credit_credit_return 0            frame delivery 0, status expected 0x1 received 0x3
   no_credit_line_rate     0            frame delivery 0, status expected 0x1 received 0x3
   no_credit_datagram      0            reassembly delivery 0, status expected 0x1 received 0x3
   ======================= ============ ============================================================

The bench prints ``FIGURE cycles_per_packet`` only in the sustained run, so
``make metal-line-rate`` runs ``commands_no_credit`` with ``+trace`` and
``eco/metal/line_rate.py`` takes the cycles of the last beats of the 256
frames noted ``no_credit line rate`` in ``events.hex``. It prints ``FIGURE
no_credit_cycles_per_packet`` (last beat of the last frame less that of the
first, over the frames less one) and ``FIGURE no_credit_largest_gap``, and
fails above 4 cycles for either, when the run did not pass, or when a frame of
the section is missing from the trace. The patched RTL gives 4.00 and 4 (last
beats from cycle 41,568 to 42,588). The target also passes only when the check
fails on two bad traces: the same trace with every last beat from the 101st
frame of the section on moved 4 cycles later (``frame 658 ended 8 cycles after
the one before``), and the trace of ``rtl/`` (``the run did not pass``).

The four CREDIT returns of the line-rate case reach the pending write of their
entry, the path that adds a return to an update (a copy of ``ctx_engine`` with
a print on ``command_merge`` counted all four), while the 112 returns of the
case around one update take the command path, as the 1.1 case does for its
entry with the bit clear.

On the metal configuration the sign-off command's design, bench, coverage and
mutant checks pass with these runs: 12 of 12 runs, 99.7% of the lines and
99.2% of the branches (the points of release 1.1 left unreached, the new
select reached both ways), and 27 of 30 and 19 of 20 mutants caught. The four
survivors are those of the Survivors table below, the reload of the command's
context word standing at line 680 of the patched ``ctx_engine``.

Coverage
--------

The twelve runs reach 99.7% of the RTL's lines and 99.3% of its branches. No
input reaches the reset synchronizer's bypass in test mode, a fragment's own
verdict in stage b of the context check (its header reaches the check at least
two cycles before its frame checks end), a reassembly delivery without payload,
or the default state of the delivery unit. The saturated length in the checksum
unit is taken only by a frame longer than 65,535 bytes, which the interface
leaves unspecified, so no run sends one. The runs also leave out a probe hit
that enters the context engine's entry queue in the cycle in which its oldest
entry leaves.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the runs must catch 26 and 14 of them. They catch 27 of the 30 and 19
of the 20. Each earlier survivor that an input could show got a case of its
own: the compare of every field in every way (mixed), IPv4 headers cut past
byte 61 (errors), a bad fragment whose bytes leave its context while the next
fragments are checked, and the last two pieces of a datagram back to back with
the second one bad (fragments), the pages that a bad fragment gives back, a
timeout after another datagram and an overlap after a timeout (reasm_limits),
contexts half full across a core reset (reset_core), a datagram's l4 checksum
count meeting a frame's (fragments), the clear of CMD_RESULT by a CMD write
(reset_core), the reassembly counters read at odd and even counts (fragments
and reasm_limits), the hold on a context's completion in every context at
every place of the queue of fragments in their checks, a wrong carry in
the timeout's tick count, with timeouts of 8 and 37 units and a context open at
every tick up to tick 560 (reasm_limits), and the core's copy of a command
taken from the cfg registers in every cycle (reset_cfg). That copy follows CMD
and DATA when a cfg reset clears them, so reset_cfg cuts a REMOVE of a free way
and a CREDIT of zero with cfg resets 0 to 19 cycles after the write was taken.
Either command leaves the table as it was, whether the core ran it or dropped
it, so the entry at bucket 0 way 0, which the cleared CMD names, is read back
unchanged. The copy that reloads is caught at 7 and 8 cycles.

The four that remain cannot be shown by any input, or only through an order
that the interface leaves free. The second of them rests on a formal proof in
``tb/formal``, which ``make mutant-proofs`` runs. The proof was seen to fail at
its first step on a copy of ``reasm_commit`` whose apply flag had lost its
reset.

The sign-off command also tries to prove that a survivor changes no output,
for about a minute each. For the ctx_engine_fifo survivor that proof ended
in time only in the ECO revision's release run (r24), which then drew another
mutant and caught it (28 of 30); in the other runs it did not, so the figure
reads 27 or 28 of 30 with the same RTL and bench.

A mutant run needs every run to pass without a mutant, and every run passes on
the RTL. Coverage is measured on the same runs.

RTL freeze 1.1 keeps the same four survivors (runs r28 and r29). Its draw put two
mutants in the reworked hash, a product of the established bucket in
``flow_hash`` and ``rejoin_ready`` in ``flow_request``, and both were caught.
The wait of SET_KEY for a cycle between two slots' hashes (``hash_key_free``
in ``flow_lookup``, the ``HOST_HASH_KEY`` state of ``flow_cmd``) is never taken
by the twelve runs, which write the key before traffic, and the coverage
report lists that branch as not reached. A mutant there would survive the
runs and would count as a survivor; the unit test run ``key`` catches it (the
fault ``key_write_unwaited`` below).

.. table:: Survivors

   ================================ ==================================================
   Mutant                           Why no run catches it
   ================================ ==================================================
   reasm_write, line 108: byte 1    The header extractor gives ``l4_offset`` only the
   of the word cut by the beat      values 14, 18 and 34 + 4k, so the low three bits
   boundary always taken from the   of the shift (``part``) are 2 or 6 for every
   previous beat                    absorbed fragment. Byte 1 of that word comes from
                                    the previous beat with or without the mutant.
   reasm, line 454: counter events  A core reset acts at two edges or more. The
   register without its reset       register takes a pulse from before the reset at
                                    the first edge, and the counters are still in
                                    reset at the second. From the first edge on, the
                                    sources of every event are zero for any inputs and
                                    any earlier state, which the proof
                                    ``reasm_events_after_reset`` shows by induction.
                                    Only a pulse shorter than three cycles, which the
                                    interface manual does not allow, can act at a
                                    single edge.
   ctx_engine_fifo, line 64: store  Reassembly sends a datagram's facts only after the
   2 of the datagram queue loaded   answer to the previous one, and that answer is
   when the queue is not written    registered from the pop of its entry. The queue is
                                    empty at every push, so ``store_write`` is never
                                    set, the write pointer stays 0, and store 2 loads
                                    only in reset with or without the mutant.
   ctx_engine, line 664: command    The word of a READ is then reloaded from the
   context word reloaded after its  pending write in the one to three cycles between
   step (control)                   its read and the result's capture by the register
                                    slave. It changes only when a packet of the same
                                    entry is written in those cycles. That packet was
                                    accepted before the write response, so the
                                    interface leaves its order against the READ free,
                                    and either word is a correct result.
   ================================ ==================================================

Unit tests of the flow hash
---------------------------

``make unit-hash`` runs ``tests/unit/flow_hash_tb.sv`` on ``flow_request``,
``flow_lookup``, ``flow_cmd`` and ``cfg_regs`` together, with the macro and
clock gate models, cfg_clk at half core_clk with rising edges aligned, and a
synchronizer on each reset as at the top level. Every command is written
through the AXI4-Lite slave as the interface manual describes it, the data
registers first and then CMD. The reference is the one-cycle function of
release 1.0, a Toeplitz function of the string and the key, first checked
against 604 vectors of the reference model, the published RSS suite among
them. For every request the bench takes both buckets at the key macro address
in the two probe cycles and the hash from the result, and all three must come
from one key that was in use between the request's ``hdr_t`` and its result.
A key counts as in use from the cycle its SET_KEY reaches the core (``start``
in ``flow_cmd``) until four cycles after the next SET_KEY reaches it, and the
new key must be written within those four cycles. A request taken after a
SET_KEY's answer must therefore use the new key, and the hash is zero when
``lookup`` is clear. New headers stop the cycle after
``queue_almost_full``, as at the ingress, and the queue never overflows.

The answer of a SET_KEY is counted in cfg_clk cycles from the rising edge at
which the slave takes the write to CMD (address and data both taken) to the
first rising edge that samples ``axil_bvalid`` high. A run fails when an
answer exceeds 32, and it prints the largest as ``FIGURE
set_key_answer_cfg_cycles``.

.. table:: Runs of the flow hash unit test (two seeds each)

   ============== ================================================================
   Run            What it does
   ============== ================================================================
   gaps           ``hdr_t`` with gaps of 1, 2, 3 and 4 cycles, at least 50 of each,
                  rejoins in the free cycles, random strings and keys, ``lookup``
                  set and clear
   key            40 rounds in which the write to CMD is offered at a fixed cfg
                  edge and the traffic starts 0 to 7 core cycles later, at gaps of
                  1, 2, 4, 6 and 7 cycles, then key writes back to back under
                  every gap
   resets         core resets at a slot's start and in each of its phases with two
                  or more requests queued, requests after the table clear, and
                  SET_LOCAL between a request and its slot, which must not change
                  that request's hash
   key_core_reset 64 core resets asserted 2 to 9 cycles after the slave takes a
                  SET_KEY, under back-to-back requests that start 0 to 7 cycles
                  apart from it
   key_cfg_reset  48 cfg resets asserted 0 to 5 cfg cycles after the slave takes a
                  SET_KEY, under the same traffic
   key_override   16 REMOVE commands of a bucket that every request looks up, back
                  to back, so that each waits 32 slots and takes the next one,
                  with a SET_KEY offered while it waits
   ============== ================================================================

The phase of a SET_KEY is read from ``slot_active``, ``slot_phase`` and
``slot_start`` of ``flow_lookup`` in the cycle that ``start`` of ``flow_cmd``
takes it. Every run prints the counts on one line, and ``key`` fails when
phase 0, 1, 2 or 3, the cycles between slots or a slot start from rest has
none. The check was seen to fail on a copy of the bench with back-to-back
requests only, traffic shifted by even cycles and no key writes back to back
(``no SET_KEY reached the core in phase 1``).

The expected outcome of each reset comes from the interface manual's Resets
section and the rules of the write response. A core reset that reaches the core
before the core has answered the SET_KEY makes the slave answer SLVERR, and
CMD_RESULT then reads 0. One that comes after the answer leaves OKAY and
CMD_RESULT reads 1. Either way the key is zero after the clear, the requests of
the first cycle after it are hashed with that key, and a SET_KEY offered during
the clear is taken once the core is ready (at most 4 core cycles after
``core_ready`` rises) and answered OKAY. A cfg reset ends the write without a
response and clears DATA and CMD_RESULT. A SET_KEY that the core had taken still
writes its key, whole and within four cycles, and one not yet taken is dropped
and leaves the key as it was. A write offered in the first cfg cycle after the
reset is taken at the next edge, and the next SET_KEY must work. The command
path takes one transfer at a time, so the SET_KEY of ``key_override`` is taken
only after the REMOVE's answer. It reaches the core as the slots restart from a
full queue, and it must be taken at the cfg edge after the one that takes the
REMOVE's response.

.. table:: SET_KEY in the runs of seed 1

   ============== ======================== =========================================
   Run            Reached the core in      Other results
                  phases 0 to 3, between
                  slots, start from rest
   ============== ======================== =========================================
   key            27 17 50 44, 16, 7       key written in phase 2 145 times, in
                                           phase 3 twice and between slots 14 times
   key_core_reset 42 10 10 42, 64, 0       resets met 24 SET_KEY not yet taken by
                                           the core, 20 waiting, 4 written and not
                                           answered, 16 answered; 16 OKAY, 48 SLVERR
   key_cfg_reset  8 8 8 8, 49, 0           resets met 16 not yet taken, 8 waiting,
                                           4 written, 8 answered; 32 keys written,
                                           16 dropped
   key_override   4 4 4 4, 1, 0            up to 35 slots passed a REMOVE, every
                                           SET_KEY arrived with requests queued
   ============== ======================== =========================================

Seed 2 gives the same counts except in ``key`` (22 22 40 54, 16, 7). Every
SET_KEY of both seeds was answered within 7 cfg_clk cycles. The reset runs fail
when fewer than four resets meet a waiting SET_KEY or none meets one not yet
taken by the core, and ``key_override`` fails when no REMOVE reaches the
override or no SET_KEY arrives with requests queued.

``make unit-hash-faults`` copies the RTL, applies each patch of
``tests/unit/faults`` and passes only when the run that targets it fails with
an error line; a crash or a time-out does not count.

.. table:: Faults of the flow hash unit test

   ======================== ================================================== ==============
   Fault                    Change                                             Run
   ======================== ================================================== ==============
   key_write_unwaited       SET_KEY writes the key without waiting for         key
                            ``hash_key_free``
   key_waits_for_idle       SET_KEY waits until no slot runs and the queue is  key
                            empty, so the key is written late
   sum_not_cleared          the sum of bits 31:8 is not cleared at a slot's    gaps
                            start
   chunks_swapped           two steps read each other's string bits and        gaps
                            windows
   local_address_late       the local address is read from the settings at     resets
                            the slot instead of from the request
   key_wait_survives_reset  a core reset leaves ``flow_cmd`` waiting, and the  key_core_reset
                            key is written after the clear
   key_write_on_drop        a cfg reset ends the wait and the key is written   key_cfg_reset
                            at once
   key_dropped_by_cfg_reset a cfg reset ends the wait without writing the key  key_cfg_reset
   key_free_misses_queue    ``hash_key_free`` sees a slot start only when a    key_override
                            request arrives in that cycle, not one from the
                            queue
   ======================== ================================================== ==============

The check of the answer time is not the first to catch ``key_waits_for_idle``.
With the four-cycle check of the key write relaxed in a copy of the bench, the
same fault gives ``command 6 answered after 78 cfg cycles`` in ``key``.

Some weaknesses remain. ``ctx_engine`` is not in the bench, so ``cmd_hold`` is
tied low and INSTALL, which needs its context write, is not run. A REMOVE waits
only on the bucket of a slot of its own. Because the command path takes one
transfer at a time, no SET_KEY can be in the core while a REMOVE waits or the
override holds the slots, and ``key_override`` covers only the SET_KEY that
follows. The key run reaches a slot start from rest 7 times and writes the key
in phase 3 only twice, from the fixed alignment of its rounds. The reset pulses
last four cycles, and no AXI4-Lite read of the core is made under a reset.

The other unit tests (``make unit-front``, ``unit-lookup``, ``unit-egress``,
``unit-top``, ``unit-reasm``, ``unit-core-reset``) run each unit with its own
bench. The lookup
bench now writes the key before each test and picks local addresses and ports
that put every request in the bucket that its test names. It offers a
reassembled datagram only after the done record of the one before, because
reassembly holds one datagram between rejoin and done. Before this change
rejoins could come one cycle apart, and the request queue overflowed at seeds
4, 14 and 44 (and 25 on release 1.0's bench), which the full design cannot do.
With it, seeds 1 to 8 pass every run.

Two later faults of the lookup bench failed 100 of the 420 lookup bench runs
of seeds 1 to 60. The bench gave a fragment's disposition one to three cycles
after its header record, so two fragments could get theirs in one cycle and
the second overwrote the first (``lookup`` at seeds 12 and 58). It now gives
it exactly three cycles after the header record, as the microarchitecture
manual states in the section Header-time check, and a second disposition for
the same cycle fails the run. The reset synchronizers' flops start random, so
``rst_n`` could read high before the port's low value had passed them, and the
context engine's assertions fired at the first or second edge (every run of
14 seeds). The bench now forces both flops of each synchronizer low until its
port has been sampled low at two edges. ``make unit-lookup`` over seeds 1 to
60 now passes all 480 runs, the pass-through bench included. Without the force
the same 14 seeds fail as before, and a copy that gives dispositions one to
three cycles late fails at seed 40 with ``two dispositions in one cycle``.

The reassembly bench's run ``verdict_timeout`` sets a timeout of one unit and
sends 300 TCP/IPv4 datagrams of 1,520 bytes as two fragments (800 bytes, then
the last 720) with 0 to 299 idle cycles between them, each opened less than
64 cycles after a tick. Every datagram must complete and be delivered once, or time out before
its last fragment's check with the range 0 to 800 read out and the last
fragment delivered whole, and the run fails unless some spacings put the tick
between the last fragment's check and its verdict (25 of the 300 do).

The core reset bench (``tests/unit/core_reset_tb.sv``, ``make unit-core-reset``)
runs the whole block and offers one transfer around a core reset in each
scenario: a counter read (0x100 to 0x13C in turn), a CMD write of READ or of
INSTALL, a DATA0 write with its read-back, a read of ID, or a CMD write of
READ whose data follows its address by 1, 3 or 8 cfg_clk cycles (run
``split``). The reset falls
between two core_clk edges with either cfg_clk phase, so that the edge at
which the core enters reset (E) falls on a cfg_clk edge or between two, and
lasts 16 core_clk cycles. The transfer is first offered at the first cfg_clk
edge that is 20 core_clk cycles before the fall to 11 after it, and stays
offered until taken, 512 scenarios in six runs. No core-bound transfer may be
taken from E until two or three core_clk cycles after the edge at which the
first beat can be taken again (a write is taken when its data is), and one taken then must be answered OKAY with
zero counters, a READ's zero RESULT or the INSTALLed entry. One taken before E
is judged by the catch rule of the interface manual's Registers section, and a
cfg register transfer must be taken within a cfg_clk cycle of being offered,
inside the reset where it is offered there, and be answered OKAY with the
right data. Throughout every run the bench also drives ``scan_in`` from a
16-bit LFSR, a new value at every falling core_clk edge, and reads
``scan_out`` before every core edge: the RTL leaves ``scan_in`` unread and ties
``scan_out`` low (interface manual, Ports), and one edge with any bit high
fails the run. The top-level bench cannot hold this, since sign-off runs it
on the stitched netlist too, where ``scan_out`` carries the last flop of each
chain in functional mode. ``make unit-core-reset-faults`` applies
``tests/unit/faults/scan_out_high.patch`` (``scan_out`` tied high) to a copy
of the RTL, and passes only when the run ``counter`` fails with the
``scan_out`` message. The sign-off configurations name the bench under
``[[extra_bench]]``, so that its runs count for coverage and catch mutants,
but the sign-off's bench check runs only the top-level bench; ``make ci``
runs the bench and its fault in the step ``ci-core-reset``.

The pass-through bench drives ``fab_rst_n`` through the reset synchronizer
into ``fbus_stage`` and judges ``fbus_out`` after every rising edge by the
edges counted on the port, as the interface manual's pass-through table gives
them: resets of 3 to 8 edges with the bus running, pulses of one and two
edges, a reset right after a short pulse and a reset that starts again before
the first word. It checks the first word after each reset exactly and fails
unless it has seen eight of them. ``make unit-fbus-faults`` plants three
broken stages (cleared by the synchronized reset without waiting for an edge,
never cleared, and taking the first word one edge late), and the bench fails
each. Until RTL 1.1 the bench expected zero from the edge at which the
synchronized reset asserts, one edge before the stage clears, and its two runs
failed; the manual's sentence was corrected to what the transmit slice needs,
and the bench with it (review table, DR-25). The top-level run ``reset_fab``
checks the same edges.

Own sign-off scripts
--------------------

The sign-off command leaves four of the specification's targets unmeasured,
and the scripts below cover them. ``make checks`` runs every one of them and
counts the failures. Each prints its figures as ``FIGURE name value`` lines
and exits non-zero on a miss or when it cannot run (a missing file, a line it
cannot read, a simulation that does not finish).

.. table:: Own sign-off scripts

   ==================== ============ =========================================== ===============================
   Script               Make target  What it checks                              Limit
   ==================== ============ =========================================== ===============================
   check_scan.py        check-scan   chains traced from ``scan_in`` to           16 chains, 14 on core_clk, one
                                     ``scan_out`` through buffers and            on cfg_clk, one on fab_clk,
                                     inverters, the spare flops counted apart,   none mixing clocks, every scan
                                     then a random pattern shifted through all   flop but the spare flops in a
                                     of them in shift mode at 5.0 ns             chain, one spare flop a grid
                                                                                 group, each with its clock on a
                                                                                 tie cell and in no chain, no
                                                                                 wrong bit
   check_xprop.py       check-xprop  four-state run from X: the handshake        no X or Z
                                     outputs after reset, idle and with one
                                     frame, and ``scan_out`` after a shift
   check_vt.py          check-vt     SLVT cells among the standard cells of a    at most 32%
                                     DEF or netlist (tap, fill, decap and
                                     macros left out)
   check_placed.py      check-placed standard cells, macros and utilization      figures only
                                     (cells and macros over the core, the
                                     extent of the rows) of the final DEF
   ==================== ============ =========================================== ===============================

The inputs are make variables: ``SCAN_NETLIST`` (the routed netlist, since
the chains are stitched again after the clock tree), ``XPROP_RUNS``
(the synthesized netlist and ``SCAN_NETLIST``), ``VT_DESIGN`` and
``PLACED_DEF`` (both the final DEF, where the SLVT limit applies). ``make
signoff`` runs them on each revision: on the base's files, and with every
input set to the ECO revision's final netlist and DEF.

The flow's port register report (``make port-registers``) gives each
register on a port path its clock arrival against the clock's mean at SS and
FF, and fails when one lies beyond 5% of its clock's period (at least 30 ps),
the allowance of sign-off's clocks check, or when a clock has none. ``make
signoff`` runs it on each revision at its own period, and ``make
port-registers-fault`` shows it failing on a copy of the final database with
six buffers under one port register of each clock (5 registers beyond their
allowance, up to +139 ps at SS).

Both simulations use the kit's cell models without their timing, copied into
the build folder with their names changed for the LVT and SLVT flavours, and
the macro models of ``tb/models``. Every register starts at X.

The scan testbench (``tests/scan/scan_shift_tb.sv``) holds scan_en and
test_mode at 1 and drives the three clocks together at 5.0 ns. It reads each
chain's length and polarity from the trace, drives a different random
sequence into every ``scan_in`` and compares each ``scan_out`` with its input
delayed by exactly the chain's length, inverted when the chain has an odd
number of inversions. SDFH flops have only QN, so each flop is one inversion.
The run lasts the longest chain plus 256 cycles, so every chain is compared
over at least 256 bits.

The four-state testbench (``tests/xprop/xprop_tb.sv``) runs core_clk at
0.8695 ns, cfg_clk at half that rate with rising edges aligned and fab_clk at
1.0 ns. It holds the three resets for 16 core cycles, releases them, and from
then on checks ``mac_tready``, ``pay_tvalid``, ``dsc_tvalid``,
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid`` at every falling core_clk edge. It waits for ``mac_tready``
(the table clear, at most 600 cycles), idles for 300 cycles, reads STATUS,
sends one 64-byte non-IP frame (EtherType 0x88B5) with a good FCS, which must
give one descriptor and one last payload beat, and idles for 300 more. It then
switches to shift mode and toggles ``scan_in`` for 2,048 cycles, after which
``scan_out`` must be known for 64 cycles. Chains longer than 2,048 flops would
fail this part.

``make checks-faults`` shows each check failing on an input made bad on
purpose, and fails itself if any check passes there, fails without the
message that its fault should give, or finds nothing to change in the good
input (a netlist without spare flops, say).

.. table:: Bad inputs of the own scripts

   ============ ===================================================== ==========================================
   Check        Bad input                                             Seen
   ============ ===================================================== ==========================================
   check-scan   the first scan flop in the netlist file with its      chain 14: 947 of 947 bits wrong
                scan enable on ``mac_tvalid``, which is 0 in shift
                (spare flops skipped)
   check-scan   the first spare flop in the netlist file with its     ``has its clock on core_clk``
                clock on ``core_clk``
   check-scan   the first flop with a flop directly before and after  ``1 scan flops are in no chain``
                it in a chain taken out: its scan input tied low, and
                the next flop's scan input joined to the flop before
   check-xprop  the synthesized netlist with the cfg reset            ``axil_wready``, ``axil_bvalid`` and
                synchronizer's first flop fed from a constant 1       ``axil_rvalid`` unknown from the release
   check-vt     the final DEF with every LVT and RVT cell made SLVT   100% SLVT
   check-placed the final DEF cut after 2 MB                          no COMPONENTS section
   ============ ===================================================== ==========================================

The CI floorplan check (``scripts/check_floorplan.py``, ``make
ci-floorplan``) holds the DEF of the scan stage to the floorplan and scan
targets of the specification: outline and utilization, macro columns,
keep-outs, pin sides, routing layers, the chains and the spare cells. For the
spares it requires at least 100 grid groups and one cluster, each with exactly
its cells and masters, all LVT, every input of a spare on its group's tie-low
net and every output open, no spare in a macro's keep-out or outside the core,
and at least three grid groups within 25 um of every functional cell. It
prints the worst cell's count and the mean. A cell that global placement left
over a macro is left out of the spacing rule, because legalization moves it to
a row outside. With ``--metal``, which only the metal revision's run gives, a
spare gate may have its pins on the logic's nets and is counted as used; an
input on no net is still a fault.

``tests/floorplan_faults.py`` plants each fault below in the good DEF, one at
a time, and passes only when the check fails with the fault's message. A fault
that finds nothing to change (a DEF without spares, say) fails it too.

.. table:: Bad inputs of the floorplan check

   ================================== ================================================ ============================================
   Fault                              Change to the good DEF                           Message
   ================================== ================================================ ============================================
   flipped macro                      the first macro of reassembly bank A in N        ``faces the channel``
   MAC pin on the east edge           ``mac_tvalid`` moved to the east edge            ``mac_tvalid is on the east edge``
   fbus_out off its column            ``fbus_out[7]`` moved 0.48 um along the edge     ``fbus_out[7] is not at the x``
   broken scan chain                  the first scan input taken off its net           ``in no chain``
   spare group missing a cell         ``spare_g000_xor2_0`` removed                    ``lacks spare_g000_xor2_0``
   spare input off its tie            input A of ``spare_g000_nand2_0`` taken off      ``input A is on no net``
                                      ``spare_g000_lo``
   spare group inside a macro         the 15 cells of ``spare_g000`` moved 2 um into   ``lie in the keep-out of macro``
                                      the first macro
   spares cleared from the south-west every grid group within 40 um of the             ``cells have fewer than 3 spare groups``
                                      south-west one removed
   ================================== ================================================ ============================================
