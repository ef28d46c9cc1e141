==========================
oakham_encap design review
==========================

The plan was reviewed before any design work against the requirements alone.
Concrete cases were worked through it and its budgets recomputed, and only
faults that a failing case shows are listed. Every finding below was accepted
and the plan was changed as stated. No requirement was eased. Rows R1 to R5 are faults found
later, each of which changed the architecture. Rows W1 to W3 come from a
reading of the first full pass against the requirements, C1 from the
coverage build, V1 from a review of the restructured option walk by a
reader who had only the requirements, the specification and the new RTL, and
P1 to P3 from probes of the admission credit and the option walk, P4
and P5 from a review of the change of row P1 by a reader who had only the
requirements, the specification and the changed RTL, P6 from the random runs
of that review, and P7 to P10 from a review of the change of row P5 by
another such reader. P11 comes from a review of the change of row P8
(release 1.6) by a reader who had only the requirements, the specification
and the changed RTL, which found no fault in that change. P12 to P15 come
from probes of release 1.6's RTL against the specification. A review of the
change of release 1.7 by a reader who had only the requirements, the
specification and the changed RTL found walk waits that the first form of the
fix of row P14 left (SYNs whose walk stops on option bytes past the TCP
header, or on an option that runs past it), which the row's fix now covers,
and no fault in the other three fixes. A review of the change of release 1.8
(row P13) by such a reader found that the credit proof gave no answer within
its time-out, which it now reaches once the logic is synthesized before the
solver, and that the specification promised the drop rate to oversized drops
too, which row P9 now gives. It found no late packet or failed offer in 4,000
random full-rate runs and 860 directed replays. A review of the change of
release 1.9 (row P13 again) by such a reader, made before the proofs and the
specification had been brought to the new timing, found those two out of
date and no failing case in the RTL. It compared the correction of about
45,000 hits at the compare with the one that their descriptors give, with no
difference, and found no late packet in 2,000 random full-rate runs, no slow
gap in 60 mixes of its own, and no oversized drop taken more slowly than on
release 1.8.

The last column gives the state of the covering test or run at the runs of
release 1.4 (a0-eco-2 and b0-6) where they ran it, and otherwise names the
run that did; the base layout of releases 1.3 and 1.4 is that of run a0-w4-8. When you change a part of the design that one of
these rows covers, run its test again.

