Palmas-TOE microarchitecture
============================

This manual describes how ``palmas_toe`` is built inside: its units, the
records that pass between them, their timing and the memories. What is seen at
the ports is in the Palmas-TOE interface manual, which this one never
overrides. Cycles are core_clk cycles.

Data flow
---------

Frames enter at the west edge and move east. ``rx_ingress`` registers each beat
and gives it a frame number (``frame_id``, four bits, counting frames). The beat
stream fans out to four consumers: ``rx_fcs``, ``hdr_extract``, ``csum_unit``
and the decision chain in ``egress``. ``hdr_extract`` gives one header record
(``hdr_t``) a frame. ``flow_request`` turns it into a lookup request
(``lookup_req_t``), and ``reasm`` checks fragments against its contexts. The
lookup pipeline (``flow_lookup``) hashes each request in its slot
(``flow_hash``), probes the key macros and gives one lookup result
(``lookup_res_t``) a request, in request order. ``rx_fcs`` and
``csum_unit`` give one end-of-frame record (``fend_t``) a frame.
``ctx_engine`` pairs each result with its frame's end record, runs the context
update and builds the descriptor. ``egress`` holds the frame's beats in the
decision chain until its result is known, strips or keeps headers, merges
reassembly deliveries and drives the two output streams.

The records are packed structures in ``palmas_pkg``. Every record of a frame
carries its ``frame_id``, and every consumer takes the records of one kind in
arrival order, so a frame's records are paired by order and the identifier is
asserted equal.

.. table:: Units

   ============ =========================================================== ============
   Module       Job                                                         Domain
   ============ =========================================================== ============
   rx_ingress   beat register, frame numbering, ``mac_tready``              core
   rx_fcs       CRC-32 residue check, 32 bytes a beat, pipelined            core
   hdr_extract  Ethernet, VLAN, IPv4/IPv6, TCP/UDP fields, local match      core
   csum_unit    IPv4 header sum, transport sum with pseudo-header, partial  core
                sum of fragments
   flow_request lookup requests (frames and reassembled datagrams)          core
   flow_lookup  request queue, slot scheduler, Toeplitz hashes              core
                (``flow_hash``), key macros, two probes a slot, command
                access to the key macros
   ctx_engine   context banks, read-check-write update, descriptor build    core
   flow_cmd     command execution, settings, counters, table clear          core
   cfg_regs     AXI4-Lite slave, cfg registers, command hand-off            cfg
   reasm        contexts, ranges, pages, buffer, completion, abort,         core
                read-out, bypass list
   egress       decision chain, aligner, delivery order, output FIFOs       core
   fbus_stage   one register stage of the pass-through bus                  fab
   ============ =========================================================== ============

Records
-------

.. table:: Records between units

   ============== ============ ==================== ==========================
   Record         From         To                   When
   ============== ============ ==================== ==========================
   beat_t         rx_ingress   rx_fcs, hdr_extract, each accepted beat, the
                               csum_unit, egress    cycle after acceptance
   hdr_t          hdr_extract  flow_request, reasm, once a frame, at most 2
                               csum_unit, egress,   cycles after the beat that
                               ctx_engine           completes the headers, and
                                                    never after the frame's
                                                    fend_t
   lookup_req_t   flow_request flow_lookup          1 cycle after hdr_t, or
                                                    for a datagram when the
                                                    input is free
   frag result    reasm        flow_lookup          at most 3 cycles after the
                                                    fragment's hdr_t
   lookup_res_t   flow_lookup  ctx_engine, egress   one a request, in order
   fend_t         csum_unit    ctx_engine, reasm    at most 4 cycles after the
                                                    last beat
   descriptor     ctx_engine   egress               frames that are delivered
   datagram done  ctx_engine   reasm                each reassembled datagram
   reasm delivery reasm        egress               descriptor, then lines
   ============== ============ ==================== ==========================

A request with ``lookup`` clear (non-IP, ``other``, local miss, fragment,
short headers) makes no probe. Its result still takes its place in the order,
so that every frame has exactly one result. The result of a fragment carries
the reassembly disposition (absorb, drop, whole), and a frame that is absorbed
or dropped has no delivery.

Timing of a minimum frame
-------------------------

The descriptor limit of 12 cycles is set by a 64-byte TCP frame, whose headers
end in its last beat (cycle ``L``). The lookup and the update cannot start
before it. The design target is:

.. table:: Cycle budget from the last beat

   ===== ===========================================================================
   Cycle Step
   ===== ===========================================================================
   L     last beat accepted
   L+1   beat in the ingress register, header fields selected
   L+2   ``hdr_t`` valid (local address match registered)
   L+3   ``lookup_req_t`` valid (hash registered), probe address to the key macros
   L+4   established probe read, listening probe address
   L+5   established compare registered, listening read, context read of the hit way
   L+6   listening compare registered, context word registered, verdict ready
   L+7   check and new context computed
   L+8   context written, descriptor built
   L+9   descriptor in the egress order
   L+10  descriptor at the port register (``dsc_tvalid``)
   ===== ===========================================================================

