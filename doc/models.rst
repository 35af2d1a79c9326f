Palmas-TOE protocol models
==========================

The flow-state rules and the lookup core's context pipeline are model-checked
in Murphi. Three models stand in ``model/murphi/``. Two of them check the
messages between the units, one for the flow table and one for the reassembly
contexts, and the third follows the lookup core cycle by cycle. Each model is
at the smallest size at which requests collide, and every state is checked for
the properties below. The models follow the Palmas-TOE interface manual and the
lookup core and reassembly sections of the Palmas-TOE microarchitecture manual.

``make model`` translates each model with rumur (Debian package ``rumur``,
which must be on the path), compiles the checker with ``cc -O2 -mcx16`` and
runs it with two threads, symmetry reduction on the scalarsets and deadlock
detection for states without any enabled rule. A model passes when its checker
exits with "No error found" within 300 seconds. The logs are in
``build/murphi/``. The target is not part of CI.

.. table:: Model runs (two threads)

   ==================== ====================================== ============ ========
   Model                Checks                                 States       Time
   ==================== ====================================== ============ ========
   flow_messages        flow table, commands, context update   4,475,046    29 s
   reassembly_messages  fragments, contexts, bypass list       9,707,192    124 s
   slot_pipeline        lookup core, cycle by cycle            16,233,186   174 s
   ==================== ====================================== ============ ========

The times are from a run beside other jobs. On an idle machine they were 28,
114 and 148 seconds.

Flow table messages
-------------------

The model holds one bucket of two ways and one flow key, which an established
and a listening entry can both match. Segments of the flow arrive with a
sequence number (modulo 2) and one byte of payload, good or bad. Their header
record probes the table and their end record brings the verdict, each in frame
order, with up to two frames between header and end. Reassembled datagrams
join the same result queue without an end record. The context update is split
into its read and its write, so that a credit return can meet it. The host
issues INSTALL, REMOVE, READ and CREDIT one at a time, four in all, with three
segments, one datagram and one bad verdict.

INSTALL and REMOVE wait while a result between probe and update holds their
way. READ and CREDIT do not wait, and a CREDIT that meets the update of its
entry is added to it. Every update is compared with a reference outcome worked
out from the segment and the reference context alone.

The model leaves out the hash and more than one bucket (the slot pipeline model
has two), lengths above one unit, SYN and FIN, and CREDIT to an entry that is
not valid. Credit saturates at 2 instead of 0xFFFFF.

Reassembly messages
-------------------

The model has two contexts, three datagrams, one bypass entry instead of four,
a datagram of three slots with one range instead of four, and three buffer
pages of one slot each. A fragment covers one or two slots, with MF set or
clear and a good or bad verdict. Four fragments arrive in all, one of them bad,
and at most two are between header check and verdict. The check, the claims
of unsettled fragments, settle and retire, completion, rejoin and
``dgram_done``, abort and read-out, and the timeout follow the interface
manual's Reassembly section and the microarchitecture manual's reassembly
sections. The timeout may fire at any time while a context is open, also
while a fragment that it absorbed is unsettled, which the design never does,
so the model covers more orders than the design has.

With one range, a fragment that needs a second range aborts with the fifth
range reason, and a bad fragment between two claims splits them into one range
too many. A slot stands for a run of units, so the model cannot tell a page
from a range. It leaves out malformed fragments, the end past 16 KB, the ring
limit, the partial sum and the datagram's checksum, and all timing inside the
unit.

Slot pipeline
-------------

The model follows ``flow_lookup`` and ``ctx_engine`` cycle by cycle, with two
buckets of two ways, two flow keys, the key macros and the context banks. It
has the four-entry request queue, slots of four cycles started on demand, the
established probe in phase 0, the listening read in phase 1 (as a busy key
cycle only), the context bank reads in phases 1 and 2, the four-entry queue of
waiting hit words, the update stage and the pending write register, the
forwarding of the pending write into every waiting word, a held credit word
and every bank read, and the commands in the free key and bank cycles with
their steps from the microarchitecture manual. INSTALL and REMOVE write their
key only without a hold, from the slot itself (phases 0 to 2, on the bucket)
or from the registered ``cmd_hold``. The override threshold is 2 slots, a
constant in the model, instead of 32.

