Floorplan
=========

The floorplan is built by ``flow/floorplan.tcl`` from the synthesized
netlist. The script finds the macros by master name and instance path, so it
follows WAYS without change. All sizes below are in um, and the settings that
they come from are in ``flow/settings.tcl``.

Outline
-------

The core is a rectangle at 1.6:1 with its long side west to east. Its area is
twice the area of the standard cells and macros in the synthesized netlist,
with every flop counted at the area of its scan flop, which is 50%
utilization, and its height and width are rounded to the row height (0.27)
and the site width (0.054). The die adds a margin of 2.16 on every side for
the pins. The port buffers and repair add about 3 points of utilization
before the clock tree.

The outline was set at the third RTL freeze (commit 1e554df) and is fixed in
``flow/settings.tcl`` for A0 and B0:

=========== ================== ============ ===================
\           Width x height     Area (um2)   Utilization
=========== ================== ============ ===================
Core        276.48 x 172.80    47,775.7     50.07% at the scan
                                            swap
Die         280.80 x 177.12    49,735.3
=========== ================== ============ ===================

The frozen netlist has 62,409 cells with its 20 macros, 10,356.4 um2 of
standard cells with scan flops and 13,565.4 um2 of macros. The second freeze
had set a core of 280.80 x 175.50 um from a netlist of 70,186 cells, and the
clock gates of the ingress parser took the utilization there to 48.54% (run
a0-w4-3).

The table below gives the outline for each WAYS from the trial runs in
``runs/``, before the RTL was complete and before the scan flops were
counted.

====== ======== ========== =========== ================= ===========
WAYS   Cells    Cell area  Macro area  Core (W x H)      Run
====== ======== ========== =========== ================= ===========
2      51,674   7,363      10,006      235.87 x 147.42   ways-fit
3      52,209   7,424      11,786      247.97 x 154.98   ways-fit
4      52,896   7,469      13,565      259.63 x 162.27   a0-place-1
5      53,391   7,546      15,345      270.86 x 169.29   ways-fit
6      53,546   7,587      17,124      281.23 x 175.77   ways-fit
====== ======== ========== =========== ================= ===========

Cells is the synthesized netlist's cell count with the macros, and cell area
excludes the macros.

Macro columns
-------------

Every macro stands in the north part of the core with the top of its column
flush with the north edge. The macros keep their pins on one vertical edge,
so they are placed R0 (pins west) or MY (pins east) and never turned by 90
degrees. Macros are placed in columns, and two columns whose pins face each
other share a pin channel between them. The logic that reads those pins sits
in that channel.

==================== ================================== ======================
Spacing              Width                              Holds
==================== ================================== ======================
Pin channel          12.0                               pins of two columns,
                                                        compare or select logic
Entry channel        5.0                                entry RAM pins, where
                                                        the entry RAM stands
                                                        beside its key RAM
Back gap             2.16                               nothing, between two
                                                        columns back to back
Stack gap            1.08                               nothing, between two
                                                        macros in a column
Keep-out (halo)      1.08 all round                     no rows, no cells
==================== ================================== ======================

A pin channel of 12.0 holds 250 rows of 44 sites on the 84.0 of a key RAM,
which is about 2,600 um2 of cells beside two ways of 128-bit compare, well
over what the compare logic needs. The channel is wide enough that the M4
pins of both columns are reached from cell rows and not only from above.

The key RAM (84.0 tall) and its entry RAM (42.0) stand one above the other
where the core has room for both above the corridor and its keep-out, that is
where 84.0 + 1.08 + 42.0 = 127.08 is no more than the core height less 22.0
and 1.08. Where it is not, the entry RAM stands beside its key RAM, on the
side away from the pin channel, with its pins facing the back of the key RAM
across an entry channel. The connection RAMs (84.0 and 42.0) follow the same
rule.

Zones
-----

Data flows west to east through four zones. Zone widths follow from the
columns and channels. What is left of the core width after the macro field
and the ICMP staging RAM goes 40% to zone 1 in the west and 60% to the
egress logic east of the payload buffer, which is the largest logic.

====== ========================================== ====================================
Zone   Columns, west to east                      Logic
====== ========================================== ====================================
1      none                                       ingress register, parser, hash,
                                                  AXI4-Lite at the north edge
2      for each two ways: K and V (MY),           compare and capture in the pin
       pin channel, K and V (R0), back gap        channels