That leaves two cycles of the limit for timing fixes. A long frame makes its
probes at header time, and only the update runs after the last beat.

Memories
--------

.. table:: Macros

   =============== =================== ===== ===========================================
   Instance        Macro               Count Use
   =============== =================== ===== ===========================================
   key address     palmas_sram_256x128 4     remote address, one a way, address = bucket
   key word        palmas_sram_256x64  4     key word, one a way
   context         palmas_sram_256x64  4     context word, one bank a way
   reassembly      palmas_sram_256x64  8     two banks of four, 256-bit lines
   =============== =================== ===== ===========================================

Every macro is single-port with one access a cycle. Its read data is valid in
the cycle after the read and is registered there, because the macro drives
unknown data after a cycle without access.

The key macros of a way are read together. A slot of four cycles gives a
packet two reads (established and listening bucket), and leaves two cycles
for commands. A context bank is read and written once for each update. Commands
use the cycles that packets leave free. An install or remove waits while a
packet between its probe and its update holds the same bucket and way, and one
that has waited 32 slots blocks new probes until it has run.

Reassembly buffer
~~~~~~~~~~~~~~~~~

The 16 KB buffer is 512 lines of 32 bytes, in two banks of four 256x64 macros.
Line ``n`` is in bank ``n mod 2``, at address ``n / 2``. A line holds four
64-bit words, one in each macro of its bank, so a fragment (offsets and lengths
in multiples of 8 bytes) writes whole words. Because a beat of fragment data
covers parts of two consecutive lines, it writes one line in each bank in the
same cycle. Pages are 1 KB (32 lines). The 16 pages of a datagram's first
16 KB map to buffer pages through one table kept by buffer page, in which each
page records the context and the datagram page that own it.

Front end
---------

The front end turns the beats of a frame into one ``hdr_t``, one
``lookup_req_t`` and one ``fend_t``. Its units see each beat in the cycle after
it was accepted, and none of them can stall the beat stream. For a 64-byte
TCP/IPv4 frame whose last beat is accepted in cycle ``L`` they reach the targets
of the cycle budget above:

.. table:: Front-end schedule of a minimum frame

   ===== ========================================================================
   Cycle Front-end step
   ===== ========================================================================
   L+1   last beat in the ingress register: classes decided, local address
         matched, FCS term formed, checksum words masked and compressed
   L+2   ``hdr_t`` valid: hashes formed, CRC register advanced and residue
         compared, beat added into the checksum rows, pseudo-header compressed
   L+3   ``lookup_req_t`` and the FCS result valid: checksums compared
   L+4   ``fend_t`` valid
   ===== ========================================================================

Ingress
~~~~~~~

``rx_ingress`` loads the ``mac_t*`` data, keep, last and user pins into the
beat register in every cycle, with no logic between pins and flops, and marks
the beat valid when it was accepted. Bytes outside ``keep`` are passed on as the
MAC sent them, and each consumer masks them where it needs to. ``mac_tready`` is
a register. It is low in reset and in the cycle after ``table_clear_busy`` or
``ingress_hold`` is high, so one more beat can be accepted after either rises.
Between frames it also stays low until the fourth cycle after the last frame
start, so a frame of one or two beats is followed by three or two cycles of
``mac_tready`` low and a longer frame by none. The frame number counts frames
modulo 16 from 0 after reset, and ``EVENT_FRAME`` pulses with each last beat on
the beat bus.

FCS
~~~

``rx_fcs`` checks the residue of CRC-32 (0xDEBB20E3 in the reflected register)
over the frame and its FCS in two stages. The first forms the beat's term, the
XOR of its bytes with those outside ``keep`` taken as zero. The second advances
the CRC register over 32 bytes and adds the term. A short last beat is thus
checked as if padded with zero bytes to 32, and the comparison value carries
the padding instead: it is the residue moved on by the padded bytes, one of 32
constants chosen by ``keep`` and added to the last beat's term in the first
stage. Every beat uses the same one-cycle state update, and the result is
registered two cycles after the last beat enters the ingress register. The XOR
masks and constants come from constant functions of the polynomial.

Header extractor
~~~~~~~~~~~~~~~~

``hdr_extract`` applies the parsing rules of the interface manual as the beats
pass. The first beat gives the tag, the IP version, the IP header length and
the IP length. Its bytes 22 to 31 are parked in the address register, and the
second beat places them and its own bytes with the held layout, so both
addresses and the local address match are complete on the second beat. The
transport fields follow in the second or third beat.

A header that ends at byte ``e`` is in the frame when the frame reaches byte
``e + 3``, because the FCS must follow it. The classes are decided on the beat
that holds that byte for the last header that they need, or on the frame's last
beat, and ``hdr_t`` is registered in the next cycle. A header that ends in the
last three bytes of a beat is therefore decided on the next beat. A first
fragment is held until its transport header is in, so that reassembly gets its
ports and sequence number, but is never cut by it. The field register is
clock-gated on ``beat_valid``.

