Palmas-TOE interface
====================

This manual specifies everything that can be seen at the ports and registers of
``palmas_toe``. A testbench that follows it needs no other document. Times are
in cycles of the clock that the interface runs on.

Ports
-----

.. table:: Clocks, resets and test

   ============== ===== ===== =========================================================
   Port           Dir   Width Description
   ============== ===== ===== =========================================================
   core_clk       in    1     packet path clock, 0.8695 ns (base), 0.840 ns (ECO)
   core_rst_n     in    1     core reset, active low
   cfg_clk        in    1     register clock, core_clk divided by two, rising edges aligned
   cfg_rst_n      in    1     register reset, active low
   fab_clk        in    1     pass-through clock, 1.0 ns, asynchronous to the others
   fab_rst_n      in    1     pass-through reset, active low
   scan_en        in    1     scan shift enable, 0 in functional mode
   test_mode      in    1     bypasses the reset synchronizers, 0 in functional mode
   scan_in        in    16    scan chain inputs
   scan_out       out   16    scan chain outputs (low in the RTL, driven after stitching)
   ============== ===== ===== =========================================================

.. table:: MAC receive stream (AXI4-Stream slave, core_clk)

   ============== ===== ===== =========================================================
   Port           Dir   Width Description
   ============== ===== ===== =========================================================
   mac_tdata      in    256   frame bytes, byte ``i`` of a beat in bits ``8i+7:8i``
   mac_tkeep      in    32    byte enables, all ones except on the last beat
   mac_tlast      in    1     last beat of a frame
   mac_tuser      in    1     on the last beat: the MAC found the frame bad
   mac_tvalid     in    1     beat valid
   mac_tready     out   1     beat accepted when high together with mac_tvalid
   ============== ===== ===== =========================================================

.. table:: Payload stream (AXI4-Stream master, core_clk)

   ============== ===== ===== =========================================================
   Port           Dir   Width Description
   ============== ===== ===== =========================================================
   pay_tdata      out   256   payload bytes, byte ``i`` in bits ``8i+7:8i``
   pay_tkeep      out   32    contiguous from byte 0, all ones except on the last beat
   pay_tlast      out   1     last beat of a payload packet
   pay_tvalid     out   1     beat valid
   pay_tready     in    1     beat taken when high together with pay_tvalid
   ============== ===== ===== =========================================================

.. table:: Completion descriptor stream (AXI4-Stream master, core_clk)

   ============== ===== ===== =========================================================
   Port           Dir   Width Description
   ============== ===== ===== =========================================================
   dsc_tdata      out   128   one descriptor a transfer
   dsc_tvalid     out   1     descriptor valid
   dsc_tready     in    1     descriptor taken when high together with dsc_tvalid
   ============== ===== ===== =========================================================

.. table:: Registers (AXI4-Lite slave, cfg_clk)

   ============== ===== ===== =========================================================
   Port           Dir   Width Description
   ============== ===== ===== =========================================================
   axil_awaddr    in    12    write address (byte address, bits 1:0 ignored)
   axil_awvalid   in    1
   axil_awready   out   1
   axil_wdata     in    32
   axil_wstrb     in    4     byte strobes, see below
   axil_wvalid    in    1
   axil_wready    out   1
   axil_bresp     out   2     OKAY (0) or SLVERR (2)
   axil_bvalid    out   1
   axil_bready    in    1
   axil_araddr    in    12    read address
   axil_arvalid   in    1
   axil_arready   out   1
   axil_rdata     out   32
   axil_rresp     out   2     OKAY (0) or SLVERR (2)
   axil_rvalid    out   1
   axil_rready    in    1
   ============== ===== ===== =========================================================

The slave has no AWPROT or ARPROT inputs. Write strobes are honoured on the
command data registers and ignored elsewhere, where a write takes all four bytes.

.. table:: Host read-data pass-through (fab_clk)

   ============== ===== ===== =========================================================
   Port           Dir   Width Description
   ============== ===== ===== =========================================================
   fbus_in        in    288   read data to the transmit slice, from the north
   fbus_out       out   288   the same data one fab_clk cycle later, to the south
   ============== ===== ===== =========================================================