Frames arrive at most one request per four cycles and never within five cycles
of the previous frame's last beat. A minimum frame's verdict is ready two
cycles after its request, and a long frame's five cycles after a last beat
that the model places at any later cycle. One entry is installed at the start,
and four commands follow.

The model leaves out listening entries, bad verdicts, misses' results,
datagram requests, the table clear, resets, settings commands and the
descriptor path. The generation of an entry travels in the context word as a
check only. A bank read returns its data in the cycle of the read, so the
macro's one-cycle latency, which the forwarding from the bank register covers,
is not modelled.

Properties
----------

.. table:: Properties checked

   ============ ================================================= =====================
   Kind         Property                                          Models
   ============ ================================================= =====================
   ownership    at most one entry per key and type in a bucket    flow, pipeline
   ownership    at most one open context per datagram             reassembly
   data         every update sees the context written before it,  flow, pipeline
                and its outcome equals the reference
   data         every credit return is applied exactly once       flow, pipeline
   data         no update writes a removed or reinstalled entry   flow, pipeline
   data         no byte is delivered more often than it was sent  reassembly
                (reassembled, read-out and whole deliveries)
   data         once idle, every byte sent good was delivered     reassembly
   order        updates in result order, end records paired       flow, pipeline
                with the oldest frame result
   order        ranges of one context read out in ascending       reassembly
                offset
   deadlock     no state without an enabled rule other than the   flow, reassembly
                idle one
   deadlock     no command waits for six slots or more, a waiting pipeline
                result is taken within three cycles, one request
                per four cycles and at most one queued without
                the override
   ============ ================================================= =====================

In the message models every rule but the idle one uses up a budget or moves a
frame, result, command or context forward, so the idle rule is the only loop in
the state graph, and deadlock detection also shows that every datagram and
command ends. A
message that a state does not expect (a verdict for a context that does not
wait for it, a ``dgram_done`` for a context that is not complete, an end
record without a result) stops the check with an error.

Findings
--------

The first versions of the models followed the interface manual and the plan
as they stood before the microarchitecture was written. They found the cases
below, which the manuals now settle as the last column says. The models in
the repository follow the manuals and find no error.

.. table:: Findings on the first rules

   ==== =============================================================== ===========================================
   ID   Case                                                            Settled by
   ==== =============================================================== ===========================================
   M-1  A fragment is checked while an earlier fragment of its context  checks see the claims of unsettled
        awaits its verdict, so the check has no defined state.          fragments, and keep their outcome
   M-2  A context times out while a fragment absorbed into it awaits    a context with an unsettled fragment does
        its verdict, and the verdict arrives for an aborting context.   not time out, and after an abort found at
                                                                        header time read-out waits until all have
                                                                        settled
   M-3  A fragment meets a context that reads out its ranges after an   the datagram enters the bypass list at the
        abort.                                                          abort, and an aborted context matches no
                                                                        fragment
   M-4  A context opened by a bad fragment stays open with nothing      a context left without ranges or
        held until its timeout.                                         fragments is released without delivery
   M-5  A fragment meets a complete context, and a partial overlap      a complete context matches no fragment
        aborts it after its datagram has rejoined lookup.
   M-6  The first fragment of a datagram needs a page when none is      delivered whole, no context is opened
        free, with no context to abort.
   M-7  A complete context times out after rejoin, so the datagram is   only open contexts age
        delivered and read out.
   M-8  A last fragment ends before a held byte. Received and total     abort with reason 2 (and completion needs
        length agree with a hole, the datagram is delivered with bytes  one range from 0 to the total)
        never received and the held byte is lost.
   P-1  A credit return's own read falls in phases 0 and 1 of a slot    credit returns are kept current by the
        that hits its entry, before the hold is known, and the packet's pending write forwarding and write through
        update overwrites the credit.                                   the pending write register
   P-2  A READ of an entry that 64-byte frames hit in every slot waits  reads and credit returns do not wait
        for ever, because only INSTALL and REMOVE take a slot.
   ==== =============================================================== ===========================================

Two cases were found where good bytes are lost, and the manuals now rule both
out at the ports. The reassembly model lets the data check pass over them only
where they occur.

L-1. A good fragment is dropped as a duplicate of a claim whose fragment then
turns out bad. Its bytes reach the host in no delivery, and the datagram can
only end by its timeout.

L-2. A bad fragment that bridged two ranges gives its units back, and the split
needs a fifth range, so the context aborts with reason 3 and loses the claims
after the bad fragment.