.. table:: Fields of ``hdr_t`` (where no condition is given, a field is always valid)

   ======================== ======================================================
   Field                    Content
   ======================== ======================================================
   l3                       IPv4 or IPv6 when the whole IP header is in the frame,
                            otherwise other
   l4                       TCP or UDP when the whole transport header is in the
                            frame and inside the IP payload (TCP with a data offset
                            of at least 5), otherwise other; a fragment takes TCP
                            or UDP from its protocol alone
   vlan                     a tag of type 0x8100, in a frame of at least 18 bytes
   fragment                 l3 is IPv4 and MF is set or the offset is not zero
   short_header             a length error known when the classes are decided: the
                            frame ended before a header that its classes need, or
                            it is under 64 bytes or ends before its IP payload end
                            and its last beat holds the last byte of those headers
                            (of the IP header, for a fragment)
   local_hit                l3 is not other and a local address register matches
   local_index              the lowest enabled matching register, when local_hit
   lookup                   l4 is TCP or UDP, not a fragment, local_hit, and not
                            short_header
   src_addr, dst_addr       IPv6 form, when l3 is not other
   protocol                 IPv4 protocol or IPv6 next header, when l3 is not other
   src_port, dst_port       from the transport header, when l4 is TCP or UDP, or
                            for a first fragment whose transport header is in the
                            frame
   tcp_seq, tcp_syn,        as the ports, for TCP
   tcp_fin
   l3_offset                14, or 18 behind a tag
   l4_offset                l3_offset + 4 IHL, or l3_offset + 40, when l3 is not
                            other
   payload_offset           l4_offset + 4 times the data offset (TCP) or + 8 (UDP),
                            when the ports are valid; a first TCP fragment whose
                            data offset byte is not in the frame gives l4_offset
   ip_end                   l3_offset + total length, or l3_offset + 40 + payload
                            length, at most 65,535, when l3 is not other
   ip_ident, frag_offset,    the IPv4 fields as sent (frag_offset in 8-byte units),
   frag_more                when l3 is IPv4
   ======================== ======================================================

Checksums
~~~~~~~~~

``hdr_t`` arrives after the first beats have passed, so ``csum_unit`` reads
the tag, IP version, header length and IP length from the first beat itself, by
the same rules. From them it registers the word masks of each next beat: IPv4
header words from l3 to the transport start, and transport bytes from the
transport start to ip_end, so padding never counts and an odd last byte is the
high byte of its word. Each beat's masked words go into two trees of carry-save
adders in one's complement, in which the carry out of bit 15 re-enters at
bit 0, and come out as four rows each. The next cycle adds them into two
running sums of two rows.

