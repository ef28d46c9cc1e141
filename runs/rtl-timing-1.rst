============
rtl-timing-1
============

Timing changes in the RTL before the freeze, at WAYS = 4. Every run was
``make place`` (synthesis and layout against 943 ps, reports at 943 and
980 ps), and the flow now repairs setup before detailed placement. The
committed RTL was run through the same flow to give the starting figures.
Slack before repair comes from the global placement with the port buffers
and the design repair of the flow but without ``repair_timing``, and shows
the depth of the logic. Slack after repair is that of the flow's reports.

After each change the testbench was run with ``signoff run
signoff/oakham_encap.toml --only lock,design,bench``. It passes with the
final RTL (16 of 16 items), and the workload still gives a latency of 18
cycles, 500 lookups and 1,000 egress beats per thousand cycles.

Starting point
==============

With the committed RTL the flow met 943 ps by 15.4 ps after repair, which
leaves no margin for the clock tree and routing. Before repair the worst
paths were these:

::

    Startpoint: icmp_axis_tready (input port clocked by core_clk)
    Endpoint: u_icmp.free_words[7]$_DFF_P_
      471.5  471.5 v input external delay
       71.4  575.9 ^ _068975_/Y (NAND2x1_ASAP7_75t_SL)
      ...
       25.3  948.6 ^ _095051_/Y (AO221x1_ASAP7_75t_SL)
      -64.4   slack (VIOLATED)

    Startpoint: u_ingress.walk_state[0]$_DFFE_PP_
    Endpoint: u_ingress.result_fill[3]$_DFF_P_
       92.9  300.1 v _073243_/Y (BUFx4_ASAP7_75t_L)      fanout 33
      109.9  684.4 v _095562_/Y (OR5x1_ASAP7_75t_SL)
       41.5  944.3 ^ _096341_/Y (AO21x2_ASAP7_75t_SL)
       39.4  983.7 v _096342_/CON (FAx1_ASAP7_75t_SL)
     -206.9   slack (VIOLATED)

    Startpoint: u_icmp.is_v6$_DFFE_PP_
    Endpoint: u_icmp.address_partial[52]$_DFF_P_
       85.8  215.0 v _055186_/Y (BUFx5_ASAP7_75t_L)      fanout 35
       45.2  342.1 ^ _075879_/CON (FAx1_ASAP7_75t_L)
      ...
       42.9  994.7 ^ _093957_/SN (FAx1_ASAP7_75t_SL)
     -119.5   slack (VIOLATED)

The ICMP ready input steered the three output slots and the free-word
adder. The option walk selects a window byte by the cursor and ends in
adders on the queue counts. The ICMP address words went through four-input
adders whose carry chains were mapped as ripple chains of full adders.

Changes
=======

ICMP output
  An output register and a one-entry skid register stand between the slots
  and the port, as on the egress. A slot moves into them only while the skid
  register is empty, so ``icmp_axis_tready`` drives only the enables of these
  two registers and the valid logic. The free-word count adds a taken beat a
  cycle late, and the room check adds that beat back, so a word is free to
  the next message from the cycle after its beat is taken, as the
  specification (interface, ICMP replies) requires. Messages leave one cycle
  later than before.

ICMP address sum
  The sixteen address words are reduced in carry-save form over two cycles,
  and the carries are resolved in a third cycle. The sum is ready at the
  earliest FINAL state, four cycles after the captured beat.

Option walk
  The queue counts are formed for every pop before the pop is known, and
  the late pop only selects among them. The small fields of the head and
  next slots (start state, position, next header, beat index, byte count and
  end flag) are held in registers that load from the slot that the pop will
  make the head, so the cursor no longer waits for the one-hot slot select.
  The idle walk state is decoded into a register of its own.

MSS edit
  The header builder decodes the MSS and checksum offsets into beat numbers
  and byte-lane masks, and adds the three checksum words, when it moves a
  decision to the readout. The editor folds the sum on the first beat and
  takes the checksum from its register, since the TCP checksum starts at byte
  36 or later and is never in the first beat. An assertion in the header
  builder checks this. The cycle table is unchanged.

Descriptor queue
  The count of packets in flight is selected from precomputed values by the
  admission, which follows ``s_axis_tvalid`` in the same cycle.

Results
=======

Worst setup slack by path group at 943 ps:

=================================== ======== ======== ======== ========
Group                               Committed RTL     Changed RTL
----------------------------------- ----------------- -----------------
\                                   Before   After    Before   After
=================================== ======== ======== ======== ========
From icmp_axis_tready               -64.4    +15.6    +55.2    +118.8
To u_icmp free-word count           -64.4    +15.6    +88.3    +82.2
To u_icmp address sum               -119.5   +15.4    +10.8    +85.1
To u_icmp, all                      -119.5   +15.4    -157.9   +68.9
To u_ingress queue counts           -206.9   +29.6    -145.1   +64.0
To u_ingress slot selects           -167.5   +44.1    -132.2   +72.8
To u_ingress walk position          -184.6   +30.2    -128.8   +61.1
To u_ingress, all                   -206.9   +29.6    -175.2   +56.9
To u_mss output data                -24.8    +34.0    +151.9   +227.0
To u_header, all                    +12.3    +80.2    -27.3    +66.3
To u_desc_queue in-flight count     -132.2   +43.1    -38.0    +124.0
To u_desc_queue, all                -132.2   +43.1    -143.5   +79.4
=================================== ======== ======== ======== ========

Slacks are in ps. The changes were made one after another, with these
figures after repair at 943 ps:

============================================ ========== ==================================
Step                                         WNS (ps)   Worst endpoint
============================================ ========== ==================================
Committed RTL                                +15.4      ``u_icmp.address_sum[18]``
ICMP output register and free-word count     +24.2      ``u_ingress.queue_fill[2]``
Queue counts and head start fields           +20.8      ``u_icmp.address_sum[18]``
Address sum in carry-save form, one cycle    +7.1       ``u_icmp.address_save[31]``
Address sum over two cycles, MSS decode      +43.0      ``u_header.new_csum[3]``
Checksum fold in the editor, in-flight count +47.4      ``u_ingress.walk_position[3]``
Idle walk state register                     +45.6      ``u_ingress.head_index[1]``
Head and next count and end registers        +56.9      ``u_ingress.next_count[5]``
============================================ ========== ==================================

A single carry-save stage of all sixteen words took six levels of full
adders, which were slower than the ripple chain they replaced, so the
reduction was split over two cycles. The results move by a few ps from run
to run with the placement, so the step of the idle-state register is within
that spread.

================ ============== ============== ========== ========== ======= ======== ======== ===========
Run              Period         WNS before     TNS before WNS after  TNS     SLVT     Flops    Cell area
================ ============== ============== ========== ========== ======= ======== ======== ===========
Committed RTL    943 ps         -206.9 ps      -11,001 ps +15.4 ps   0       10.3%    11,491   8,730 um2
Committed RTL    980 ps                                   +34.1 ps   0       10.3%    11,491   8,730 um2
Changed RTL      943 ps         -175.2 ps      -13,680 ps +56.9 ps   0       5.7%     11,893   8,943 um2
Changed RTL      980 ps                                   +93.9 ps   0       5.7%     11,893   8,943 um2
================ ============== ============== ========== ========== ======= ======== ======== ===========

The worst path after repair now runs from ``u_ingress.next_select[4]``
through the window bytes and the walk step to the pop, which loads
``u_ingress.next_count[5]``. That is one step of the option walk, and a step
must finish in one cycle to keep the walk rate. Repair changed 17,436 cells
(8,717 of them by a Vt swap) and inserted 2,334 buffers, against 15,051 and
2,525 with the committed RTL. The changes add 402 registers, most of them in
the ICMP output and skid registers and the MSS lane masks.

The negative slack before repair grew in total, because the new head and
next registers are endpoints of the walk step, and because the ICMP checksum
sums of the FINAL state (``ip_sum``, ``icmp_sum``) and the body sum came out
up to 158 ps short before repair in this placement. Repair mends both with
more than 60 ps to spare.

Not checked
===========

No clock tree or routing was run, so the margin of 56.9 ps at 943 ps is
with ideal clocks and placement parasitics. Hold was seen only with ideal
clocks (+28.1 ps). Equivalence of the placed netlist with the changed RTL
was not run, nor the sign-off checks of the RTL against the netlist. The
paths into the descriptor queue's admission thresholds, from the registered
egress stall through the credit arithmetic, remain 143 ps short before
repair and were not changed.
