Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a
concrete case, and the plan was changed as the fix says. The last column names
the test or run that covers it. Bench runs are the ``+test=`` runs of the
top-level testbench. DR-12 to DR-17 came from a second reading of the plan
against the requirements, after the first full pass. DR-18 to DR-20 came from
a review of the clock plan's change in r21 (SRAMs clocked ahead of their
registers, cfg_clk balanced at FF, hold repaired on routes only), worked
through on the sign-off reports of r22 and the ECO's round 1. DR-21 to DR-24
came from a reading of the plan for area recovery in the flow hash after
release 1.0, against the requirements and the project's manuals. DR-25 to
DR-29 came from a review of revision 1.1 before its release, against the
requirements and the project's manuals. DR-30 to DR-34 came from a reading of
the plan for release 1.2 (spare cells in the base layers, and the credit
bypass made in metal alone on the routed ECO revision) against the
requirements, the project's manuals and the scripts of release 1.1. DR-35 to
DR-38 came from a review of the change that holds the AXI4-Lite readies low
for core-bound transfers from the edge at which the core enters reset,
worked through on its RTL in scratch benches and on its layout's timing,
against the requirements and the project's manuals.

.. table:: Findings

   ===== ======================================= ======== ========================================= ===================================
   ID    Failing case                            Severity Fix                                       Covered by
   ===== ======================================= ======== ========================================= ===================================
   DR-1  The decision chain chose strip or whole high     Strip or whole uses header-time facts     bench run ``long``: 1,518-byte
         at its end, after FCS and checksums.             only. FCS, checksum and sequence results  frames of one flow back to back
         A 1,518-byte frame reaches the chain's           go in the descriptor. The context update  without backpressure, and a long
         end at cycle 10 and its verdict at               runs after the last beat, so a bad frame  frame with a bad FCS in its last
         about 49, so the chain stalls and the            never advances its flow.                  beat that leaves rcv_next unchanged
         frame never finishes.
   DR-2  Listening entries sat in the bucket of  high     A second probe a slot at the bucket       bench run ``mixed``: SYNs from 64
         the full 5-tuple hash, which depends on          hashed from local index, local port and   remote address and port pairs hit
         the remote fields they wildcard. A SYN           protocol. Listening entries are           one listener; a packet matching
         from a new client finds the listener             installed there. An established hit wins. both entry types takes the
         with probability 1/256.                                                                    established one
   DR-3  Slots on a fixed four-cycle grid gave a high     The scheduler starts a slot on demand     bench run ``sustained``:
         lone frame a descriptor 13 to 14 cycles          when idle. Probes run at header time and  descriptor_latency over frames
         after its last beat.                             the update after the last beat.           starting in every phase modulo 4
   DR-4  A credit return to a flow in every slot medium   A credit return that matches a packet in  bench run ``sustained``: credit
         waited 32 slots and then took a slot:            its update is added in that packet's      returns every 32 packets hold 4.0
         4.125 cycles a packet.                           check stage. Other commands wait only on  cycles a packet, final credit read
                                                          a matching bucket and way.                back
   DR-5  Fragments matched by source,            medium   The local index joins the reassembly key  bench run ``fragments``: X.F1,
         identification and protocol only: two            and gives the rejoin's destination.       Y.F2, X.F2, Y.F1 to two local
         datagrams to two local addresses with                                                      addresses both reassemble
         the same identification merged.
   DR-6  The command path had no end across a    medium   No core-bound transfer is accepted while  bench runs ``reset_core`` and
         reset of one domain: an install after            core is in reset or clearing; a command   ``reset_cfg``: each reset alone in
         core reset was wiped by the clear, a             caught by a core reset gets SLVERR; a cfg mid-command, and an access in the
         core reset left BVALID low for ever, a           reset drops the pending command and       first cycle after each reset
         cfg reset shifted later responses.               response.
   DR-7  Gated registers take a synchronous      medium   The synchronized reset is ORed into every bench run ``reset_core``: core
         reset only on a passed edge. A                   clock gate's enable.                      reset with a context half full,
         half-built context kept its byte count                                                     then the same fragments open a
         through a core reset.                                                                      fresh context
   DR-8  An aborted context dropped its bytes,   medium   Held ranges are read out with a           bench run ``reasm_limits``: a
         and a datagram larger than the buffer            descriptor each. The datagram enters a    32 KB datagram reaches the host
         failed the same way on every retry.              bypass list of four, and its later        byte for byte once; all contexts
                                                          fragments, like one that finds no free    busy plus one
                                                          context, are delivered whole.
   DR-9  Completion by byte count alone: F1, a   medium   Each context keeps up to four merged      bench run ``fragments``: F1, F1,
         duplicate of F1 and F3 completed with            ranges and counts new bytes only.         F3, F2 completes once; a partial
         F2 missing.                                      Duplicates are dropped, partial overlaps  overlap aborts with read-out
                                                          abort.
   DR-10 Four context banks in one column above  high     Each way is a column of its three macros  floorplan run: all 20 macros
         a reassembly row needed 210 um in a              (168 um). The reassembly buffer is a      placed legally; the CI floorplan
         208 um die.                                      third pair of columns. A 40 um south      check holds orientation, channels
                                                          band carries the chain.                   and pin sides
   DR-11 One source point per bump at 50 um      high     Bumps are 16 um pads modelled whole on    IR estimate at the first placement
         reads about 3.2% at the block's power            the M9 straps, straps widest over the     with estimated power; sign-off
         density.                                         macro columns, drop estimated at the      ``ir`` on every full run
                                                          first placement.
   DR-12 A UDP datagram of 2,000 bytes as        high     Completion needs one merged range from    bench run ``reasm_limits``: both
         [0,504), the last fragment                       byte 0 to the total. A fragment that      orders, to an installed flow and
         [1504,2000) and a stray [4000,5000)              ends past the known total, or a last      to a miss
         reached its total by byte count and              fragment that ends before a held byte,
         would deliver 1,000 bytes never                  aborts the context (reason 2).
         received.
   DR-13 An install or remove that had waited    high     After 32 waiting slots no slot starts, so bench run ``commands``: a frame held
         32 slots took a slot while a frame of            no new probe takes the entry, and the     by pay_tready for 500 cycles with
         the entry was still between probe and            write still waits until no packet         a REMOVE and an INSTALL in its
         update, and that frame's update then             between probe and update holds the        way, then a READ; a REMOVE of a
         rewrote the new flow's context.                  bucket and way.                           flow at line rate
   DR-14 A first fragment with a payload bit     high     A fragment's claim on its context is kept bench run ``fragments``: a bad
         error wrote its data before its FCS              only until its verdict. FCS, mac_tuser,   first fragment (FCS, mac_tuser,
         failed. A good second fragment then              the IP header checksum and the length     IP header checksum) before and
         completed the datagram with the bad              make it bad, and a bad fragment gives     after the good last one
         data under a clean descriptor.                   back its range, pages, total and flags
                                                          and adds no sum.
   DR-15 A reset asserted asynchronously just    high     The synchronizer samples the reset port   sign-off ``slack``: the reset ports
         before a clock edge reached thousands            with two flops without clear, so          reach only the synchronizers' first
         of synchronous reset inputs untimed:             assertion and release reach the domain    flops and every reset load is timed
         pay_tdata could clear while pay_tvalid           on a clock edge and the reset net is      from the second; bench run
         stayed high.                                     timed.                                    ``reset_core``: resets between edges
   DR-16 After an abort with no free page, the   medium   Bit 46 of the read-out descriptor marks   bench run ``reasm_limits``: a
         read-out did not say which range ends            the range that ends at the total length.  no-page abort of a 4,000-byte
         the datagram, so the host could not              The local index was already in it.        datagram, and two datagrams to two
         finish it.                                                                                 local addresses with equal source,
                                                                                                    identification and protocol
   DR-17 A gap of 20 cycles after the first      medium   The chain stalls while a frame that has   bench run ``mixed``: IPv6 TCP
         beat of a frame whose headers end in             started into it waits for its next beat,  frames with mac_tvalid low for 20
         its third beat could push that beat to           so a frame's beats stay in consecutive    or 40 cycles after the first or
         the chain's exit undecided, or lock              stages and the first reaches the join     second beat, then a frame after
         the chain.                                       with its plan. Once the last beat is in,  100 idle cycles
                                                          the chain moves without input.
   DR-18 cfg_clk is balanced at the two clocks'  medium   None in release 1.0, which meets hold in  run r22: hold at FF of every
         mean register arrivals, not at the               sign-off. From 1.1 the clock tree         cfg_clk to core_clk end; run r29
         registers that cross. At FF the                  balances cfg_clk at the registers that    for 1.1, and the same change on
         cfg_clk to core_clk captures come 6.6            cross, at FF, on the estimate that the    1.0's placed database
         ps after their launches on average and           later stages use.
         up to 18.9 ps. The worst (into
         ``u_flow_cmd.command_data[42]``) has
         +5.3 ps, where sign-off's extraction
         read 7.5 ps below the flow's, more
         than the flow's 5 ps hold margin.
   DR-19 The SRAMs' lead was quoted as 5 to 32   low      The specification and r21 quote 5 to 36   run r22: hold into every SRAM input
         ps ahead of the registers' mean at SS.           ps against the mean at the tree stage,    at FF
         The tree stage shows up to 36 ps, and            and the block's worst hold path, into an
         against the register that drives it              SRAM input, as its own case.
         the SRAM of the block's worst hold
         path is only about 2 ps ahead.
   DR-20 The plan hangs the SRAMs on the         low      This table records the change; the        runs r21 and r22
         register tree "so that they are not              specification's clock tree section
         clocked early", and r21 clocks them two          states the lead and its reason.
         stages early, with no review row.
   DR-21 A hash that works on a request for      high     The request former still takes            unit test ``flow_hash_tb`` run
         four cycles drops or delays requests:            ``hdr_t`` in any cycle and a rejoin in    ``gaps``: gaps of 1 to 4 cycles with
         ``hdr_t`` can come two or three cycles           any other. The hash works in the lookup   rejoins in the free cycles; bench
         apart (three after a 96-byte IPv6                slot, behind the request queue, on the    runs ``mixed`` and ``fragments``
         frame, two after a four-beat IPv4                slot's own four cycles.
         frame with options), with rejoins
         between, and the header extractor
         cannot stall.
   DR-22 Splitting the 288 bits over four        high     Both buckets are formed whole from the    bench run ``sustained``:
         cycles completes the bucket bits at              next request in the slot's start cycle,   descriptor latency over frames
         L+6, where the slot registers them into          and bits 31:8 over the start and phases   starting in every phase modulo 4
         the key macro address at L+3, so                 0 to 2, ready when the result is
         ``dsc_tvalid`` moves from L+10 to L+13.          registered.
   DR-23 Every case writes the hash key before   medium   SET_KEY copies its data when it starts    unit test ``flow_hash_tb`` run
         traffic, so a hash that mixes two keys           and writes the key in a cycle between two ``key``: SET_KEY at every cycle
         in one request passes every run; and a           slots' hashes, at most four cycles        offset under back-to-back requests,
         key write held until the hash is idle            later, so that every request is hashed    with its answer time measured
         never ends under back-to-back frames.            with one key.
   DR-24 The recovered design's outline would    medium   The job stops at the RTL freeze 1.1 and   the lock check of 1.1's ECO
         sit only in the project's own                    its first full pass; the locked limits    sign-off (r31) and release run,
         configuration, while the requirements            take the new outline as the die-area      with the limits' die-area goal
         put the outline in the locked limits at          goal before the release runs.
         RTL freeze.
   DR-25 The interface manual said that fbus_out low      The manual gives the pass-through edge by unit test fbus_stage_tb (make
         is zero while the synchronized fab               edge against fab_rst_n: zero from the     unit-lookup) and make
         reset is asserted. The stage clears at           third edge with it low to the second with unit-fbus-faults; bench run
         the first edge in that reset, one edge           it high, and the third edge with it high  reset_fab
         later, and the unit bench that checked           takes the first word. That is what the
         the sentence failed its two runs from            stage does and what a transmit slice
         release 1.0 on.                                  reset through its own synchronizer needs,
                                                          so the bench's check was corrected and
                                                          the RTL kept.
   DR-26 Every SET_KEY that the key unit test    medium   The unit test moves the traffic against   unit test flow_hash_tb, make
         made under traffic fell in phase 2 of a          cfg_clk until writes land in each phase   unit-hash and make unit-hash-faults
         slot, its answer was timed on the core           and between slots, counts them and fails
         side, and no case reset a domain or ran          on a missing one, times the answer from
         the 32-slot override while a SET_KEY             the AXI4-Lite write to axil_bvalid, and
         waited.                                          adds a core reset, a cfg reset and the
                                                          override while SET_KEY waits.
   DR-27 The Sizing section read the limits'     low      The Sizing section sets 4 for that reason run r28 (synthesis at 4 to 10
         100,000 cells and the corrected 109,000          and states the planned size as measured   contexts) and the release run's
         as targets and said that 8 or 10                 (about 94,000 cells as placed). The       cells as placed
         contexts now come nearer them.                   verification manual lists the case files,
         REASM_CONTEXTS is set to come nearest            generated for four contexts, as a
         the first estimate of about 50,000               weakness of the bench.
         cells, which is 4 at every count
         measured.
   DR-28 Sign-off reads +5.0 ps at FF into a key medium   make sram-hold sets the flow's hold at    the release run's SRAM input table
         macro's write data, against a gap of up          every SRAM input beside sign-off's tables
         to 7.5 ps between the flow's and                 of the same run, and the release record
         sign-off's extraction seen in r28, and           gives the twenty worst. The flow changes
         the flow's 8 ps hold margin was never            only where sign-off misses.
         measured at the SRAM inputs.
   DR-29 The integration notes quoted release    low      The integration notes give 1.1's hold     make hold-classes and make
         1.0's 768 input-port hold buffers for            buffers by cause and, for each interface, hold-ports on the release run's
         1.1 and did not say what minimum input           the minimum input delay closed against    base
         delay the block was closed against.              (0) and the one that would remove its
                                                          hold buffers.
   DR-30 A spare scan flop with its clock tied   high     Spare flops are named                     run r33: base 1.2 through the flow
         stops the scan restitch, which traces            ``spare_flop_gNNN``, and the scan stitch  to GDS; make checks (check-scan,
         every scan flop's clock to a port and            and restitch skip that prefix. The scan   the scan shift run through every
         finds a tie cell. Past it, the scan and          and floorplan checks count those flops    chain); make checks-faults: a spare
         floorplan checks fail on every spare             apart: one a grid group, clock on a tie   flop with a free clock, a
         flop as a flop in no chain, so base 1.2          cell, in no chain. The specification's    functional flop out of its chain;
         never reaches routing.                           Test section states the exception.        tests/floorplan_faults.py: a group
                                                                                                    missing a cell, an input off its
                                                                                                    tie, a group in a macro, spares
                                                                                                    cleared from a corner
   DR-31 The bypass lands on the update stage's  high     The change is tried on the layout of each runs r33 to r35 and r37: the trial
         credit compare and subtract. Two spare           ECO round, made in metal on a copy by the and the list of r33; run r43: the
         gates and 25 um of wire add about 45 to          metal stage and timed on sign-off's       trial on each round of ECO 1.2, and
         55 ps at SS, the ECO rounds stop near a          extraction. The next round adds the delay r44: metal 1.2's whole sign-off at
         20 ps margin, and metal alone can                of each end that it slows to the setup    0.840 ns
         resize or move no cell, so an end at             uncertainty at the end's clock pin, so
         +25 ps in ECO 1.2 ends near -25 ps in            that the repair leaves room for the
         metal 1.2.                                       change, and buffers each net that the
                                                          copy has over a slew or capacitance limit
                                                          beside its driver. A round is the ECO
                                                          revision only when the bypass tried on it
                                                          meets too, so the metal start is a layout
                                                          on which the change was timed.
   DR-32 80 groups put about two within 25 um of medium   A cluster of 36 cells beside the update   the CI floorplan check: count, mix,
         the credit adder, two to five usable             stage's credit registers for the known    ties and spacing (worst cell 3
         gates each, against the 16 gates of the          change. A grid on a 16.2 um pitch, with   groups within 25 um, mean 7.9); the
         change, which would then reach four to           lines on the core's edges and a further   metal stage's spare report, with
         eight groups 32 to 46 um away. One tie           group where the logic is a quarter denser each spare's distance to its loads,
         cell a group leaves AOI22 and OAI22              than the mean, gives every functional     in metal 1.2's record (r35)
         useless when the other level is needed.          cell three groups within 25 um
                                                          (specification, Spare cells). Every group
                                                          has a tie-high and a tie-low cell.
   DR-33 The locked bench reads                  medium   The no_credit cases stand in folders of   make metal-bench: every run of
         tests/cases/NAME/ for each run, and              their own (mixed_no_credit,               designs/palmas_toe_metal.json on
         design.json already lists the most runs          fragments_no_credit, commands_no_credit). the patched RTL; make
         (12). A metal configuration on                   designs/palmas_toe_metal.json names the   metal-bench-unpatched: each
         design.json would pass without one               patched RTL and those folders in place of no_credit run and case fails on the
         no_credit case, and cases added to the           the runs that they extend. Base and ECO   unpatched RTL; metal 1.2's bench
         existing folders would fail base and             1.2 keep design.json.                     check (r35)
         ECO 1.2.
   DR-34 The layout database refuses every       low      The metal stage clears dont_touch on      the metal stage's log (dont_touch
         connection change on a dont_touch                exactly the spares that it takes, before  cleared on the used spares only);
         instance, so a script that rewires a             it rewires them. The metal                metal 1.2's frozen check (r35)
         dont_touch spare stops at its first              configuration's frozen check still holds
         connect.                                         every base-layer cell in its place.
   DR-35 The write data ready counted any        high     The exception for an address already      core reset unit bench, run
         address already taken as a cfg                   taken holds only for a cfg register's     ``split``: a CMD address taken
         register's, so the data of a CMD write           address, so the data behind a CMD         alone and its data 1, 3 or 8
         whose address was taken before the               address waits for the core like a         cfg_clk cycles later, around a
         reset was taken at E+10 and answered             core-bound address.                       core reset in both cfg_clk phases
         SLVERR, inside the core reset.
   DR-36 The sign-off configurations named the   high     Both names end in a wildcard.             run r39: the clocks check
         two pin-clocked flops without a
         wildcard, which matched no register, so
         the clocks check stopped with an error.
   DR-37 The core_clk pin's net reached the      high     The pin-clocked flops' buffers sit at     run r39: the clocks check and the
         buffer of the core's first reset stage           their pins and the core's first stage     port register check
         130 um away, the descriptor port's               beside its pin; a tree net with SRAM
         registers then came 45.2 ps after the            buffers gets a BUFx12f driver at least;
         mean (15 over 43.5), and that stage is           the first stage is listed as clocked
         a port register in shift mode, 264.6 ps          apart.
         from the mean against 250.
   DR-38 A core reset pulse of one or two edges  low      None: the interface manual requires a     none; the README lists it
         can be seen at two edges by the core             pulse of at least three cycles.
         and one by the slave, which samples
         230 to 290 ps later, so a core-bound
         transfer can be taken at E+2.
   ===== ======================================= ======== ========================================= ===================================