The pseudo-header is compressed from ``hdr_t`` when it arrives: both addresses
in IPv6 form (the ::ffff word adds nothing in one's complement), the protocol,
and ip_end - l4_offset as ip_end plus the complement of l4_offset. In the cycle
after the last beat's sums, each sum is compared with 0xFFFF without a carry
chain (with the sum fixed, every carry is known, and the two rows must agree
with them), the partial sum is formed by an end-around adder, and the FCS result
joins. ``fend_t`` is registered three cycles after the last beat enters the
ingress register.

.. table:: Fields of ``fend_t``

   ============== ================================================================
   Field          Content
   ============== ================================================================
   frame_length   bytes of the frame with its FCS, at most 65,535
   fcs_error      from ``rx_fcs``
   mac_error      ``mac_tuser`` on the last beat
   length_error   short_header, or under 64 bytes, or l3 is not other and
                  ip_end + 4 is beyond frame_length
   ip_csum_error  l3 is IPv4 and the header sum is not 0xFFFF
   l4_csum_error  l4 is TCP or UDP, not a fragment, no length error, and the sum
                  with the pseudo-header is not 0xFFFF; a zero UDP checksum field
                  passes over IPv4 and fails over IPv6
   l4_partial_sum one's complement sum of the IP payload as 16-bit big-endian
                  words, 0x0000 only when every byte is zero; for fragments
   ============== ================================================================

Lookup requests
~~~~~~~~~~~~~~~

``flow_request`` registers ``lookup_req_t`` in the cycle after ``hdr_t``. In a
cycle without ``hdr_t`` (``rejoin_ready`` is the inverse of ``hdr_valid``) a
rejoin request is taken instead: the source is ::ffff followed by its IPv4
source, the local address is local address register ``local_index`` as it is
in that cycle, and the request has ``datagram`` and ``lookup`` set and its
``context_index``. A datagram's ``frame_id`` and a frame's ``context_index``
are 0. The request carries the whole established string, so that a later
SET_LOCAL cannot change the hash of a request already taken.

Flow hash
~~~~~~~~~

``flow_hash`` sits in ``flow_lookup`` and hashes the request of each slot. The
two buckets must reach the key macro address in the slot's start cycle, so
both are formed whole from the next request in that cycle: the established
bucket as eight outputs of the product of the 288-bit string with the key, and
the listening bucket from the 26 bits that can be set. Bits 31:8 of the
established hash go only into the result, which is registered at the end of
phase 2, so they are formed over four cycles from a quarter of the string
each, and summed.

.. table:: Hash bits 31:8 by cycle

   ========= ============================== =================================
   Cycle     String bits                    Read from
   ========= ============================== =================================
   start     128 to 199                     next request, local address 127:56
   phase 0   200 to 271                     queue head, local address 55:0
                                            and remote port
   phase 1   0 to 71                        held copy, remote address
                                            127:56
   phase 2   72 to 127 and 272 to 287       held copy, remote address 55:0
                                            and local port
   ========= ============================== =================================

The request stays at the queue head through phase 0, so the hash reads it
there, and keeps the remote address and local port for phases 1 and 2 in a
144-bit register of its own. The compare key holds the same fields, but it is
placed beside the key macros' read ports, too far from the arrays (run r26).
The step rests at the start between slots, where a slot can begin, so the
selects of the chunk and of the windows are registers and never wait for the
slot's late start signal (run r27).
Each step multiplies 72 string bits by a 95-bit window of the key chosen by the
step, into a 24-bit sum register that is clock gated outside the slot. A slot
without lookup is hashed too, and its result carries a zero hash.

The product of a string with the key is a Hankel matrix product: hash bit
``31 - m`` takes string bit ``p`` with key bit ``p + m``. Both arrays are cut
into 8x8 blocks (36 for the buckets, 27 for a step of bits 31:8), and each
block is formed from its two halves with three 4x4 products instead of four:
the middle key block on the sum of the two string halves, and the sums of
neighbouring key blocks on each half. The blocks' products are summed first
and the halves joined at the end, so the joining costs eight gates. This takes
a quarter of the AND gates and about a tenth of the cells out of the arrays,
for one more XOR level on each side of them.

A request must be hashed with one key whole, from its buckets to bit 31.
SET_KEY therefore copies its ten data words when it starts and writes the key
only in a cycle in which no slot is in its start cycle or phases 0 and 1
(``hash_key_free``). Back-to-back slots leave one such cycle in four, so the
answer comes at most four cycles later than it did in the one-cycle hash.
Requests taken before the write and hashed after it use the new key, which the
interface manual allows for frames already inside the block.

The one-cycle hash of release 1.0 formed all 32 bits in the cycle of
``hdr_t``: 19,426 cells in a count with the units kept apart, request register
included. This one takes 7,799 cells and the request former 1,229. The request
queue, which now carries the 128-bit local address of every entry, and the
key's command copy in ``flow_cmd`` add about 1,270 cells to their units (run
r28).

Lookup core
-----------

``flow_lookup``, ``ctx_engine``, ``flow_cmd`` and ``cfg_regs`` form the lookup
core. Each request takes a slot of four cycles in the key macros, and the
context banks are read beside the keys, so that an established hit's update
can run in the cycle its result appears.

.. table:: Lookup core schedule of a minimum frame

   ===== ========================================================================
   Cycle Step
   ===== ========================================================================
   L+3   ``lookup_req_t`` valid, the slot starts, both buckets hashed, the
         established one registered into the key macro address
   L+4   phase 0: key macros read at the established bucket
   L+5   phase 1: established compare registered, key macros read at the
         listening bucket, context banks read at the established bucket
   L+6   phase 2: the hit way's context word registered, listening compare and
         ``lookup_res_t`` registered, context banks read at the listening bucket
   L+7   phase 3: ``lookup_res_t`` valid, check and new context word computed,
         descriptor registered
   L+8   ``dsc_valid``, and the new word in the pending write register
   ===== ========================================================================

The descriptor reaches the egress one cycle ahead of the cycle budget, so
``dsc_tvalid`` rises at ``L+10``.

.. table:: Signals between the lookup units

   ====================================== =========== ===============================================
   Signal                                 From        Meaning
   ====================================== =========== ===============================================
   ctx_read_valid, ctx_read_bucket        flow_lookup the key macros are probed at this bucket in this
                                                      cycle; the context banks read it in the next
   probe_hit_valid, _bucket, _way         flow_lookup an established hit, in phase 2
   cmd_hold                               ctx_engine  a packet between probe and update holds the
                                                      bucket and way of ``key_cmd`` (registered)
   key_cmd_valid, key_cmd                 flow_cmd    key operation, held until key_cmd_done
   key_cmd_done, _rejected, _reason,      flow_lookup end of the operation, the install check's
   _address, _word                                    answer and the entry read
   ctx_cmd_valid, ctx_cmd                 flow_cmd    context operation, held until ctx_cmd_done
   ctx_cmd_done, ctx_cmd_data             ctx_engine  end of the operation and the word read
   clear_valid, clear_bucket              flow_cmd    table clear: zero the bucket in every macro
   core_req_valid, core_req               cfg_regs    core-bound transfer and its data, held until
                                                      core_ack
   core_ack, core_rsp, core_ready         flow_cmd    answer, held until core_req_valid falls;
                                                      core out of reset and clear
   command_busy                           flow_cmd    a command is under way, also one whose
                                                      answer a cfg reset dropped
   ====================================== =========== ===============================================

