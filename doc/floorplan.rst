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
which is 50% utilization, and its height and width are rounded to the row
height (0.27) and the site width (0.054). The die adds a margin of 2.16 on
every side for the pins. The scan swap, the port buffers and repair add about
3 points of utilization before the clock tree.

The table gives the outline for each WAYS from the runs in ``runs/``. The
standard-cell figures follow the RTL, so they move with every change of it.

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
M5          vertical     0.12    0.072   10.8    core straps
M5          vertical     0.12    0.072   4.32    over each macro, to its M4 pins
M6          horizontal   0.288   0.096   10.8    core straps
M7          vertical     0.544   0.096   21.6    core straps
M8          horizontal   1.6     0.4     20.0    mesh
M9          vertical     1.6     0.4     20.0    mesh and block pins
=========== ============ ======= ======= ======= ===============================

The vias between M6 and M7 use a cut pitch of 0.078, and those between M8
and M9 one of 0.114. With the default via arrays the V6 spacing rule and the
GDS check of the via array fail. The kit gives M8 and M9 no resistance, so
the floorplan stage sets 8.4e-3 and 8.9e-3 ohm per square on them before it
checks that every supply pin is connected.

Feed points
-----------

The block is fed from the top, at bump sites on M9. Each rail has its bumps
on a 40 x 40 grid, and the VDD grid is offset from the VSS grid by 22 across
and 20 up, so that every bump sits on the centre line of an M9 strap of its
own rail. The M9 straps of VSS are centred at x = 7.16 + 20k and those of VDD
at x = 9.16 + 20k in die coordinates. The first VSS bump is at (7.16, 7.16)
and the first VDD bump at (29.16, 27.16). These sites are the sign-off's
power sources.

IR budget
---------

The specification allows 3% static drop on each rail, 21 mV at the 0.7 V
typical supply. The macros are taken at 2.5 mW for each 256x128 and 1.5 mW
for every other macro, which is 35 mW at WAYS = 4. With about 40 mW of
standard-cell power, the block draws about 110 mA over 0.041 mm2, about
1.8 W/mm2. All figures in this section are estimates, and the sign-off's
drop analysis decides.

=============================== ====== ==========================================
Part of the path                Share  Basis
=============================== ====== ==========================================
Bump to M8 and M9 mesh          1.5%   a grid of 50 at 1.6 W/mm2 read 2.7% with
                                       one point a bump; 40 scales it by 0.64
                                       and 1.8 W/mm2 by 1.1
M7 to M5 straps                 1.0%   straps every 10.8 to 21.6 under the mesh
M2 and M1 rails                 0.5%   rails of 10.8 between M5 straps
=============================== ====== ==========================================

The static drop has not been analysed yet, so these shares are the plan and
not a result.