``fbus_out`` is ``fbus_in`` delayed by exactly one rising edge of ``fab_clk``.
A fab reset clears the stage like the rest of the domain (see Resets), counted
in rising edges of ``fab_clk`` at which ``fab_rst_n`` is sampled:

.. table:: Pass-through across a fab reset

   =========================================== ==================================
   Rising edge of ``fab_clk``                  ``fbus_out`` after it
   =========================================== ==================================
   first and second with ``fab_rst_n`` low     ``fbus_in`` at that edge
   third and later with ``fab_rst_n`` low      zero
   first and second with ``fab_rst_n`` high    zero
   third and later with ``fab_rst_n`` high     ``fbus_in`` at that edge
   =========================================== ==================================

The first word after a reset is therefore the one on ``fbus_in`` at the third
rising edge with ``fab_rst_n`` high, and no word from before the reset
follows it. The transmit slice is expected to be reset from the same fab
reset through a two-flop synchronizer of its own, so ``fbus_out`` is zero in
every cycle in which that slice is in reset, and the first edge at which it
runs again takes this first word. A run of one or two edges, low or high, may
be missed, and ``fbus_out`` may then carry either zero or the word.

Frames in
---------

A frame is the Ethernet frame from the destination address to the FCS,
inclusive. The MAC presents it in beats of 32 bytes. Every beat but the last has
all 32 bytes valid, and the last beat has ``mac_tkeep`` contiguous from byte 0
(1 to 32 bytes). ``mac_tuser`` is read on the last beat only. A frame is at
most 65,535 bytes long, because lengths are 16-bit fields. The block does not
check this limit, and what it delivers for a longer frame is not specified.

``mac_tready`` is a registered output. It is low while the core reset is
asserted, during the table clear that follows it, when the block's buffers are
full, and to keep frame starts at least four cycles apart. A beat that
arrives while ``mac_tready`` is low simply waits, as AXI4-Stream requires. The
first beat accepted after a core reset is taken as the start of a frame, so
the MAC must restart at a frame boundary when the core reset ends.

Parsing
~~~~~~~

Frames are classified from their headers as follows. Offsets are bytes from
the start of the frame.

#. The Ethernet type is at offset 12. If it is 0x8100, one VLAN tag is taken
   and the type is read again at offset 16. Any other tag type, including a
   second 0x8100, makes the frame non-IP.
#. Type 0x0800 with IP version 4 and an IHL of at least 5 is IPv4. The header
   is IHL times 4 bytes long (options allowed). Its header checksum is
   checked.
#. Type 0x86DD with IP version 6 is IPv6. The next header must be TCP (6) or
   UDP (17), otherwise the frame is ``other`` (this covers every extension
   header, the fragment header included).
#. An IPv4 datagram with MF set or a non-zero fragment offset is a fragment.
   Its transport header is not parsed, so its l4 field follows the protocol
   field and its sequence is 0.
#. The transport header starts after the IP header. TCP needs a data offset of
   at least 5 and a header of that length inside the IP payload. UDP needs 8
   bytes. A TCP or UDP header that fails this, and other IPv4 protocols, make
   the frame ``other``.
#. The IP payload ends at IP start plus the IPv4 total length, or at IP start
   plus 40 plus the IPv6 payload length. Bytes between that end and the FCS
   are padding.

The headers of a frame are its Ethernet header with the VLAN tag, its IP header
and, except in a fragment, its transport header. A header that does not end
before the FCS is not taken and gives the length error: a frame cut inside its
Ethernet or IP header is non-IP, and one cut inside its transport header is
``other``.

Every IP address is handled in its IPv6 form. An IPv4 address ``a.b.c.d`` is
mapped to ``::ffff:a.b.c.d``. The destination address is compared with the four
local address registers. The lowest enabled register that equals it gives the
local index (0 to 3). A destination that matches none is a local miss.

Frame errors
~~~~~~~~~~~~