Request queue and slots
~~~~~~~~~~~~~~~~~~~~~~~

Requests enter a four-entry queue. A slot starts when the previous one is in
phase 3 or none runs, with the queue's head or, if the queue is empty, the
request of that cycle. The request leaves the queue after phase 0. A request
with ``lookup`` clear also takes a slot, without probing, so that results keep
their order and come at most one in four cycles. ``queue_almost_full`` is a
register, high while two requests or more are in the queue. After it rises, at
most one frame and one datagram request can still arrive.

The established probe matches a valid established way on every field, the
listening probe a valid listening way on local index, protocol and local port,
and the lowest matching way is taken. The key and type to compare with are
registered in the cycle of the read, from the request or from the command, so
the command's key never sits between read data and compare. The result is
registered at the end of phase 2. ``reasm`` dispositions wait in an eight-entry
queue, and a frame's result takes the head when the frame numbers are equal.
Hash, bucket, way and tag are zero where the result has none.

Commands use the key macros in every cycle that no probe reads them: phases 2
and 3, cycles without a slot, and phases 0 and 1 of a slot without lookup. An
install check, a remove and a read first read the four ways of the bucket; the
check uses the probe compare with the install's key and type. An install or
remove writes only when no packet between its probe and its update holds the
bucket and way: ``flow_lookup`` covers its own slot (phases 0 to 2, on the
bucket alone), and ``cmd_hold`` covers the rest. Slots started while such a
write waits are counted, and at 32 no slot starts until the write has run.
Reads and credit returns do not wait, because ``ctx_engine`` keeps every copy
of a context word current.

Context update
~~~~~~~~~~~~~~

Every lookup slot reads all four context banks at the established bucket in
phase 1 and at the listening bucket in phase 2; the bank access register gives
these reads priority over everything but the table clear. An established hit's
word is kept in a four-entry queue of hits waiting for their update. A listening
hit's queue field is taken from the second read with its result.

Header facts wait in a four-entry queue until their frame's ``fend_t``. In the
cycle after it the frame verdict is formed: the error bits, good, the payload
length ``L`` (ip_end - payload_offset), the advance of rcv_next (``L+S+F``, or
1 for UDP), and the delivered length stripped (``L``, or up to the byte before
the FCS when the frame is cut) and whole (frame length - 4). Verdicts wait in
an eight-entry queue, enough for the four requests of the queue and the one in
its slot. A datagram's facts are formed the same way in the two cycles after
``dgram_info`` and wait in a four-entry queue; ``reasm`` has one datagram
between rejoin and ``dgram_done`` at a time.

The update stage takes the oldest result when its verdict (or datagram facts)
is in, checks the hit's word, registers the descriptor or the datagram answer,
and registers an accepted update's new word in the pending write register. The
pending write goes to its bank in the next cycle without a probe read. A
datagram with an l4 checksum error pulses ``EVENT_L4_CSUM_ERROR`` here, because
it has no ``fend_t``, in a cycle without a frame's pulse from ``csum_unit``.

A long frame probes at header time and updates after its last beat, and
datagrams and credit returns fall between packets, so a waiting word can see
another update of its entry. Every cycle the pending write is copied into each
waiting word of the same entry. A bank read takes the pending write, and the
write in the bank register, in place of the read data. The update stage does
not take a word while a write of its entry is pending, and an assertion checks
this. So each packet of an entry sees the word its predecessor wrote, whatever
the gap between probe and update.

A credit return reads its word in a free bank cycle, is kept current like a
waiting word, adds its credit (saturating at 0xFFFFF) in a cycle without a
result, and writes through the pending write register. A packet's update of the
same entry that is still waiting for its bank after one cycle in the pending
write register takes the credit into its own write instead, because a flow at
line rate has an update of its entry pending in every cycle without a result.
The return's copy holds the waiting word by then, so the merge uses the
return's own add and leaves the update stage's select as it was. A return that
meets a packet's update of the same entry is thus applied before or after it,
and takes no slot. An install's context word goes the same way, and is in the
bank before its key is written. A read takes its word with the same forwarding.

Commands, settings and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset ``flow_cmd`` writes zero at one bucket of every key macro and
context bank a cycle for 256 cycles. ``table_clear_busy`` falls one cycle after
the last write, and ``core_ready`` one cycle later.

The core takes a command when it is idle and ready, and copies its opcode, way,
bucket and DATA0-7 then. Commands run in steps:

.. table:: Command steps

   ========== ===================================================================
   Command    Steps
   ========== ===================================================================
   INSTALL    key check (read and compare), context write, key write
   REMOVE     key read, key word written back with valid clear
   READ       key read, context read
   CREDIT     context read, saturating add, context write
   others     settings written, or rejected, in the cycle taken
   ========== ===================================================================

