=======
a0-w2-1
=======

The whole flow at WAYS = 2, from synthesis to a routed, filled database and
GDS, made with ``make route`` on the RTL of the option-scan change. WAYS was
set to 2 because its synthesized cell count is the nearest to the planned
50,000 of all values from 2 to 6, both on the first netlist (run ways-fit) and
on this one.

Synthesis
=========

====== ============= ================================================
WAYS   synth_cells   Note
====== ============= ================================================
2      70,677        this run, 16 macros
4      72,614        same RTL, synthesis only
====== ============= ================================================

The count is 41% over the plan. The option scan of the ingress parser added
about 20,000 cells (run rtl-latency-1), and the design has 14,152 flops where
the plan expected 8,000.

Floorplan
=========

The core is 252.29 x 157.68 um and the die 256.61 x 162.00 um, from 9,879 um2
of cells and 10,006 um2 of macros at 50%. At WAYS = 2 the key and entry RAMs
stack in 127.08 um against 134.60 um of room, so every entry RAM stands under
its key RAM. The macro field is 152.64 um wide, zone 1 33.16 um and the east
logic 49.77 um, and the corridor is 22.00 um. The pins are 307 on the west
edge, 402 on the east and 143 on the north.

.. image:: a0-w2-1-density.png

The placement density picture shows the four zones. The corridor and the
east logic are full, and the pin channels between the macro columns are used.

Timing and routing
==================

Setup is at the slow corner with the OCV derates and uncertainty of the
constraints, hold at the fast corner.

=================== ========= ========= ========= =========== ==========
Stage               Setup 943 Setup 980 Hold      Overflow    Router DRC
=================== ========= ========= ========= =========== ==========
Detailed placement  +17.0 ps  +54.0 ps  +29.8 ps
Global route        +25.2 ps            +10.0 ps  3 tracks
Routed, extracted   +43.0 ps  +80.0 ps  +6.6 ps               0
=================== ========= ========= ========= =========== ==========

The global-route overflow is over the reduced capacity only, on three gcell
edges that still had free tracks. The routed design has 80,557 cells with
11,835 um2 of standard-cell area, 12.8% of them SLVT.

The core_clk tree has a mean arrival of 274.3 ps at the slow corner, and its
1,074 registers on port paths lie within 7.7 ps of it. The 101 lite_clk port
registers lie within 3.5 ps of lite_clk's mean of 305.8 ps. The 21 macro clock
pins are fed from a spine of their own, and every macro is clocked 42.7 to
59.5 ps ahead of the registers that drive its inputs.

.. image:: a0-w2-1.png

Not checked here
================

The figures above are the router's own. The sign-off run on this database is
recorded in ``runs/README.rst``. The SRAMs have typical-only views, so every
path through them is an estimate. No metal fill was added, since the kit has
no fill rules.