.. table:: Errors, reported in the descriptor

   ===================== ===========================================================
   Error                 Condition
   ===================== ===========================================================
   fcs                   CRC-32 over the frame, FCS included, does not give the residue
   mac                   ``mac_tuser`` was set on the last beat
   length                frame shorter than 64 bytes, a header cut by the end of
                         the frame, or the IP payload end lies beyond the last
                         byte before the FCS
   ip checksum           IPv4 header sum is not 0xFFFF (one's complement)
   l4 checksum           TCP or UDP sum with the pseudo-header is not 0xFFFF
   ===================== ===========================================================

A frame with none of these errors is good. The transport sum covers the
pseudo-header and the bytes from the transport header to the IP payload end,
never the padding. The length in the pseudo-header is the IP payload length,
and the UDP length field is not read. A UDP checksum field of zero over IPv4
means no checksum, and the sum is not checked. Over IPv6 it is an l4 checksum
error. The l4 checksum is not checked on fragments (the reassembled datagram is
checked instead), on ``other`` frames, or when the length error is set.

A length error is found at header time when the frame ends in the beat that
holds the last byte of its headers, or in an earlier beat. Any other length
error is found at the end of the frame.

Flow table
----------

The table has 256 buckets of four ways. Each way of each bucket holds one entry:
a 128-bit address word, a 64-bit key word and a 64-bit context word.

.. table:: Key word

   ======= ============ ======================================================
   Bits    Field        Description
   ======= ============ ======================================================
   63      valid        entry in use
   62      listening    0 established, 1 listening
   61:60   local_index  local address register (0 to 3)
   59:52   protocol     6 (TCP) or 17 (UDP)
   51:36   local_port   destination port of received packets
   35:20   remote_port  source port of received packets (ignored when listening)
   19:0    flow_tag     returned in every descriptor of the flow
   ======= ============ ======================================================

The address word holds the remote address (the packets' source) in IPv6 form.
It is ignored for listening entries.

.. table:: Context word

   ======= ============ ======================================================
   Bits    Field        Description
   ======= ============ ======================================================
   63:32   rcv_next     next expected TCP sequence number (UDP: datagrams accepted)
   31:12   credit       buffer credit in bytes
   11:4    queue        host queue, returned in every descriptor of the entry
   3       reserved     kept as written
   2       no_credit    metal revision 1.2 only, see Credit bypass
   1       no_seq       1 skips the TCP sequence check
   0       fin_seen     set when a FIN is accepted
   ======= ============ ======================================================

Hash
~~~~

The hash is a 32-bit Toeplitz hash with the 320-bit hash key ``K`` (``K[0]`` is
the most significant bit of hash key byte 0). For an input string ``b`` of 288
bits, bit ``b[i]`` set XORs key bits ``K[i]`` to ``K[i+31]`` (``K[i]`` as the
most significant) into the result. The two strings, each sent most significant
byte first in network order, are:

.. table:: Hash inputs

   =========== ===================================================================
   Probe       Input string
   =========== ===================================================================
   established source address (128), destination address (128), source port (16), destination port (16)
   listening   zero (128), zero (118) then protocol (8) then local index (2), zero (16), destination port (16)
   =========== ===================================================================

Addresses are in their IPv6 form. The bucket of a probe is bits 7:0 of its
hash. The established hash is returned in the descriptor. Software installs an
established entry in the bucket of its established hash and a listening entry
in the bucket of its listening hash, computed with the same key.

Lookup
~~~~~~

A frame is looked up when it is IPv4 or IPv6 TCP or UDP, not a fragment, has
a local index and has no length error found at header time. Two probes are
made. The established probe compares every field of every valid established
way of its bucket: remote address, local index, protocol, local port and remote
port. The listening probe compares local index, protocol and local port of the
valid listening ways of its bucket. An established hit wins over a listening
hit. A miss is a frame that is looked up and hits neither. The install command
keeps at most one entry of each type for a key.

Context update
~~~~~~~~~~~~~~

After the last beat of an established hit, its context word is read, checked
and written back. The payload length ``L`` is the transport payload length from
the IP header. ``S`` and ``F`` are the SYN and FIN flags (0 for UDP).

.. table:: Update outcome (status field of the descriptor)

   ================ =================================================================
   Status           Condition and action
   ================ =================================================================
   error (0)        frame not good: nothing changes
   accepted (1)     good, TCP sequence equals rcv_next (or no_seq set, or UDP), and
                    ``L`` is at most credit: rcv_next += ``L+S+F`` (TCP) or 1 (UDP),
                    credit -= ``L``, fin_seen is set by F
   sequence (2)     good TCP with sequence not equal to rcv_next: nothing changes
   credit (3)       good, sequence right, ``L`` over credit: nothing changes
   ================ =================================================================

The next packet of the same entry sees the written context. Listening hits,
misses and every other frame leave the table as it is.

Credit bypass
~~~~~~~~~~~~~

In the metal revision 1.2, bit 2 of the context word is ``no_credit``. An update
of an entry with ``no_credit`` set is accepted when the frame or reassembled
datagram is good and its sequence is right, whatever its ``L``, and leaves
credit as it is. The credit status (3) is never given for it. rcv_next and
fin_seen change as for any accepted update, a CREDIT command still adds with
saturation, and a credit return that meets a packet's update of the entry is
added once. An entry with the bit clear is updated by the table above. The
base and ECO revisions keep bit 2 as a reserved bit, which is written and read
back as written and changes no update.

Deliveries
----------

Each frame, reassembled datagram and read-out range that reaches the host is a
delivery: one descriptor, and one payload packet when its length is not zero.
Descriptors and payload packets leave in the same order.

.. table:: Payload of a delivery

   ================================= ================================================
   Delivery                          Payload bytes
   ================================= ================================================
   frame of an established hit       transport payload: from the end of the transport
                                     header to the IP payload end (no headers,
                                     padding or FCS)
   any other frame                   the whole frame without its 4 FCS bytes
   reassembled datagram, established transport payload of the datagram
   reassembled datagram, otherwise   the IP payload of the datagram (transport
                                     header and data)
   read-out range                    the held IP payload bytes of the range
   ================================= ================================================

When a frame ends early, the payload stops at the last byte before the FCS,
and the length field gives what was sent. A frame of four bytes or less has
no payload packet.

Descriptor
~~~~~~~~~~

.. table:: Descriptor of a frame (kind 0) or reassembled datagram (kind 1)

   ======== ============= =============================================================
   Bits     Field         Description
   ======== ============= =============================================================
   127:124  kind          0 frame, 1 reassembled datagram
   123      stripped      payload is the transport payload
   122:121  hit           0 miss or not looked up, 1 established, 2 listening
   120:119  l3            0 other, 1 IPv4, 2 IPv6
   118:117  l4            0 other, 1 TCP, 2 UDP
   116      vlan          type 0x8100 at offset 12 in a frame of at least 18 bytes,
                          also when the FCS cuts the tag
   115      fcs_error
   114      mac_error
   113      length_error
   112      ip_csum_error
   111      l4_csum_error
   110      fragment      an IPv4 fragment delivered whole
   109:108  status        update outcome, 0 where no update ran
   107:100  queue         context queue on a hit, else the miss queue setting
   99:80    flow_tag      from the key word on a hit, else 0
   79:48    hash          established hash, 0 when not looked up
   47:16    sequence      TCP sequence number, 0 for others
   15:0     length        payload bytes of this delivery
   ======== ============= =============================================================

For a reassembled datagram the l3 field is IPv4, vlan and fragment are 0, the
error bits other than l4_csum_error are 0, and the sequence is that of the
first fragment.

.. table:: Descriptor of a read-out range (kind 2)

   ======== ============= =============================================================
   Bits     Field         Description
   ======== ============= =============================================================
   127:124  kind          2
   123:121  reason        1 overlap, 2 second last fragment, 3 fifth range,
                          4 no page, 5 timeout
   120:113  protocol
   112:111  local_index
   110:95   ident         IPv4 identification
   94:63    source        IPv4 source address
   62:47    offset        first byte of the range in the IP payload
   46       last          the range ends at the total length (its last
                          fragment is held)
   45:16    zero
   15:0     length        bytes of the range, which are the payload
   ======== ============= =============================================================

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The block takes one frame start every four cycles and 256 bits every cycle.
Without backpressure and without pending reassembly deliveries, the
descriptor of a frame is valid at most 12 cycles after the cycle in which its
last beat was accepted, or four cycles after the previous descriptor, whichever
is later. Only a frame of one beat that ends one to three cycles after the
previous frame can take the second bound.

Reassembly
----------

IPv4 TCP or UDP fragments with a local index are reassembled when reassembly is
enabled. While it is disabled, every fragment is delivered whole and open
contexts are left as they are: they keep ageing, and fragments match them again
once reassembly is enabled. A context is matched by source address, local
index, identification and protocol. There are ``REASM_CONTEXTS`` contexts (4 in
this revision) and a 16 KB buffer in 1 KB pages. Offsets and lengths are in
bytes of the IP payload.

A fragment is checked at header time against its context, in this order:

#. It matches the bypass list: delivered whole.
#. It is malformed (a fragment without data, whose IP total length is not
   above its header length, a non-last fragment whose length is not a multiple
   of 8, a first fragment that does not hold its whole transport header, a
   first TCP fragment with a data offset below 5, an end past 65,535, a length
   error found at header time): delivered whole.
#. It matches a context and lies wholly inside a held range: dropped as a
   duplicate.
#. It matches a context and partially overlaps a held range, is a second last
   fragment, ends past the known total length, needs a fifth range, ends past
   16 KB or needs a page when none is free: the context aborts, with that
   reason, and the fragment is delivered whole.
#. It matches no context, and no context is free, or it ends past 16 KB, or no
   page is free for it: delivered whole, and no context is opened.
#. Otherwise it is absorbed into its context (a new one is opened if none
   matches).