``core_ack`` rises after the last step. A cfg reset, seen as a synchronous
input, drops the handshake. A command under way still completes from its copy
and returns to idle without an answer, and one not yet taken is never seen.

Settings sit behind clock gates, one for each local address register, one for
the hash key and one for the configuration. Hash key byte 0 (DATA0 bits 31:24)
is ``hash_key[319:312]``, and bit 127 of a local address is its first byte.
Each counter has its own clock gate, opened by its event.

Register slave
~~~~~~~~~~~~~~

``cfg_regs`` takes one transfer at a time. Its ready outputs are registers that
are high while the slave is free, so a transfer is taken in the first cycle it
is offered, also the first after a cfg reset. While the core is not ready, a
channel's ready rises only after an address below 0x100 (not CMD for a write)
has been seen on it. A write whose address and data are both in goes before a
read; a read goes before a write whose data has not come.

``core_ready`` falls only at the edge at which the core enters reset, too late
for a ready registered at the cfg_clk edge before it. Each ready is therefore
also gated by the core reset as the slave samples it (``core_rst_axil_n``),
unless the channel's address seen at the last cfg_clk edge was a cfg
register's, which for write data is also the address already taken. Data
behind a CMD address taken before the reset therefore waits, like the
address of a core-bound write, until the core is ready again.
``palmas_reset_port`` samples ``core_rst_n`` with two synchronizers on cfg_clk,
one from each edge, which between them sample the pin at every core_clk edge.
Their AND falls after the second core_clk edge with the pin low, like the
core's own synchronizer, whichever cfg_clk phase the reset comes in. The flop
that ends on the falling edge launches half a cfg_clk cycle before the readies
are sampled, and the 45% output budget leaves 62 ps after that half cycle, so
the clock tree stage clocks it from the cfg_clk pin through a buffer of its
own, about 280 ps ahead of the tree at SS. The core's first reset stage is clocked
from the core_clk pin the same way, so that it samples the pin before the
slave's first stages do and the slave never sees a core reset later than the
core.

A write to CMD and a read from 0x100 to 0x13C raise the request once the
previous acknowledge has fallen, and take the answer with the acknowledge, or
answer SLVERR if ``core_ready`` falls first. Other addresses from 0x100 up are
answered by the slave, but also wait for ``core_ready``. CMD_RESULT is cleared
when CMD is written. STATUS bit 1 is high while a request or its acknowledge
is, and while ``command_busy`` is, so it stays high after a cfg reset until a
command that the core had taken has ended.

``fbus_stage`` is a 288-bit register on fab_clk with a synchronous clear from
the synchronized fab reset, so it clears one edge after that reset asserts and
takes ``fbus_in`` again one edge after it is released. The interface manual
gives the edges against the reset port.

Reassembly
----------

``reasm`` checks each IPv4 fragment at header time, writes the data of those it
absorbs into the buffer as they leave the decision chain, settles each absorbed
fragment when its ``fend_t`` is in, and hands completed datagrams to lookup and
the payload to ``egress``. The unit's own records are in ``reasm_pkg``, which is
read after ``palmas_pkg``.

.. table:: Reassembly modules

   ============= ===============================================================
   Module        Job
   ============= ===============================================================
   reasm_check   header-time check in three stages, bypass list
   reasm_context one context's registers behind its own clock gate
   reasm_ring    absorbed fragments from check to retire, with their verdicts
   reasm_commit  settle and retire of the ring's fragments
   reasm_pages   page table, page allocation and release, free page count
   reasm_write   realignment of absorbed beats and buffer writes
   reasm_read    buffer reads for deliveries
   reasm_deliver delivery order, completion, rejoin, abort read-out
   reasm_timeout age of the open contexts
   ============= ===============================================================

Contexts
~~~~~~~~

A context holds claims: the units (8 bytes) of every fragment absorbed into it,
merged into at most four ranges at header time, before the fragment's verdict.
A bad fragment's claim is taken back when its verdict arrives. The
total comes with the claim of the last fragment, and the partial sum and
``last_committed`` with its settle. Every other field is written when the
context opens, so only the state is reset.

.. table:: Registers of one context

   ============== ==== =========================================================
   Field          Bits Content
   ============== ==== =========================================================
   state          3    free, open, complete, abort, release
   reason         3    abort reason of the read-out descriptors
   key            51   source, local index, identification, one bit for UDP
   ranges         92   four ranges, each valid, first and last unit (11 bits)
   claimed        16   datagram pages claimed
   total          15   total length in bytes
   flags          2    last fragment claimed, last fragment settled
   sum            16   partial one's-complement sum
   opened         16   tick count at the opening
   ============== ==== =========================================================

That is 214 registers a context. The rest of the unit holds about 2,700, the
largest parts being the ring, the write path's beat and line registers, the read
line and the delivery's descriptor.

Header-time check
~~~~~~~~~~~~~~~~~

The check runs in three stages, one cycle each, so that ``frag_valid`` is high
exactly three cycles after ``hdr_valid``.