Both need a fragment checked while an earlier fragment's claim is still held
after its verdict. The interface manual states that a fragment's frame checks
end before the next fragment is checked and that a bad fragment's bytes are
never held at that check, and the RTL undoes a bad claim in the cycle of its
verdict. The models have no frame timing, so the tests below sweep the gap
between the two fragments.

The rule that a last fragment ending before a held byte aborts is not needed
for the data: without it, the model's contexts never complete with a hole,
because completion needs one range from 0 to the total. The rule only ends
such a datagram at once instead of at its timeout.

Decisions
---------

The models had to fix some points that the manuals leave open:

* The pending write register holds one write. The update stage loads it only
  in a cycle in which it is empty or drains, and a credit return or an install
  only in such a cycle without a result. A result then waits at most three
  cycles behind a pending write, and requests still start one slot per four
  cycles.
* A command's bank access uses a cycle without a probe read and without the
  pending write on that bank. Probe reads and the pending write come first.
* A command that has read its word is kept current by the forwarding until it
  writes, like a waiting word.
* An abort found at header time may meet unsettled fragments of its context.
  Its read-out waits until they have settled, and a bad one's bytes are not
  read out.

Checks seen to fail
-------------------

Each check was seen to fail on a model with one rule taken out or changed.

.. table:: Mutations and the check that caught them

   ============================================ ============================================
   Change                                       Check that failed
   ============================================ ============================================
   REMOVE without waiting for a hold            update of a removed or reinstalled entry
   credit return not added to the update it     update loses a write made between its read
   meets (flow)                                 and its write
   update on a bad verdict                      update result differs from the reference
   no forwarding into waiting words             update does not see the context written
                                                before it
   no forwarding into a held credit word        credit return adds to a context that is not
                                                the latest
   no hold from the slot itself                 update of a removed or reinstalled entry
   no registered ``cmd_hold``                   update of a removed or reinstalled entry
   INSTALL writes its key before its context    update of a removed or reinstalled entry
   no 32-slot override                          no command waits for ever
   slot of five cycles                          one request per four cycles
   no wait for the previous fragment's verdict  check while a verdict is outstanding (first
   (first rules)                                rules)
   read-out before every fragment has settled   no byte delivered more often than sent
   bad fragment keeps its units                 no byte delivered more often than sent
   complete context times out                   ``dgram_done`` for a context not waiting
   completion with a fragment unsettled         settle in a context that does not expect it
   lost bytes of L-1 or L-2 not excused         every byte sent is delivered once idle
   ============================================ ============================================

Two forwarding paths are not needed in the model: the forwarding of the pending
write into a bank read (the copy into the waiting words covers it, because the
model has no read latency) and the update stage's wait for a pending write of
its own entry. Both cover the macro's one-cycle read latency, which the model
does not have.

Counterexamples as tests
------------------------

Each finding is a testbench test, in the run and section (``MARK``) named below.
Offsets and lengths are bytes of the IP payload, and a fragment at offset 0
carries the 8-byte UDP header. "Good" means correct FCS and checksums, "bad" a
corrupted FCS. The fragments are UDP, and reassembly is enabled. Where a test
depends on when the ageing tick comes, its fragments keep clear of the window in
which the interface manual lets the timeout come, so every expected delivery
follows from the inputs alone.

M-1 and L-1, duplicate of a bad claim
   Fragment A (offset 0, 512 bytes, MF set, bad), then its good copy B with 0 to
   8 idle cycles after A's last beat, then C (offset 512, 512 bytes, MF clear).
   A's outcome is known at B's check, so B is absorbed and the datagram is
   delivered once as kind 1. The same holds for a bad piece inside an open
   context followed at once by its good copy (8 to 600 bytes, 0 to 3 idle
   cycles). Run fragments, sections "a bad first fragment, then its good copy"
   and "a good fragment right behind its bad copy".

M-2, timeout with a verdict outstanding
   Timeout 2, so the context of fragment A (offset 0, 512, MF set, good) times
   out 256 to 512 cycles after A. Fragment B (offset 512, 512, MF set) follows
   at once, and the MAC holds its third beat back for 700 cycles, so B's headers
   are checked before the timeout falls due and its last beat is taken after
   it. The context aborts once B has retired. With B bad, one kind 2
   delivery of offset 0, 512 bytes, reason 5, appears. With B good, one of
   offset 0, 1024 bytes. A copy of B sent afterwards is bypassed. Run
   reasm_limits, section "a timeout while a fragment of the context is in its
   checks".