A fragment needs one page for each 1 KB piece of the datagram's IP payload
(offset divided by 1024) that its bytes touch and its context does not yet
hold, and it finds no page when fewer pages than that are free.

The abort reason is the first of these that applies: a partial overlap
(reason 1); a second last fragment, an end past the known total length, or a
last fragment that ends before a held byte (reason 2); a fifth range (reason
3); an end past 16 KB or no free page (reason 4).

A fragment is good when it has no FCS error, no mac_tuser, no IP header
checksum error and no length error. An absorbed fragment that turns out not to
be good is dropped, and its context is left as before, so a context that it
opened is freed again. The context and pages that a bad fragment opened or took
are free at the next fragment's check. A good one adds its new bytes to the
received length, merges its range with adjacent ones, and adds its data's
one's-complement sum to the context's partial sum.

An abort is decided at header time, before the fragment's verdict, so a
fragment that later turns out bad can still abort its context. Nothing is lost
by it: the held ranges are read out, and the bad fragment itself is delivered
whole with its error bits. A last
fragment (MF clear) sets the total length. A fragment is checked against every
fragment absorbed before it. The frame checks of a fragment end within four
cycles of its last beat, before the check of the next frame's fragment needs
them, so the outcome of every earlier fragment is known at that check, and a
bad fragment's bytes are never held when the next fragment is checked.

