==========
a0-place-1
==========

The first run of the flow through detailed placement at WAYS = 4, synthesized
and placed against 943 ps and reported at 943 and 980 ps. It was made with
``make place`` and ``make ci-flow``.

Synthesis
=========

======================== ==============================================
Figure                   Value
======================== ==============================================
synth_cells              52,896, the 20 macros included
Registers                11,491
Clock gates              6 ICG cells from the ``clock_gate`` wrapper
SLVT share               4.4% (2,337 of 52,876 standard cells)
Slack by the estimate    +2 ps at 943 ps
======================== ==============================================

Placement
=========

The core is 259.63 x 162.27 um, from 7,469 um2 of cells and 13,565 um2 of
macros at 50%. The key and entry RAMs stand one above the other, and the
lowest macro edge is 35.14 um above the south edge. The scan swap took all
11,491 flops. The chains have 763 or 764 core_clk flops (chains 0 to 13) and
401 or 402 lite_clk flops (chains 14 and 15), and a tree of 501 buffers
carries ``scan_en``. Repair inserted 371 input and 442 output port buffers
and 1,943 buffers in 973 nets, and resized 865 cells. The global placer ended
at an overflow of 0.0995, and the placed utilization is 53.5%.

.. image:: a0-place-1.png

.. image:: a0-place-1-density.png

Both pictures are made by ``flow/pictures.tcl`` (``make pictures``) from the
placed DEF. Zone 1 at the west edge and the corridor in the south hold few
cells, and the ingress logic sits under the ways.

Timing
======

=============== ============ ============= =========== ========== ==========
Period          Setup WNS    Setup TNS     Failing     Hold WNS   SLVT share
=============== ============ ============= =========== ========== ==========
943 ps          -217.2 ps    -69,588 ps    618         +25.5 ps   6.8%
980 ps          -187.8 ps    -53,319 ps    523         +25.5 ps   6.8%
=============== ============ ============= =========== ========== ==========

The clocks are ideal, and no timing repair has run, since the flow stops at
detailed placement. The failing endpoints at 980 ps lie in four units:
``u_icmp`` 310, ``u_mss`` 152, ``u_ingress`` 55 and ``u_desc_queue`` 6.

The worst path at both periods starts at the ``icmp_axis_tready`` input,
which has 50% of the period as its budget, and ends at the ICMP output
register. The ready input steers the enable of all 64 data bits through a
buffer tree that repair built for slew alone:

::

    490.0  490.0 ^ input external delay
      2.2  492.2 ^ icmp_axis_tready (in)
     ...
     64.4  984.5 v load_slew2385/Y (BUFx5_ASAP7_75t_L)      fanout 64
     73.8 1068.6 v _069352_/Y (AO32x1_ASAP7_75t_L)
   1114.1          data arrival time
   -187.8          slack (VIOLATED)

The worst path between registers, -180.2 ps at 980 ps, runs from
``u_ingress.head_select[0]`` to ``u_ingress.next_select[3]``. In ``u_mss`` the
worst, -87.8 ps, runs from ``u_header.mss_offset[0]`` to the MSS editor's
output data.

A trial repair was run on the same placed database outside the flow, in one
session of the router: ``repair_timing -setup -skip_pin_swap``, then
``detailed_placement`` and the same parasitics. It resized 12,987 cells, 6,391
of them by a Vt swap, inserted 2,277 buffers and removed 1,099.

=============== ============ ============= ========== ===========
Period          Setup WNS    Setup TNS     SLVT share Cell area
=============== ============ ============= ========== ===========
943 ps          -16.1 ps     -22.6 ps      7.9%       8,720 um2
980 ps          +3.7 ps      0             5.0%       8,706 um2
=============== ============ ============= ========== ===========

After it, only two endpoints fail at 943 ps, both in ``u_icmp.free_words``.
The trial is not part of the flow, since repair belongs after the clock tree,
and ideal clocks hide the tree's skew.

Timing is limited by two things. Paths from a ready input that feed a wide
register enable in the same cycle cannot meet a 50% port budget, and these
need a register on the ready in the RTL. The ingress parser's select logic
and the MSS editor's byte placement are deeper than one cycle allows without
repair. The trial shows that repair mends all of these at 980 ps and all but
the ICMP free-word count at 943 ps, with ideal clocks.

Not checked
===========

No clock tree or routing was run, and timing repair only as the trial above,
so there is no figure for hold at the fast corner, routing overflow or DRC. The static drop was not
analysed. The early sign-off on this DEF passed its lock, placement,
exceptions, constrained and sdc checks (SIGNOFF PARTIAL).