3      context banks 0 and 1 (MY), pin            hit select, context select,
       channel, banks 2 and 3 (R0), back          descriptor queue, connection
       gap, DCID and parameter RAMs (MY),         fields and header builder in the
       pin channel                                channels
4      payload slices 0 to 2 (MY), pin            payload buffer pointers, MSS
       channel, slices 3 and 4 (R0), then         editor, aligner, output register,
       the ICMP staging RAM in the                ICMP builder
       north-east corner (R0)
====== ========================================== ====================================

With an odd WAYS the last way stands alone with its pin channel on its east
side. The standard cells also fill the band between the lowest macro and the
south edge, across the whole width.

Fit table
---------

The field width is the sum of the columns and spacings above. Per WAYS it is

    16.72 x WAYS + 14.16 x ceil(WAYS / 2) + 76.32 + 28.72

with the entry RAMs under their key RAMs. Each entry RAM beside its key RAM
adds 8.93 + 5.0, and the parameter RAM beside the DCID RAM adds 16.72 + 5.0.
The margin is the height from the south edge of the core to the lowest macro,
which must hold the corridor (22.0) and the keep-out. The channel count gives
the pin channels, and then the entry channels where there are any. The ICMP
staging RAM (16.72) stands outside the field.

====== ======== ========= ======== ========= ======= ======== ======= ========
WAYS   Core H   Room for  Entry    Columns,  Field   Zone 1   East    Margin
                a stack   RAM      channels  width            logic   below
====== ======== ========= ======== ========= ======= ======== ======= ========
2      147.42   124.34    beside   10, 4 + 3 202.22  6.75     10.18   61.20
3      154.98   131.90    under    8, 5      183.52  19.12    28.61   27.84
4      162.27   139.19    under    9, 5      200.24  17.06    25.61   35.14
5      169.29   146.21    under    10, 6     231.12  9.23     13.79   42.14
6      175.77   152.69    under    11, 6     247.84  6.64     10.03   48.62
====== ======== ========= ======== ========= ======= ======== ======= ========

At WAYS = 2 the core is too low for a stack by about 3 um, so the entry RAMs
and the parameter RAM stand beside their partners, and the field then takes
most of the width. At WAYS = 5 and 6 zone 1 and the east logic are narrow,
and the parser and the aligner spread into the band under the macros.

Corridor
--------

The south band of 22.0 is the corridor for the 256-bit write bus into the
payload buffer. It lies within the planned 20 to 25 and above the 17 that the
bus needs at half use of M4 and M6. No macro or blockage stands in it.

Keep-outs and blockages
-----------------------

Each macro has a hard placement blockage that is 1.08 wider than the macro
on every side, and the rows are cut at the same distance, so no cell stands
against a macro pin edge. The mouth of each channel, where it opens to the
south, gets a soft blockage 6.0 deep over the channel width. The placer
leaves it free, so the wires that leave the channel have room, while repair
buffers may still stand there.

Pins
----

================= ======= ======== =============================================
Interface         Side    Layers   Place
================= ======= ======== =============================================
Ingress           west    M4, M6   along the whole edge
Egress, ICMP      east    M4, M6   along the whole edge
AXI4-Lite         north   M5, M7   above zone 1, west of the macro field
clk, s_axil_aclk  north   M5, M7   within 6.0 of the middle of the north edge
Resets, scan      north   M5, M7   anywhere on the north edge
================= ======= ======== =============================================

Signals route on M2 to M7. M1 carries only cell pins and rails, and M8 and
M9 carry only the power mesh.

Power grid
==========

The grid is built by ``pdngen`` in the floorplan stage. M1 and M2 carry the
rails, M5 to M7 carry sparse straps that bring current down to them, and M8
and M9 carry the mesh that is fed from above. The macros' supply pins are
horizontal M4 shapes across their whole width, and a macro grid of M5 straps
crosses them over every macro.

=========== ============ ======= ======= ======= ===============================
Layer       Direction    Width   Spacing Pitch   Use
=========== ============ ======= ======= ======= ===============================
M1, M2      horizontal   0.018           0.54    rails on every row
M5          vertical     0.12    0.072   5.4     core straps
M5          vertical     0.216   0.072   2.16    over each macro, to its M4 pins
M6          horizontal   0.16    0.096   5.4     core straps
M7          vertical     0.544   0.096   5.4     core straps
M8          horizontal   2.0     1.0     10.0    mesh
M9          vertical     2.0     1.0     10.0    mesh and block pins
=========== ============ ======= ======= ======= ===============================