When the received length equals the total length, the datagram is looked up
like a frame (ports and sequence from the first fragment's transport header),
its transport checksum is checked from the partial sum and the pseudo-header,
and it is delivered as kind 1. An established hit updates the context as a
frame does, with the datagram as the segment.

An aborted context delivers each held range as a kind 2 delivery, in ascending
offset, then frees its pages. Its datagram (source, local index,
identification, protocol) enters the four-entry bypass list, replacing the
oldest entry. A context whose age reaches the timeout setting ``T`` (in units
of 256 cycles, 0 for never) aborts with reason timeout. The age is counted on a
free-running 256-cycle tick from the header-time check of the fragment that
opened the context (four cycles after the beat that completes its headers), so
the abort comes between ``T-1`` and ``T`` units after that check, later by up
to ``REASM_CONTEXTS`` cycles and the cycles in which other fragments are
checked or committed. A context does not abort while a fragment that it
absorbed is between its check and its commit (verdict in and data written).
Once the last such fragment is committed, the context aborts if it is still
open. A completed context never times out, however long its deliveries wait.

A completed or aborted context matches no later fragment, so a fragment of the
same datagram that follows the completing one opens a new context. Its context
and pages are free again once its deliveries have been read out of the buffer,
which can be well before the host takes them, and at the latest two cycles
after the last payload beat of its last delivery is taken. A fragment that
arrives before then can still find them taken.

Order
~~~~~

Frame deliveries leave in arrival order. Reassembly deliveries leave in the
order their contexts completed or aborted, and the ranges of one context in
ascending offset. Between these two sequences the order is free: a reassembly
delivery enters at a packet boundary, ahead of or behind frames that arrived
after the fragment that triggered it. Fragments of one datagram are handled in
arrival order. The context update of a reassembled datagram and that of a frame
of the same entry that arrived after the datagram's last fragment can happen in
either order.

Registers
---------

Registers are 32 bits on word addresses. Addresses below 0x100 are in the cfg
domain. Addresses from 0x100 up, and a write to CMD, reach the core and are
core-bound.

.. table:: Register map

   ======= ============= ====== =======================================================
   Address Name          Access Description
   ======= ============= ====== =======================================================
   0x000   ID            RO     0x544F4531
   0x004   PARAMS        RO     7:0 REASM_CONTEXTS, 15:8 ways (4), 23:16 buckets - 1 (255)
   0x008   STATUS        RO     0 core ready (out of reset, table clear done), 1 command
                                running in the core, also one whose response a cfg
                                reset dropped
   0x010   CMD           RW     write starts a command: 3:0 opcode, 5:4 way or index,
                                15:8 bucket. Reads the last value written.
   0x014   CMD_RESULT    RO     0 done, 1 rejected, 3:2 reason (1 way in use,
                                2 duplicate key, 3 unknown opcode)
   0x020   DATA0-DATA9   RW     command data, 0x020 to 0x044
   0x060   RESULT0-7     RO     read result, 0x060 to 0x07C
   0x100   counters      RO     0x100 to 0x13C, see below (core-bound)
   ======= ============= ====== =======================================================

A read of an unmapped address returns SLVERR with zero data. A write to an
unmapped address returns SLVERR. A write to a read-only register is ignored
and returns OKAY.

.. table:: Commands

   ====== ============ ================================================================
   Opcode Name         Action
   ====== ============ ================================================================
   1      INSTALL      entry (bucket, way) := address DATA0-3 (DATA0 bits 31:0),
                       key word DATA4-5, context DATA6-7, valid forced to 1. Rejected
                       if the way is valid (reason 1) or another valid way of the
                       bucket has the same type and the same compared fields (reason 2).
   2      REMOVE       clears valid of (bucket, way)
   3      READ         RESULT0-3 := address, RESULT4-5 := key word, RESULT6-7 := context
   4      CREDIT       credit of (bucket, way) += DATA0 bits 19:0, saturating at 0xFFFFF
   5      SET_LOCAL    local address register ``way`` := DATA0-3, enable := DATA4 bit 0
   6      SET_KEY      hash key := DATA0 to DATA9, key byte 0 in DATA0 bits 31:24
   7      SET_CONFIG   DATA0 bit 0 reassembly enable, DATA0 bits 15:8 miss queue,
                       DATA1 bits 15:0 reassembly timeout
   ====== ============ ================================================================

Any other opcode is rejected with reason 3. A write to CMD clears CMD_RESULT,
and CMD_RESULT bit 0 is set when the command finishes, whether it was rejected
or not. After a command caught by a core reset, CMD_RESULT reads 0. Values of
more than one register are in ascending order of significance: DATA0, DATA4,
DATA6, RESULT0, RESULT4 and RESULT6 hold bits 31:0 of the address, key word and
context. Bit 127 of an address is its first byte, so DATA3 and RESULT3 hold its
first four bytes.

The write response of CMD comes once the command has taken effect: OKAY, or
SLVERR when a core reset caught it. A core reset catches a command when the
core enters reset (the third rising edge with ``core_rst_n`` low) after the
write to CMD was taken and before the rising edge that sets ``axil_bvalid``. A
response set at that edge or earlier is OKAY, and CMD_RESULT then holds the
command's result. A frame whose first beat is accepted after that response sees
the command. For frames already inside the block the order is free. A credit
return that meets a packet's update of the same entry is added to it, so credit
is never lost. READ, CREDIT and the settings commands never wait for packets to
finish. SET_KEY takes effect in a cycle between two packets' hashes, at most
four core_clk cycles after it starts, so that each packet's buckets and hash
come from one key. The write response of these commands comes at most 32
cfg_clk cycles after the slave has taken the write to CMD (counted from the
rising edge at which the write is taken to the first rising edge at which
``axil_bvalid`` is high).

An INSTALL or REMOVE waits while a packet between its lookup and its context
update holds the entry, and while the lookup of a packet whose established
bucket is the entry's bucket is under way. Once 32 lookup slots (one for each
frame or datagram) have started during the wait, no further slot starts until
it has run. Its write response comes at most 32 cfg_clk cycles after the wait
ends, or after the write to CMD was taken when it does not wait.

