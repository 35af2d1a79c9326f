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
(``hdr_t``) a frame. ``flow_hash`` turns it into a lookup request
(``lookup_req_t``), and ``reasm`` checks fragments against its contexts. The
lookup pipeline (``flow_lookup``) probes the key macros and gives one lookup
result (``lookup_res_t``) a request, in request order. ``rx_fcs`` and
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
   flow_hash    Toeplitz hashes, buckets, lookup requests (frames and       core
                reassembled datagrams)
   flow_lookup  request queue, slot scheduler, key macros, two probes a     core
                slot, command access to the key macros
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

   ============== =========== ==================== ==========================
   Record         From        To                   When
   ============== =========== ==================== ==========================
   beat_t         rx_ingress  rx_fcs, hdr_extract, each accepted beat, the
                              csum_unit, egress    cycle after acceptance
   hdr_t          hdr_extract flow_hash, reasm,    once a frame, at most 2
                              csum_unit, egress,   cycles after the beat that
                              ctx_engine           completes the headers, and
                                                   never after the frame's
                                                   fend_t
   lookup_req_t   flow_hash   flow_lookup          1 cycle after hdr_t, or
                                                   for a datagram when the
                                                   input is free
   frag result    reasm       flow_lookup          at most 3 cycles after the
                                                   fragment's hdr_t
   lookup_res_t   flow_lookup ctx_engine, egress   one a request, in order
   fend_t         csum_unit   ctx_engine, reasm    at most 4 cycles after the
                                                   last beat
   descriptor     ctx_engine  egress               frames that are delivered
   datagram done  ctx_engine  reasm                each reassembled datagram
   reasm delivery reasm       egress               descriptor, then lines
   ============== =========== ==================== ==========================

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
use the cycles that packets leave free. A command waits while a packet between
its probe and its update holds the same bucket and way, and an install or
remove that has waited 32 slots blocks new probes until it has run.

Reassembly buffer
~~~~~~~~~~~~~~~~~

The 16 KB buffer is 512 lines of 32 bytes, in two banks of four 256x64 macros.
Line ``n`` is in bank ``n mod 2``, at address ``n / 2``. A line holds four
64-bit words, one in each macro of its bank, so a fragment (offsets and lengths
in multiples of 8 bytes) writes whole words. Because a beat of fragment data
covers parts of two consecutive lines, it writes one line in each bank in the
same cycle. Pages are 1 KB (32 lines). Each context maps the 16 pages of its
datagram's first 16 KB to buffer pages through its own page table, and pages
come from one free list.

Clock gating and reset
----------------------

Clock gates (``palmas_clock_gate``) stop the decision chain, the reassembly
context registers, the header field registers and the settings when they hold.
Each gate's enable is ORed with the reset of its domain, so a gated register
takes its synchronous reset. Each domain's reset comes from a
``palmas_reset_sync``, and every other register resets synchronously.