M8 stands at its widest legal width. The straps of M5 to M7 take 6%, 8% and
22% of those layers, which the global router's use of 20 to 30% leaves room
for. The M6 straps were narrowed from 0.288 to 0.16 um to give the
router horizontal tracks back (run a0-w2-5), which raises the estimated drop
by 0.2 points.

The vias between M6 and M7 use a cut pitch of 0.078, and those between M8
and M9 one of 0.114. With the default via arrays the V6 spacing rule and the
GDS check of the via array fail. The kit gives M8 and M9 no resistance, so
the floorplan stage sets 8.4e-3 and 8.9e-3 ohm per square on them before it
checks that every supply pin is connected. The technology LEF asks for 1.0
between M8 or M9 wires that are 1.0 or wider and run side by side for 1.8 or
more, so the two rails of the mesh stand 1.0 apart. At 0.4 the router's
check marked every pair of straps.

Feed points
-----------

The block is fed from the top, at bump sites on M9. Each rail has its bumps
on a 40 x 40 grid, placed where an M9 strap of its own rail crosses an M8
strap of the same rail. The straps of VSS are centred at 7.16 + 10k and
those of VDD at 10.16 + 10k, on both layers, in die coordinates. Each bump
pad is 16 um square and lands on the M9 strap under it, so the sign-off's
power sources are five points on that strap, 3 um apart along the pad
(``scripts/bump_sites.py`` writes them into
``signoff/oakham_encap_power.toml``). Points that would lie beyond the end of
a strap, 1 um inside the core, are left out.

====== =================================== ==========================
Rail   Bump x                              Bump y
====== =================================== ==========================
VSS    7.16 + 40i, for i = 0 to 6          7.16 + 40j, for j = 0 to 4
VDD    30.16 + 40i, for i = 0 to 6         30.16 + 40j, for j = 0 to 3
====== =================================== ==========================

IR budget
---------

The specification allows 3% static drop on each rail, 21 mV at the 0.7 V
typical supply, with each 256x128 macro taken at 2.5 mW and every other macro
at 1.5 mW. The sign-off adds those figures to the power that the macros'
Liberty views give for the workload, so it takes the payload buffer macros at
7.1 mW each and all 16 macros at 87 mW, where the specification's figures
sum to 27 mW. The grid is sized for the sign-off's reading, which is the
harder one: 120 mW in all at WAYS = 2, about 2.9 W/mm2.

The first grid (straps every 10.8 to 21.6 um, a mesh of 1.6 um straps every
20 um, one feed point a bump) dropped 8.0% on VDD and 8.6% on VSS in run
a0-w2-signoff-2, most of it near the payload buffer macros. A drop estimate
on that layout and its workload power (runs/a0-w2-grid.rst) showed that the
mesh and the straps of M5 and M6 under it set the drop together, while the
vias into the macros' pins did not. The grid above read 2.25% on VSS in that
estimate.

Clock trees
===========

The trees are built by ``flow/clock_tree.tcl`` on the placed design. Both
clock ports stand at the middle of the north edge.

core_clk enters through a trunk of two BUFx16f buffers. The first stands
under the port and the second at the centre of the macro field, which the
script takes from the bounding box of all macros. The tree builder then
builds a tree below the second buffer with its skew bounded to 30 ps. The
six clock gates get their own trees first, so that the main tree counts the
delay behind each gate and the gated registers are balanced against the rest.
Without that order the gated registers arrived about 250 ps after the others.

The trunk nets, and the spine that feeds the macros, carry the rule
``clock_trunk_rule`` at twice the least spacing. The kit allows only the
widths of its width table on M4 to M7, and twice the least width is not among
them, so the rule takes the next wider one, 0.12 on M4 and M5 and 0.16 on M6
and M7.

lite_clk gets a tree of its own from its port. Its 803 registers give a
shorter tree than core_clk's, and the difference lands on every management
path, so BUFx4 buffers go in at the lite_clk port until its mean register
arrival lies within 8 ps of core_clk's, or until one more buffer would pass
it by more than half a buffer's delay. The global routing stage measures the
two means again on its wires and adds buffers there by the same rule.

Macro clocks
------------

The macro clock pins are taken off core_clk before the tree is built, since
the tree builder would put them on a tree of their own. Afterwards each macro
gets a BUFx12f beside its clock pin, fed from a spine buffer under the trunk
head. The spine keeps the long wires to the macros off the register tree,
which they slowed by about 90 ps when the macros hung on its nets. More
buffers go in ahead of each macro until its clock is the planned time ahead
of the registers that drive its inputs. The advance pays for the 50 ps hold
time of the macro inputs, whose paths have setup time to spare.