================ ==================================================
Severity         Meaning
================ ==================================================
breaks function  the block gives a wrong result or stops
blocks target    a target of the specification is missed
blocks floorplan the floorplan cannot be built as planned
blocks B0        the B0 revision cannot be reached by timing ECO
costs margin     the target is met with less room than planned
================ ==================================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 20 7

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - O1
     - Under load the latency passes 18 cycles. Packets of 64 bytes every two
       cycles with an 18-byte header leave as three beats, so the egress falls
       one cycle behind for each packet and the sixth packet takes 19 cycles.
     - blocks target
     - A first beat is admitted only when its packet can start within 18
       cycles. It is charged for a 36-byte header until the real length is
       known, which holds if L + W/2 is 18 or less (the plan, Admission).
     - workload run: largest latency over all packets with m_axis_tready
       high, small packets with 18 to 36 byte headers and long packets, at
       500 lookups per 1,000 cycles
     - passed: latency 18 cycles at most in all twelve runs of the bench,
       SYNs behind extension headers in the mss run included, and 500
       lookups per 1,000 cycles in the workload run (run a0-eco-1); true
       lengths can still give 19 cycles in rare mixes (row P5)
   * - O2
     - The kit's SRAM models OR a write into the old word and start unknown.
       After a table load the RTL simulation keeps unknown bits, a lowered
       field reads as the OR of both values (max_payload 1472 then 1372 reads
       1500), and a valid bit cannot be cleared.
     - breaks function
     - The project models all five macros itself, with a write that replaces
       the word. Read data stays unknown after a cycle with ce_in low, as in
       the kit.
     - tables/fence run: load, overwrite, delete and CLEAR, then traffic, on
       the RTL and on both netlists
     - passed on the RTL, and on the synthesized and the routed netlist from
       four start states (run a0-eco-1, and the B0 netlist in run b0-5)
   * - O3
     - A one-cycle core event on a core edge without a lite edge is not seen
       in lite_clk, so the counters lose events by parity.
     - breaks function
     - Counters count in core_clk. A signal into lite_clk comes from a
       register that holds it for at least two core cycles.
     - counters run: events on both core-cycle parities, counts against the
       model
     - passed
   * - O4
     - The plan put 10,000 flops on the stall and estimated 7,500 for the
       whole block.
     - costs margin
     - One set of figures, about 8,000 flops, 6,500 of them on the stall, and
       about 250 clock-gate enables.
     - trial synthesis: flops, clock gates and stall loads counted in the
       netlist
     - counted in the netlist of run a0-w4-8: 14,981 flops, 161 clock gates
       holding 9,728 of them, 2,050 stall loads left on flop enables (row
       W2, passed); the functional ECO of run a0-eco-1 adds one flop with a
       stall enable
   * - L1
     - An idle engine deadlocks if the stall follows the registered TREADY
       alone and the slave waits for TVALID before it raises TREADY. No beat
       ever reaches the output.
     - breaks function
     - The stall register is set from m_axis_tvalid and not m_axis_tready.
     - slave waits for TVALID run, from reset onward
     - passed
   * - L2
     - A synchronous reset does not reach a gated register whose enable is
       low, for example rst_n under egress backpressure, so valid bits keep
       their power-up value.
     - breaks function
     - clock_gate ORs the domain reset into the enable. The minimum reset
       length covers the synchronizer, the gate latch and the clearing edge.
     - resets run: rst_n under egress backpressure, from a random start
       state
     - passed on the RTL
   * - L3
     - One packet reads its key, context and connection entries far apart in
       time. Software that deletes a tunnel and reuses its connection index
       can send a waiting packet out with the old context behind the new
       connection.
     - breaks function
     - FENCE command, which software must write between invalidating an
       index and reusing it. Its completion rule was later widened (R1).
     - tables/fence run: index reuse with and without a fence, with a packet
       waiting behind a 9,000-byte packet
     - passed, also in the commands run
   * - L4
     - AWREADY, WREADY and ARREADY come from lite_clk registers, because 55%
       of the lite period is longer than a core period. They fall up to two
       core cycles after the core logic is in reset, so an access is taken
       into logic in reset.
     - breaks function
     - The core logic takes its reset two core cycles after the stage that
       the lite side samples. The three readies are low while either domain
       is in reset.
     - resets run: rst_n and s_axil_aresetn alone and together, in each
       cycle of a write and of a read
     - passed
   * - L5
     - An MSS option behind IPv6 extension headers lies beyond byte 127. With
       a source pause after beat 3 the walk has not reached it by the fixed
       decision cycle, and the SYN leaves unclamped or with a wrong checksum.
     - breaks function
     - The walk follows IPv4 options and IPv6 hop-by-hop, routing,
       destination options and first-fragment headers. Readout waits for the
       beat that ends the TCP header and the decision is made when the walk
       ends. A TCP header that ends beyond byte 159 passes unclamped and is
       counted.
     - MSS run: option first, last and behind extension headers, with source
       pauses, checksums against the model
     - passed
   * - B1
     - Key macro (84 um) over entry macro (42 um) over a 40 um corridor needs
       166 um. That is more than the core height at WAYS = 2 (154 um) and 3
       (161 um), and leaves no halo at 4.
     - blocks target
     - The corridor is planned at 20 to 25 um from the width of the bus (the
       plan, Size). The entry macro stands under or beside its key macro, as
       the height allows.
     - trial placement, and the floorplan check in CI
     - passed: key over entry at WAYS = 4, a stack of 127.08 um in 149.72 um
       of room, lowest macro 45.70 um above the core, and the floorplan
       check passes (run a0-w4-8)
   * - B2
     - Fixed zone shares cannot hold the six 16.72 um wide macros of zone 3
       (294 um of height in three columns), nor zone 2 at WAYS = 6.
     - blocks floorplan
     - Zone widths are set from the macro columns and their pin channels.
       Zone 3 takes about 62 um.
     - trial placement: congestion map and picture in runs/
     - passed: pictures in runs/
   * - B3
     - About 1,700 macro inputs driven by registers each need 50 ps of hold.
       Delay cells would add about 8,500 cells and up to 115 ps to each macro
       input path.
     - costs margin
     - Macro clock pins are clocked 40 to 60 ps ahead of their driving
       registers. wmask_in is tied high, and the 50,000-cell size
       counts the synthesized netlist.
     - trial clock tree: macro clock offset, hold buffers at macro inputs and
       hold slack at the fast corner
     - macro advance 49.3 to 58.8 ps at SS after routing, hold +3.9 ps at FF,
       none of the 2,019 macro inputs behind a hold buffer (run a0-w4-16,
       passed)
   * - B4
     - With A0 repaired only to 980 ps, the 5% touch budget (about 2,500
       instances) cannot buy the 37 ps to 943 ps by Vt swaps. The frozen
       tree also has to meet the 47 ps port window of B0.
     - blocks B0
     - A0 is synthesized, placed, tree-built and repaired against 943 ps and
       signed off at 980 ps. The tree is built to the 47 ps window, and hold
       fixes count as touches.
     - trial synthesis, trial placement and trial clock tree at 943 ps, then
       the touch count of each B0 round
     - routed A0 at -2.2 ps against 943 ps on the router's extraction after
       the functional ECO (run a0-eco-1, +15.2 ps before it in run a0-w4-8);
       B0 round 1 of 386 touches (0.49%) to +31.3 ps, and +39.4 ps at the B0
       sign-off (run b0-5, passed)
   * - R1
     - FENCE could complete while admitted packets still carried an old
       connection index. One case is a packet held by m_axis backpressure
       after its connection read, the other a packet stalled between the key
       read and the compare.
     - breaks function
     - FENCE completes when every packet admitted before it has been dropped
       or has had its last beat taken on m_axis.
     - tables/fence run with m_axis_tready low during the fence
     - passed in the commands run (80 fence rounds)
   * - R2
     - The admission rule had already used the spare pipeline cycles. The
       charge could only be corrected after the connection read, so W was at
       least 9 and L + W/2 was past 18 with no cycle left for a split.
     - blocks target
     - The way entry holds hlen in bits 31:27, and the charge is corrected
       after way select. W is about 6 and L + W/2 is 17.
     - workload run: lookup rate and latency
     - passed in the workload run
   * - R3
     - The oversize check left out the outer IP and UDP headers, so a packet
       up to 48 bytes over the path MTU could pass. The MTU reported in the
       ICMP reply was not defined.
     - breaks function
     - The connection entry holds max_payload, the path MTU less 28 bytes for
       an IPv4 path or 48 for IPv6. A reply reports max_payload less the
       header length and the 16-byte tag.
     - oversize/ICMP run
     - passed in the icmp run
   * - R4
     - No constraint covered the skew between clk and s_axil_aclk at the
       ports of the block, so the management paths could fail in the chip
       with all checks of the block passing.
     - breaks function
     - The arrival difference at the ports is limited to 20 ps. The
       constraints add 20 ps to the setup and hold uncertainty between
       core_clk and lite_clk, and the chip team checks the limit.
     - sign-off timing of the func mode
     - constraints carry it; sign-off slack passes
   * - R5
     - A core reset in mid-packet ends the streams without TLAST, and the
       neighbours joined the start of one packet to the rest of another.
     - breaks function
     - rst_n must also reset the neighbours on all three streams, which
       restart with a first beat. This is an integration condition.
     - resets run: reset in mid-packet, traffic resumes with a first beat
     - passed in the resets run
   * - W1
     - WAYS was chosen by the cell count alone. WAYS = 2 left 16 macros
       where the specification has 20, and 512 keys for a 1,024-entry
       context table, so half of it could not be reached.
     - blocks target
     - WAYS is 4. A way moves the cell count by under 3%, so the count
       cannot choose WAYS, and the plan's cell estimate is replaced by the
       synthesized count with a table by unit.
     - synthesis and whole flow at WAYS = 4; the axil run of the bench, in
       the sign-off and in CI, which behind its own test fills all 1,024
       keys, looks each one up and overwrites one way of 64 full sets
     - 20 macros, 62,457 cells as the sign-off counts them on the RTL of
       release 1.3, routed and signed off (run a0-eco-1); the axil run with
       the full table passes in the sign-off of release 1.7, on the RTL and
       the netlists (runs a0-w4-14 and a0-w4-16)
   * - W2
     - The stall reached 8,847 flops as enable multiplexers with six clock
       gates, where the plan has about 250. The multiplexer stood on every
       stalled D path.
     - costs margin
     - Stage and register-group clock gates enabled by the registered stall
       and the stage's registered valid. Enables that depend on deep data
       logic stay flop enables. The ingress parser's walk slots and held
       scan followed at the third freeze, each slot gated by its write
       select.
     - netlist count of flops behind gates and stall loads on enables,
       stall-to-enable slack, workload power
     - 161 gates hold 9,728 flops, 2,049 stall loads stay on enables (791 in
       the parser), +333 ps from the stall to the enables in synthesis
       (third freeze, passed); at the second freeze 97 gates held 5,296
       flops and 4,753 stall loads stayed on enables (run a0-w4-1)
   * - W3
     - The option walk was one loop 29 to 34 cells deep, 816 or 921 ps in
       two syntheses of the same RTL, so the timing rested on the draw of
       synthesis. SYNs behind four 16-byte extension headers left in 19 to
       21 cycles back to back.
     - blocks B0
     - Each beat carries tables made as it enters the walk queue, and a walk
       step is a one-hot select among them with no adder. Beat 0 enters a
       start queue, and the result is written in the step that ends the
       packet.
     - placed slack of the walk at 943 ps; latency of SYNs behind one to
       four extension headers of every kind, order and length, IPv4 options
       and NOP runs, sent back to back
     - walk loop 19 cells, placed worst to the walk state +83.7 ps at 943 ps
       (run a0-w4-1) against -171.7 ps (run a0-w2-8); every framing within
       18 cycles, no packet exempted (passed)
   * - C1
     - In the coverage build, a 64-byte packet of the commands run behind
       FENCE rounds and runs of dropped malformed packets left in 19 cycles. Behind
       long runs of dropped packets sent back to back, the forwarded packets
       left 14 cycles after admission at first and one cycle later about
       every 300 drops, up to 19.
     - blocks target
     - The egress credit counted a dropped packet of exactly 32 bytes (one
       beat) as one cycle, where the connection stage takes a packet at most
       every second cycle. Each such drop left one cycle of backlog in the
       descriptor queue that the credit did not see, until the in-flight
       bound of eight held admission. Every packet is now counted for at
       least two cycles.
     - drop_run test, and three copies of its traffic in a row; coverage run
       of the sign-off
     - drop_run passes, every forwarded packet at 14 cycles, and so do the
       three copies (commit of this fix, run a0-w4-2)
   * - V1
     - Review of the new walk: option kinds and lengths at a beat edge, zero
       and oversized option lengths, the byte-159 bound behind extension
       chains, fragments, chains ending at a beat edge, IPv4 IHL 13 to 15,
       resets in mid-walk, random mixes with pauses and backpressure, and
       chains of 48 to 104 bytes under load. No failing case was found.
     - none
     - none needed
     - the review's directed runs, about 60 simulations checked against the
       reference model
     - no fault; a SYN with a data offset below 5, chains ending past byte
       159 and resets of s_axil_aresetn were not tried
   * - P1
     - A packet whose IPv4 total length or IPv6 payload length differs from
       the bytes that its stream carries was charged to the egress credit at
       the claimed length and never corrected. A 64-byte packet that claims
       65,535 bytes held admission for about 2,050 cycles, and behind packets
       that carry more than they claim the packets after them left in 19 to
       28 cycles with m_axis_tready high (release 1.2, directed runs in the
       drop_run test's format). A length field is written by whoever sends
       the inner packet, so one such packet every 2,000 cycles from one
       source holds the engine for every other tenant.
     - breaks function
     - Once the last beat of such a packet is taken, its last egress beat is
       at most 18 cycles away. The credit is set to 22 cycles in the second
       cycle after that beat, and first beats behind a stream that ran past
       its claim are refused until then, by the port's compare of the last
       beat kept in a new register. Admission resumes in cycle 7 at the
       latest (Inner length and stream length in the specification). Made
       as a functional ECO on the routed databases of release 1.2 (release
       1.3, the plan's section Functional ECO).
     - the admission check of the bench, which times the first beat behind
       every mismatched packet in every run; ``+test=length_claims``, also
       run behind the commands run; ``tests/cases/length_claim.txt`` and
       the directed cases ``tests/cases/claim_*.txt`` in the drop_run test's
       format
     - passes: every one of the twelve runs times the first beats behind mismatches, and the claims phase runs behind the commands run; the check and the phase fail on the RTL of release 1.2 (run a0-eco-1, runs/a0-eco-1.rst); found by a probe of the credit after row C1
   * - P2
     - A source pause before a packet's second beat delays that packet's
       start, and the packets admitted behind it, whose own beats come back
       to back with m_axis_tready high, then leave in 19 cycles. The egress
       credit holds still only while the readout waits for the option walk.
     - blocks target
     - The ingress registers a source pause inside a packet. The credit
       holds still in such a cycle, and a pause in the cycle that the
       packet's charge lands raises the charge's base by one, since the
       charge starts from the base when the credit is below it. A credit
       that only held still was tried first and did not help.
     - ``+test=paused_first``, also run behind the mss run; the paused SYNs
       of the mss run
     - passes, and the twelve runs pass (passed); found by the paused-SYN
       tests, which were written from the specification for the mutant
       survivors
   * - P3
     - Runs of two to six SYNs sent back to back, with the TCP header at
       byte 72 and 3-byte options ending the packet, leave packets 6 to 10
       of the trains behind them in 19 or 20 cycles. A beat trace shows the
       block holding a SYN's last beat and the egress idle between SYNs,
       with no source pause. The same runs filled to byte 159 keep within
       18 cycles.
     - blocks target
     - The next SYN's walk ends in the first cycle after the readout has
       finished the SYN ahead, so the readout is idle while that packet moves
       to the decide stage. The credit held still only while the connection
       stage waited, and counted that cycle down. The block now notes a wait
       that the readout covered and holds the credit in the idle cycle that
       follows it.
     - ``+test=walk_backlog_bare``, also run behind the tables run
     - passes at 18 cycles, and the twelve runs pass (passed); found by the
       walk backlog tests, which
       were written from the specification for a mutant survivor
   * - P4
     - Review of the change of row P1 by a reader who had only the
       requirements, the specification and the changed RTL: the
       specification's table took the first beat behind a mismatch in cycle
       6, where the RTL takes it in cycle 7, or in cycle 5 or 6 when header
       corrections of earlier packets land first (7, 6, 5 and 6 cycles in a
       directed run). Claims shorter and longer than the stream, beat-edge
       claims, one-beat, IPv6, malformed and back-to-back mismatches and
       about 1,100 random runs gave no latency miss of the change.
     - costs margin
     - The specification's table was corrected to the RTL, and no bound was
       lowered, because of row P5.
     - ``tests/cases/claim_admission_table.txt``; the bench's admission
       check
     - passes: the directed case takes its four first beats in cycles 7, 6, 5 and 6 (run a0-eco-1)
   * - P5
     - The same review found packets with true lengths leaving in 19 cycles,
       on release 1.2 and 1.3 alike, in 7 of 200 random runs of 300 packets
       at full rate. The credit subtracted each header correction from the
       whole finish time, while a correction can shorten only the packets
       that run through the corrected one. A packet behind it that was
       charged from its own base (cause A) or less than the correction above
       that base (cause B) lost up to two cycles (runs/credit-causes.rst).
     - blocks target
     - The credit keeps a later credit, the finish time of the packets behind
       the oldest uncorrected one, and a correction never takes it below that
       (release 1.4, the specification's section Egress credit), as a
       functional ECO on release 1.3's routed databases. The bench checks at
       the ports in every cycle that a first beat is offered only when every
       packet before it leaves within 17 cycles.
     - ``tests/cases/claim_true_length_late.txt`` (cause A),
       ``tests/cases/claim_true_length_above_base.txt`` (cause B), the random
       runs' true-length phase, ``make stress``, the admission check of every
       run, and the proof ``make formal``
     - passes: both directed cases, the random runs and 2,000 stress runs keep 18 cycles with no failed offer; all fail on release 1.3's RTL (4 and 5 of the 2,000 stress runs, run a0-eco-2, runs/a0-eco-2.rst and runs/credit-causes.rst); the proof is reported in runs/a0-eco-2.rst
   * - P6
     - In 5 of 300 random runs of the same review the ICMP bench reported
       "ICMP message with no oversized packet waiting", on release 1.2 and
       1.3. The block was right: it dropped the oversized packet and answered
       it. The bench settled its replies 16 cycles after a FENCE ended,
       while the builder may still be writing the message for up to 20
       cycles after it took the packet (specification, Commands and ICMP
       replies).
     - none (bench)
     - The bench waits for 64 idle ICMP cycles after the fence before it
       settles the replies.
     - ``tests/cases/icmp_after_fence.txt``; the 300 runs of the review
     - passes: the case and the 300 runs of the review pass on releases 1.3 and 1.4 with the corrected bench (run a0-eco-2)
   * - P7
     - Review of the change of row P5 by a reader who had only the
       requirements, the specification and the changed RTL: a SYN whose
       option walk ends one cycle after its readout slot holds the readout
       after two packets behind it were admitted against a finish time
       without that cycle, and the second leaves in 19 cycles (44 of 300
       files of a late-walk sweep, on release 1.3 too). The credit counts a
       walk wait only when it happens.
     - blocks target
     - A first beat waits while the walk holds two earlier packets, not
       three (release 1.4). The worst walk wait under this gate is shown by
       simulation and not proved.
     - ``tests/cases/review_walk_late_syn.txt``; the walk backlog trains of
       the tables run
     - passes at 17 cycles, and the 300 files of the review's late-walk sweep pass; fails on release 1.3 (run a0-eco-2)
   * - P8
     - The same review: a slip in the cycle of a first beat's admission left
       the length threshold of the packet two behind one cycle too loose, so
       a 64-byte packet was let through ahead of a 33-byte one that then left
       in 19 cycles (release 1.3 too). A slip in the cycle after the
       admission is covered by neither form of the threshold. It was not
       seen in 4,320 phase variants, and the threshold proof found it: a
       SYN whose option walk ends in the cycle that takes a 64-byte packet,
       while the readout still sends the packet ahead of the SYN, holds the
       readout in the next cycle, and a 33-byte packet taken two cycles
       after the 64-byte one leaves in 19 cycles.
     - blocks target
     - The threshold takes the finish time after the cycle's count
       (release 1.4). A first beat is refused in the cycle after a slip that
       follows an admission, so the next packet is judged one cycle later
       against the credit with the charge of the packet ahead (release 1.6,
       the specification's section Egress credit). The change is made in
       metal alone, through one spare OA21 of release 1.5's A0.
     - ``tests/cases/review_threshold_slip.txt``,
       ``tests/cases/review_threshold_slip_after.txt``, the proof ``make
       formal-threshold`` and its bad cases ``make formal-threshold-bad``
     - review_threshold_slip.txt passes at 17 cycles and fails on release 1.3
       (run a0-eco-2); review_threshold_slip_after.txt passes at 18 cycles on
       release 1.6 and fails at 19 cycles on releases 1.4 and 1.5 (run
       a0-metal-1); the proof holds with the slip after the admission on
       release 1.6, and its bad cases fail as they must
   * - P9
     - The same review: an oversized hit is corrected as if forwarded while
       its readout carries only its own beats, so up to two cycles stay in
       the credit. A mix of many oversized drops ran at 391.5 egress beats
       per 1,000 cycles, against 410.3 for the same packets sent as misses.
     - costs margin
     - None. The specification's section Egress credit states the cost; the
       latency limit holds. A review of release 1.8 measured back-to-back
       oversized drops of 64 bytes at one first beat every four cycles
       behind a 36-byte header and every three behind a 10-byte one, where
       misses take one every two. Those replays set the bench's max_payload
       to 64 and are not kept as cases.
     - ``tests/cases/review_oversize_rate.txt``,
       ``tests/cases/review_oversize_rate_misses.txt``
     - 391.5 egress beats per 1,000 cycles against 410.3 for the misses on release 1.4 (run a0-eco-2); no packet late
   * - P10
     - The same review: at most one packet stands behind a corrected one, so
       the branch that kept the later credit after a correction could never
       be taken, and no test could reach a mutant in it.
     - costs margin
     - The later credit is cleared at every correction and the count of
       uncorrected packets is two bits (release 1.4).
     - the proof ``make formal`` and the bench's admission check
     - passes; the proof covers the cleared later credit (runs/a0-eco-2.rst)
   * - P11
     - Review of the change of row P8: a walk wait that starts while the
       readout is busy and goes on after it has gone idle holds the credit
       for its idle cycles but not for the cycle in which the packet moves
       to the decide stage, because walk_wait_busy is set only from a busy
       last cycle of the wait. Two IPv6 SYN-ACKs with TCP behind three
       extension headers, behind a dropped SYN-ACK, let a 31-byte packet
       leave in 19 cycles (releases 1.5 and 1.6 alike). Seen in 2 of
       300 files of a SYN backlog sweep, and in none of 3,900 random
       full-rate runs.
     - blocks target
     - None yet. A walk wait that had any busy cycle could keep
       walk_wait_busy set to its end, which would count the move cycle; that
       is not tested. It stays a listed miss.
     - ``tests/cases/review_walk_wait_straddle.txt``
     - fails at 19 cycles on releases 1.5 to 1.9 (runs a0-metal-1, a0-w4-14,
       a0-w4-18 and a0-w4-20)
   * - P12
     - Probe of release 1.6: the ICMP builder read ICMP_TTL, ICMP_SOURCE_V4
       and ICMP_SOURCE_V6 from the registers in several cycles of one
       message, so a write, or a management reset, during a build left a
       checksum summed over the old value beside a field of the new one. A
       150-byte IPv4 packet on a 19-byte header with max_payload 134 and
       ICMP_TTL written 22 cycles after its first beat gave a reply whose
       header checksum did not verify (14 of 120 replies over a sweep of
       writes, 13 of 80 over management resets).
     - breaks function
     - The builder takes TTL and the source address with the family, MTU
       and VRF when it takes the first beat, and every field and sum reads
       that copy (release 1.7).
     - ``+test=icmp_config``, run behind the icmp run
     - fails on release 1.6 (27 of 192 replies); passes on release 1.7 (runs a0-w4-14 and a0-w4-16)
   * - P13
     - Probe of release 1.6: back-to-back drops of 61 to 64 bytes (misses or
       IHL 4, either family) were taken at 375 per 1,000 cycles, in gaps of
       3, 3 and 2 cycles, where the specification has one lookup every two
       cycles. Such a packet is charged four cycles and held in the credit
       as a possible four-beat forward until its correction lands, and the
       correction came with the descriptor, six cycles after admission. A
       probe of release 1.8 found the same cause left for hits: a 54-byte
       forward on a 10-byte header followed by two 64-byte misses, repeated,
       was taken at 428.6 per 1,000 cycles in gaps of 2, 2 and 3.
     - blocks target
     - The threshold takes the credit after the admission cycle with its
       correction and gains a correction of the next cycle, no more than the
       credit stands above the later credit (release 1.7). Every packet, hit
       or drop, is corrected from the key compare, a cycle before its
       descriptor, each way working out the correction of a hit from its
       entry's header length (release 1.9, the specification's section
       Egress credit).
     - ``+test=drop_rate`` and ``+test=mixed_rate``, run behind the counters
       run: drops of one to four readout beats, and forwards of up to two
       beats mixed with drops of up to 64 bytes, both families and IHL 4;
       the proofs ``make formal`` and ``make formal-threshold`` with every
       correction at the compare
     - 500 per 1,000 cycles for drops of up to 64 bytes and for the mixes,
       one first beat per readout beat for longer drops, on release 1.9 (run
       a0-w4-20); the mixes fail on release 1.8 (428.6 to 476.4), and the
       drops of 61 to 64 bytes in gaps of 2, 3 and 2 cycles on release 1.7
       (3, 3 and 2 on release 1.6)
   * - P14
     - Probe of release 1.6: the option step waited for the beat after the
       one it scanned, also when the walk was past the option end or
       stopped on an option wholly in that beat, so a source pause after the
       beat that ends a SYN's TCP header delayed its readout. An IPv4 SYN
       whose TCP header ends in beat 3, paused 8 cycles before beat 4, left
       in 21 cycles (36 of 246 random layouts late).
     - blocks target
     - The option step waits for the next beat only for an option that the
       walk could still take and that needs it (an MSS option from byte 29 on
       that ends within the TCP header, or a kind in byte 31 whose length
       byte lies within it), and the option and TCP field steps finish when
       their scan lands at or past the option end (release 1.7).
     - ``+test=header_pause``, run behind the mss run: 150 SYNs in nine
       option layouts, among them options that end on a beat boundary, an
       MSS kind in payload bytes and options that run past the header
     - fails on release 1.6 (63 of 150 SYNs late); passes on release 1.7 (runs a0-w4-14 and a0-w4-16)
   * - P15
     - Probe of release 1.6: the registered source pause was masked and
       cleared when the next cycle was a stall, so the credit never held for
       a pause in the cycle before a stall. Under random backpressure a
       69-byte packet left in 19 counted cycles (one run in thirty).
     - blocks target
     - The pause is held through stall cycles and counted in the first
       counted cycle after them (release 1.7). No other event reaches the
       credit from a register set in the cycle before a stall.
     - ``+test=pause_stall``, run behind the egress_wait run; every run now
       leaves stall cycles out of its latency and offer checks
     - fails on release 1.6 (96 packets late); passes on release 1.7 (runs a0-w4-14 and a0-w4-16)