Results
-------

.. table:: Results of the covering tests and runs

   ===== ==================================================================
   ID    Result
   ===== ==================================================================
   DR-1  ``long`` passes: back-to-back 1,518-byte frames at line rate, and
         rcv_next unchanged by the frame with a bad FCS
   DR-2  ``mixed`` passes: 64 SYNs from different remote pairs hit the
         listener, and the established entry wins
   DR-3  ``sustained`` passes: descriptor_latency 10 over lone frames in
         every phase modulo 4 and the back-to-back section
   DR-4  ``sustained`` passes: cycles_per_packet 4.00 with credit returns
         every 32 packets, final credit read back; ``commands`` checks each
         CREDIT is answered within 32 cfg cycles during line-rate traffic
   DR-5  ``fragments`` passes
   DR-6  ``reset_core`` and ``reset_cfg`` pass
   DR-7  ``reset_core`` passes, with three contexts half full at the reset
   DR-8  ``reasm_limits`` passes; the model's own test checks that every
         byte of a 32 KB datagram reaches the host once in every order
   DR-9  ``fragments`` passes
   DR-10 run r02: all 20 macros placed legally in their columns; the CI
         floorplan check passes and fails on four planted faults
   DR-11 run r04: 2.41% on VDD and 1.98% on VSS at the first placement
         with estimated power; run r10: sign-off ``ir`` reads 1.12% on VDD
         and 1.11% on VSS at the sustained workload's power
   DR-12 ``reasm_limits`` passes: both orders abort with reason 2 and
         read out the held ranges, and the datagram is never delivered
         complete
   DR-13 ``commands`` passes: the REMOVE is answered after the held frame's
         descriptor, the READ returns the installed word exactly, and the
         REMOVE of a flow at line rate is answered within 152 cycles
   DR-14 ``fragments`` passes for all three errors, each before and after
         the good last fragment. ``reasm_limits`` adds a bad 9,000-byte
         first fragment under a timeout of one unit, which found that a
         context could time out while its opening fragment awaited its
         verdict. The fix is in RTL 9dd3208, and the RTL before it fails
         that run at the abort counter.
   DR-15 ``reset_core`` passes with resets 10, 35, 60 and 85 hundredths of a
         period after an edge. The bench checks each reset window in rising
         edges, and a synchronizer one flop longer fails ``reset_core``,
         ``reset_cfg`` and ``reset_fab``. Run r20: sign-off's slack, crossing and
         gate-level checks pass with the synchronizers without clear.
   DR-16 ``reasm_limits`` passes: last is set only on the range that ends at
         the total, and the local index separates the two datagrams
   DR-17 ``mixed`` passes: every gapped frame is delivered stripped and
         correct, and the frame after 100 idle cycles leaves
   DR-18 run r22: hold at FF +5.3 ps on the worst cfg_clk to core_clk
         end, +3.2 ps on the block; the ECO's round 1 leaves those ends
         as they are, and r23 is the ECO's sign-off. Run r29 (1.1,
         balanced at the crossing registers): +7.1 ps on that end and
         +16.7 ps core_clk to cfg_clk at FF, +5.0 ps on the block, sign-off
         passes; on 1.0's placed database the same change alone gave
         +10.8 ps
   DR-19 run r22: +3.2 ps at FF into ``u_reasm.g_bank[1].g_word[3]``'s
         ``wd_in[1]``, the block's worst hold; into SRAMs at SS +63.9 ps
   DR-20 runs r21 and r22: setup into the SRAMs +218.3 ps and from their
         read data +81.1 ps at SS in r22; +188.8 ps and +51.5 ps at
         0.840 ns in the ECO's round 1
   DR-21 ``flow_hash_tb`` run ``gaps`` passes with two seeds, at least 50
         ``hdr_t`` at each gap of 1 to 4 cycles; every request's buckets
         and hash equal the one-cycle function. ``mixed`` and
         ``fragments`` pass on RTL 1.1 (r28)
   DR-22 ``sustained`` passes on RTL 1.1 with a descriptor latency of 10
         and 4.00 cycles a packet, as in 1.0 (r28)
   DR-23 ``flow_hash_tb`` run ``key`` passes with two seeds; every SET_KEY
         is answered within 3 cfg_clk cycles under back-to-back requests,
         and a copy that writes the key without waiting fails it
   DR-24 the limits hold 1.1's die area as their goal (at most 60,556
         um2), and the project's configuration no longer repeats it; the
         lock check passes in r31, in the ECO revision's release run of
         r32 and alone on r32's clone for the base; the die is 60,556 um2
   DR-25 fbus_stage_tb passes with seeds 1 and 2, 8 first words after
         resets checked exactly, and fails on each of the three broken
         stages of make unit-fbus-faults; reset_fab passes on RTL 1.1 (r29,
         r31)
   DR-26 flow_hash_tb runs key, key_core_reset, key_cfg_reset and
         key_override pass with seeds 1 and 2: SET_KEY reached the core in
         phases 0 to 3 27, 17, 50 and 44 times, 16 times between slots and
         7 times at a start from rest (key, seed 1), every answer within 7
         cfg_clk cycles of the AXI4-Lite write, and each of the five new
         faults fails its run
   DR-27 run r28: 79,685 to 87,144 synthesized cells at 4 to 10 contexts;
         r29 places 93,835 cells at 4
   DR-28 run r29: sign-off's worst SRAM input reads +5.0 ps at FF where
         the flow reads +9.8 ps; within 30 ps of met the flow reads at most
         6.0 ps (median 3.5 ps) more than sign-off, under its 8 ps margin,
         and up to 9.5 ps more on ends with more slack. Sign-off misses
         nowhere, so the flow is unchanged. The release run r32 gives the
         same figures on both revisions
   DR-29 runs r29 and r32: of 886 hold buffers of the base, 720 delay paths
         from input ports, 2 SRAM inputs and 164 other ends; a minimum
         input delay of 20 ps on the MAC stream would leave its 291 inputs
         met without their 677 buffers
   DR-30 run r33: base 1.2 reaches GDS, and its whole sign-off passes
         every check but clocks (port registers, an open item of its own).
         check-scan shifts through all 16 chains with the 335 spare flops
         counted apart, clock tied and in no chain. make checks-faults fails
         the spare flop with a free clock (``has its clock on core_clk``)
         and the flop out of its chain (``1 scan flops are in no chain``),
         and tests/floorplan_faults.py fails each of its four spare faults
         with its own message. Run r36: base 1.2 with the RTL mends passes
         its whole sign-off, with 339 spare flops counted apart
   DR-31 run r43, on base 1.2 of r40: the trial on the base slows 13
         update-stage ends by up to 79.0 ps and leaves one operand net over
         the slew limit; round 1 meets alone at +1.1 ps but its trial
         misses by 7.8 ps; round 2, holding that trial's 13 ends, meets at
         +10.4 ps with and without the bypass (worst credit end +20.7 ps,
         largest delay 76.5 ps) and is the ECO revision. Run r44: metal 1.2
         is that trial's layout (the same DEF) and its whole sign-off
         passes. Runs r33 to r38 held the ends to r33's list, up to 29.2
         ps, which r42 showed stale on the base of r40
   DR-32 the CI floorplan check on base 1.2: every functional cell has at
         least 3 grid groups within 25 um, 7.9 on average. Run r35: the
         metal stage used 17 spares (13 AND2 and a BUFx4 of the cluster, and
         an AND2 and two NAND2 of group 078 beside it), each 4 to 9 um from
         the credit loads it drives. Run r38: 17 spares, 11 of them in the
         cluster, inputs 1.6 to 42.3 um and gate outputs within 11.7 um of
         their nets' nearest pins
   DR-33 make metal-bench passes every run of the metal design file on the
         patched RTL. make metal-bench-unpatched: the three no_credit runs
         and the five no_credit cases each fail on the unpatched RTL with
         ``status expected 0x1 received 0x3``. Run r35: metal 1.2's bench
         check passes all 12 runs (17 of 17 items), and so does r38's
   DR-34 run r35: the metal stage clears dont_touch on the 17 spares it
         takes and fails unless they are the only spare gates without it.
         Metal 1.2's frozen check passes against ECO 1.2's final DEF (base
         layers, pins, pin order, outline, M8 and M9), in r35 and in r38
   DR-35 the core reset unit bench's run ``split`` fails 48 of its 192
         scenarios on the data ready of 0a27410 (the data taken from E to
         E+15 and answered SLVERR) and passes all 192 after the fix; make
         unit-core-reset passes its six runs
   DR-36 run r40: the clocks check passes, with the falling-edge flop and
         the core's first reset stage listed as clocked apart
   DR-37 run r40: the core_clk port registers are within 20.3 ps of the
         mean at SS (limit 43.5) and the core's first stage is listed; the
         port register check passes, and its order check fails on its bad
         input (the core's first stage 16 buffers late, 4 of 4 reads)
   DR-38 not tested; the unit bench's resets last 16 core_clk cycles
   ===== ==================================================================

The bench results are from the RTL and cases at the commit that the README
names.