The target is an advance of 40 to 60 ps on the routed layout. The routed
macro branches come out later than the placement estimate has them, so the
tree adds buffers until each macro is at most 72 ps ahead. The global
routing stage measures the advance again on its wires and adds or takes out
one chain buffer per macro and round, up to six rounds, until each lies
within 48 to 62 ps. A macro that one buffer steps right over that range keeps
its second state.

The global router's estimate puts both the registers and the macro clock
pins later than the routed extraction does, by different amounts, so the
advance fell by 2 to 18 ps once routed (run a0-w2-6). A stage after detailed
routing measures it again on the router's extraction and tunes it to 44 to
57 ps. A macro too close loses the last buffer of its chain where the chain
has two. One too far ahead gets a weaker master for its last buffer in the
same place, so no routed cell moves: each master no wider than the placed
one is timed on the routed parasitics, and the one nearest 54 ps is kept.
The changed nets are routed again, and the stage runs up to three rounds. A
chain that lost a buffer may then be weakened, and none is stepped further.
The advance of every macro is printed at each of the four stages.

The same stage then walks back from each macro input through the hold
buffers in front of it. Hold repair in the earlier stages ran before the
advance was settled, and some of its buffers stand before macro inputs that
have 60 to 80 ps of hold slack at FF. A buffer is taken out where every load
behind it keeps 5 ps of hold slack on the routed extraction without the
buffer's delay, and its nets are routed again. That extraction agrees with
sign-off's within about 1 ps, and a margin of 10 ps kept 4 of the ICMP RAM's
inputs held with 5.8 to 9.8 ps to spare (run a0-w4-17).
Then the nets of any violation that the detailed router left are stripped of
their wires and routed again, up to three times. The advance is measured
once more and a macro outside the range gets its step, and the hold buffers
are walked again, since a later step can leave more slack before a macro
(the ICMP RAM went from 47.9 to 50.8 ps ahead in run a0-w4-15 and left 7 of
its inputs held without need).

Registers on early leaves of the tree can leave a macro input short of hold
however the advance is tuned, since the advance counts from the mean of the
macro's input registers. After the trees are built, each register whose
path to a macro input has less than 30 ps of hold slack at FF on the
placement estimate gets a BUFx2 of its own on its clock leaf, where the paths
that it launches keep 60 ps of setup slack.

Repair after the trees
----------------------

Once the trees stand, the functional constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean
register arrival. Setup is then repaired at 943 ps at the slow corner and
hold at both corners with a margin of 10 ps. The functional mode holds the
scan inputs constant, so the shift mode constraints are then read for one
more hold repair, which reaches the paths from the scan inputs to the first
flop of each chain, before the cells are legalized. The slow and fast
corners are loaded together, each with the macros' only view.

The scan ports are under case analysis in the functional mode, which the
port buffering skips, so the placement stage gives each of them a BUFx4 of
its own.

Routing
=======

Signals route on M2 to M7 and clocks on M4 to M7. The global router's
capacity is reduced by 0.3 on M2 and by 0.1 on M3 to M7. The stock reduction
of 0.25 on every layer, and 0.5 on M2 and M3, left 108 and 18 tracks of
overflow in the stack gaps between the key and entry RAMs. The 1.08 um gap
between two stacked macros is closed to M2 and M4 from one gcell (0.57 um)
inside the lower macro to one gcell inside the upper one. A gcell across a
macro edge otherwise keeps the gap's share of its M2 and M4 tracks, and east
to west wires crowded into it over the connection table's stack. The global
routing stage repairs slew, capacitance, setup and hold on the global wires,
and the detailed router then runs on eight threads.

The kit's technology LEF states no antenna rules, so the antenna check finds
nothing and no diode is inserted. Every row is filled with filler and decap
cells of each threshold flavour. The kit ships no metal fill rules, so no
metal fill is added. Note that the technology LEF gives M5 a density window
of 15 to 90%, which neither the router nor the sign-off's default decks
check.

The GDS is merged by the layout viewer from the final DEF and the kit's cell
layouts, with the platform's layer map, which writes pin shapes on datatype
251 as the sign-off's deck reads them. The kit has no layout for the five
SRAM masters, so they stay empty cells in the GDS.