.. table:: Check stages

   ===== ======================================================================
   Stage Work
   ===== ======================================================================
   a     candidate, key compare with every open context and the bypass list,
         extent in units (a carry-save step and a parallel-prefix adder), the
         malformed rules except the end past 65,535
   b     ranges, claimed pages and total of the matched context: inside,
         overlap, adjacency, ranges beyond, merged range, pages needed
   c     decision in the order of the interface manual, context change, ring
         and page queue pushes, ``frag_*`` registered
   ===== ======================================================================

The free context to open is chosen a cycle ahead, so one freed in that cycle is
used a cycle later. A fragment two cycles behind one of the same datagram takes
that one's context from the register of the last decision, which also holds
whether it aborted. One cycle behind, the stage b data would miss the other's
claim, so such a fragment is delivered whole. The header records of two
fragments are at least two cycles apart, because frame starts are four cycles
apart and a fragment's headers end in its second beat at the earliest, so this
case cannot arise at the ports. A fragment that would be absorbed while the ring
is full is delivered whole as well. The ring holds eight fragments, and the
egress holds no more than five frames between first beat and descriptor.

A fragment whose verdict is already bad in stage c changes no context, and the
pages that it took return to the free count in the next cycle. Otherwise stage c
keeps the fragment's claim, with the ranges that its merge replaced, until its
verdict, since no later fragment reaches stage c before that verdict. A bad
verdict restores those ranges, the claimed pages and the last-fragment flag,
frees a context that the fragment opened and gives back its pages, in time for
the next fragment's stage b.

Settle and retire
~~~~~~~~~~~~~~~~~

The ring keeps the absorbed fragments in arrival order. A verdict that arrives
while its fragment is still in the check stages travels with it. Fragments are
settled in order, each once its verdict is in:

* A good fragment adds its partial sum and, if it is the last fragment, sets
  ``last_committed``. The datagram is complete when one range covers all units
  up to the total and no later fragment of the context is unsettled.
* A bad fragment only moves the settle pointer, because the check has taken
  back its claim already.

A fragment retires once its data is written. Each step is loaded from the
ring, prepared from its context in a cycle in which stages b and c hold no
fragment of that context, and applied. Aborts found at header time
wait in a queue of their own until every fragment absorbed before them has
settled, so deliveries follow the order of the fragments that caused them.

Pages and buffer writes
~~~~~~~~~~~~~~~~~~~~~~~

The free page count counts pages not claimed by any context. The check claims
the pages that a fragment needs and pushes their mask to a queue, from which one
page a cycle is allocated ahead of the fragment's data. A context's release
counts its claimed pages back and clears its table entries. Pages given back by
a bad fragment leave the table in the same way, and what is left of its request
is dropped from the queue. Its beats write nothing from its verdict on.

An absorbed beat is rotated in 2-byte steps so that each byte sits at its
position in the line: frame byte ``p`` lands at datagram offset
``p + 8 * frag_offset - l4_offset``, and that offset is even. Each beat then
writes the words of the line that it completes, from the word cut by the beat
boundary on, and the words of the next line before the cut, one line in each
bank. The cut word takes its leading bytes from the previous beat. A flush cycle
after the last beat writes the cut word of the last line. Only words inside the
fragment's units are written, and the first beat, which holds headers only,
writes none. A read uses a cycle in which no word of its bank is written. Its
data is registered into the output line when egress can take it and is read
again otherwise.

Deliveries
~~~~~~~~~~

Completed and aborted contexts wait in a queue, in order, and each waits until
all of its fragments have retired. A complete datagram's first line gives the
ports, the sequence, the flags, the header length and the UDP checksum field.
The transport sum takes one term a cycle, and then ``rejoin`` and
``dgram_info`` go out together. Only one datagram is between rejoin and
``dgram_done`` at a time, so the context index in those records is carried
but not used to find the context. The descriptor and lines follow,
and the context is released. An aborted context delivers its ranges lowest
first, each after a cycle that picks it and one that builds its descriptor.
Once the last fragment has settled, no range goes past the total, so the range
whose last unit holds the final byte is the one that ends at the total. That
range takes its length from the total and sets ``last`` in its descriptor.

A 256-cycle prescaler advances a 16-bit tick count, which a context stamps when
it opens. One context is probed a cycle, and an expired one aborts in a cycle
in which stages b and c are empty and no commit step runs. A context does
not abort while a fragment that it absorbed is in the ring, from its check
until it retires, because a bad verdict frees a context that the fragment
opened and a good one may complete it. A fragment in stage a that matched an
aborting context is treated as a bypass hit.

Egress
------

The egress holds each frame's beats in the decision chain until the frame's
delivery is known, cuts the delivered bytes out of the beats, aligns them to
byte 0 of the payload stream, merges the reassembly deliveries and drives both
output streams.

Decision chain
~~~~~~~~~~~~~~

Beats from ``rx_ingress`` enter a four-entry buffer and then a chain of
12 stages. The whole chain moves on one clock gate enable, so it advances or
stalls as one. It stalls for three reasons only:

#. a frame's first beat is at the join (stage 10) and its plan is not ready,
#. a delivered frame's beat is at the exit (stage 11) while the payload buffer
   has no room or a reassembly delivery has the payload stream's turn,
#. a frame has started into the chain and its next beat has not arrived.

The last rule keeps every frame's beats in consecutive stages, so the join can
read the next two beats of its frame where they stand. It costs nothing at
line rate, because the MAC sends a frame's beats back to back.

A frame's plan is made from its ``hdr_t`` and its ``lookup_res_t`` (results
with ``datagram`` set are skipped), which wait in two 16-entry buffers until
both heads are there. The plan gives the delivery:

.. table:: Delivery of a frame

   ==================================== ============== ==================================
   Result                               Delivery       Bytes
   ==================================== ============== ==================================
   ``FRAG_ABSORB``                      absorbed       every beat to ``reasm``
   ``FRAG_DROP``                        none           none
   established hit, not a fragment      stripped       ``payload_offset`` to
                                                       min(``ip_end``, frame end - 4)
   any other                            whole          0 to frame end - 4
   ==================================== ============== ==================================

The window of a beat is the 32 bytes that its aligned output beat would hold.
The join sets each beat's window from the plan: the bytes the IP length still
allows, and the bytes before the FCS. The FCS may start up to two beats behind
the window's first byte (a window starting at byte 30 or 31 of a beat, and a
last beat of one or two bytes), so the join looks two stages back for the
frame's last beat and its byte count. The exit then sends at most one output
beat for each beat that leaves it, and the output ends where the smaller of the
two limits falls.

The plan of a frame whose headers end in beat 4 is ready about 13 cycles after
its first beat was accepted, which is when that beat reaches the join. Later
plans stall the chain, which the entry buffer and ``ingress_hold`` absorb.

Aligner and payload buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner takes the beat at the exit and the one behind it (for a reassembly
delivery, the two oldest lines), takes bytes at or past the start offset from
the first and the rest from the second, and rotates the result so that the
start offset lands in byte 0. Every output beat is full but the last, and its
``tkeep`` is contiguous. The result goes to an output register, which also
carries absorbed beats to ``reasm``, then to a two-entry buffer behind the
``pay_*`` port register.

Reassembly lines wait in a three-entry line buffer. The aligner needs two lines
at once and ``reasm_line_ready`` is a register, so three entries keep one line
a cycle. Lines that ``reasm`` sends past a delivery's last byte are dropped up
to the one marked ``reasm_line_last``.

Delivery order
~~~~~~~~~~~~~~

A 32-entry order buffer takes an entry for a frame when its result arrives and
says it is delivered, and one for a reassembly delivery when
``reasm_dsc_ready`` takes it. When both come in one cycle the frame goes first.
The descriptor side and the payload side read the buffer through their own
pointers, so a descriptor can leave before the payload ahead of it has ended.
Frame descriptors from ``ctx_engine`` come in frame order and wait in their
own buffer until their turn. A delivery of length 0 has an entry and a
descriptor, and no payload.

Buffers and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Egress buffers

   ==================== ======= ============================================================
   Buffer               Entries Reason
   ==================== ======= ============================================================
   entry                4       two beats still arrive after ``ingress_hold`` rises, because
                                ``rx_ingress`` registers ``mac_tready``; hold rises at 2
   header, result       16      every frame with a beat in the entry buffer or chain
   frame descriptor     6       frames from first beat to descriptor hand-over; hold rises
                                at 5, and 64-byte frames at line rate keep 3 open
   reassembly           2       descriptors and payload starts taken but not yet sent
   payload              2 + 1   one beat a cycle with the output register counted in
   descriptor           1 + 1   one descriptor a cycle, the mover pushing straight into it
   line                 3       two lines read at once behind a registered ready
   order                32      16 frames and 3 reassembly deliveries at most
   ==================== ======= ============================================================

``ingress_hold`` is the OR of ``queue_almost_full`` and a register that is set
when the entry buffer will hold two beats or more, or when five frames or more
are between their first beat and the hand-over of their descriptor. Neither
condition waits on a beat that the hold keeps out, so a hold inside a frame
cannot lock the chain.

Descriptor path
~~~~~~~~~~~~~~~

A frame descriptor that arrives in cycle ``X`` is in the frame descriptor
buffer in ``X+1``, where it is moved past the order check into the empty port
buffer's register, and ``dsc_tvalid`` is high in ``X+2``. With the descriptor
at ``L+9`` that is ``L+11``, one cycle inside the limit.

Clock gating and reset
----------------------

Clock gates (``palmas_clock_gate``) stop the decision chain, the reassembly
context registers, the header field registers and the settings when they hold.
Each gate's enable is ORed with the reset of its domain, so a gated register
takes its synchronous reset. Each domain's reset comes from a
``palmas_reset_sync``, whose two flops sample the reset port without a clear of
their own, and every other register resets synchronously.