After a core reset every setting holds zero: local addresses disabled, hash key
zero, reassembly disabled, timeout 0, miss queue 0.

.. table:: Counters (32 bits, wrapping)

   ======= ====================================================================
   Address Counts
   ======= ====================================================================
   0x100   frames accepted
   0x104   frames with fcs_error
   0x108   frames with mac_error
   0x10C   frames with length_error
   0x110   frames with ip_csum_error
   0x114   frames or datagrams with l4_csum_error
   0x118   established hits
   0x11C   listening hits
   0x120   misses
   0x124   fragments absorbed
   0x128   datagrams reassembled
   0x12C   contexts aborted
   0x130   duplicate fragments dropped
   0x134   absorbed fragments dropped as not good
   0x138   descriptors sent
   0x13C   payload packets sent
   ======= ====================================================================

Every frame whose last beat is accepted counts once in 0x100 and in each error
counter of its errors, fragments included. The hit and miss counters count
lookups of frames and reassembled datagrams alike. A fragment counts in 0x124
when it is absorbed at header time, and again in 0x134 when it turns out not
to be good.

Transfers
~~~~~~~~~

The slave carries out one transfer at a time. A write needs both its address
and its data. The slave may accept a write's address and data and a read's
address in the same cycle, and then carries out the write first, so a read of
the same address returns the new value. A read whose address was taken before
a write's data is carried out first. The response to a transfer is held until
the master takes it.