M-3, fragment during read-out
   Timeout 2, and ``pay_tready`` held low for 1100 cycles from the start.
   Fragment A (offset 0, 512, MF set, good), then fragment B (offset 512, 512,
   MF clear, good) 800 cycles later, when A's context has aborted and waits to
   read out. B is delivered whole (kind 0, fragment set), and A's range comes
   once as kind 2, reason 5. Run reasm_limits, section "a fragment meets a
   context that waits to read out". Run fragments, section "partial overlap",
   sends the fragments after an overlap abort at once, while the ranges read out.

M-4, context opened by a bad fragment
   A bad first fragment, then the first fragments of ``REASM_CONTEXTS`` other
   datagrams, each of which must open a context and complete with its second
   fragment. Run reasm_limits, section "a context opened by a bad fragment, then
   a datagram for every context". Section "a bad first fragment for every
   context and one more, back to back" sends ``REASM_CONTEXTS`` + 1 bad first
   fragments 4 cycles apart before the datagrams.

M-5 and M-7, fragment and timeout after completion
   Timeout 2, and ``pay_tready`` held low for 1100 cycles. Fragments A (offset
   0, 512, MF set) and B (offset 512, 512, MF clear), both good, then fragment C
   (offset 512, 1024 bytes, MF clear, bad) right after B. The datagram is
   delivered once as kind 1, and no kind 2 delivery appears although its
   delivery waits past the timeout. C opens a new context and is dropped as not
   good. Run reasm_limits, section "a fragment after completion, and the timeout
   of a completed context". Run fragments (section "duplicates") and run
   reasm_limits (section "every context busy, then one more datagram") send a
   good fragment after completion, which opens a new context.

M-6, no page for a first fragment
   Datagram X: fifteen good fragments of 1024 bytes at offsets 0 to 14336, MF
   set, so fifteen pages are held. Datagram Y: offset 0, 1480 bytes, MF set,
   which needs two pages. Y's fragment is delivered whole and opens no context.
   X's last fragment (offset 15360, 1024 bytes) then completes X as kind 1 with
   16384 bytes, and the next datagram is reassembled in the pages that X held.
   Run reasm_limits, section "no page for a first fragment that needs two".
   Section "buffer full" sends a first fragment when no page at all is free.

M-8, last fragment before a held byte
   Fragments at offsets 0 and 800 (8 bytes each, MF set), then a last fragment
   at offset 400. It aborts the context with reason 2 and is delivered whole,
   and the held ranges come as kind 2 with reason 2. Run reasm_limits, section
   "second last fragment and ends past the total".

L-2, split that needs a fifth range
   Fragments of 512 bytes, MF set, good, at offsets 0, 1024, 2048 and 3072 (four
   ranges), then fragment E (offset 512, 512, bad), which joins the first two,
   then fragment F (offset 4608, 512, good) with 0 to 8 idle cycles before it.
   E has left the ranges at F's check, so F needs a fifth range: it aborts the
   context with reason 3 and is delivered whole, and the four ranges come as
   kind 2 in ascending offset, with no byte lost. Run fragments, section "a bad fragment joins two
   of four ranges, then a fifth range".

P-1, credit return against an update
   An established flow with enough credit for every frame. After a barrier, a
   64-byte frame starts after 0 to 39 idle cycles while the CMD write of a
   CREDIT of 100 goes out 20 cycles after the barrier. Then a 1,518-byte frame
   starts at once while the CMD write goes out 0 to 71 cycles after the barrier.
   The command reaches the core in every cycle from before the frame's header to
   after its last beat, and a READ after each pair gives the credit and rcv_next
   of both. Run commands, section "a credit return meets one update, in every
   cycle around it". Runs sustained and commands (section "commands on the
   bucket and entry of a flow at line rate") return credit to a flow at line
   rate.

P-2, read at line rate
   200 back-to-back 64-byte frames of one flow, with a READ of its entry after
   every 32 frames, offset from the credit returns. Each READ and CREDIT must be
   answered within 32 cfg_clk cycles of the CMD write, which the testbench
   checks, while the frame starts stay four cycles apart. Run sustained, and run
   commands, section "commands on the bucket and entry of a flow at line rate".