Resets
------

Each domain has its own reset port, asynchronous to every clock. Two flops of
the domain's clock sample it, so the domain's logic enters reset at the third
rising edge at which the port is low, and leaves it at the third at which the
port is high. The clock must run while the port is low, and a pulse must last
at least three cycles of the clock. No port accepts a transfer while the logic
behind it is in reset.

.. table:: A reset of one domain alone

   ======= =======================================================================
   Reset   Effect
   ======= =======================================================================
   core    Frames, deliveries, reassembly contexts and settings are lost, and the
           counters read zero. ``mac_tready``, ``pay_tvalid`` and ``dsc_tvalid``
           fall at the second rising edge of core_clk with ``core_rst_n`` low, and
           so do ``axil_awready``, ``axil_wready`` and ``axil_arready`` for a
           core-bound transfer, so no transfer takes place at the third, at which
           the core enters reset. After the reset the table is cleared: zero is
           written to every word of every way, so a way never installed reads zero
           throughout. The first beat can be taken at the 258th rising edge after
           the one at which the core leaves reset, and STATUS bit 0 reads 1 from
           that edge on. Until then the slave accepts no core-bound transfer (its
           ready stays low for it), and one offered meanwhile is accepted two or
           three core_clk cycles after that edge. A command caught by the reset is
           answered with SLVERR. Transfers to cfg registers go on: after the
           second edge and until then, a read or write address is taken a
           cfg_clk cycle after it is first offered, and write data no earlier
           than its address.
   cfg     The transfer in progress ends without a response, and the cfg registers
           (DATA, RESULT, CMD, CMD_RESULT) are cleared. A command not yet taken by
           the core is dropped. A command that the core has already taken still
           runs, with STATUS bit 1 set until it ends, but its response is dropped,
           so it writes neither CMD_RESULT nor RESULT. A command written before
           then waits for it, and its response bound counts from that end. The
           packet path is not affected.
   fab     ``fbus_out`` is zero, from and to the edges that the pass-through
           table gives. Nothing else is affected.
   ======= =======================================================================

The host side of the payload and descriptor streams is expected to be reset
with the core. After a cfg reset the AXI4-Lite slave accepts a transfer at the
rising edge at which the cfg logic leaves reset when the core is ready, and a
transfer to a cfg register one cfg_clk cycle later when it is not.
