====
Runs
====

Every run below was made with the Makefile at the root on RTL that was still
being written, so the cell counts move from run to run. Setup is at the slow
corner and hold at the fast one, with the OCV derates and uncertainty of the
constraints. Up to detailed placement the clocks are ideal and the wires are
placement estimates. The routed rows use the router's own extraction. Figures
that involve the SRAMs rest on their typical-only models and are estimates.

================================= ============ ======== ========= ====== =========== ====== ============
Run                               Stage        WNS (ps) TNS (ps)  Hold   Overflow    DRC    Area (um2)
================================= ============ ======== ========= ====== =========== ====== ============
synth-scan-passthrough, before    synthesis    -65 est.                                      20,254
synth-scan-passthrough, after     synthesis    +2 est.                                       20,256
check-keepouts                    global place                           0.0995 GPL
equivalence-two-steps             synthesis
early-scan-ports                  detail place
a0-place-1, 943 ps                detail place -217.2   -69,588   +25.5  0.0995 GPL  n/a    22,185
a0-place-1, 980 ps                detail place -187.8   -53,319   +25.5  0.0995 GPL  n/a    22,185
a0-place-1, repair trial, 943 ps  detail place -16.1    -22.6            0.0995 GPL  n/a    22,285
a0-place-1, repair trial, 980 ps  detail place +3.7     0                0.0995 GPL  n/a    22,271
ways-fit                          floorplan
a0-route-1, placed, 943 ps        detail place +17.0    0         +29.8                      25,128
a0-route-1, placed, 980 ps        detail place +54.0    0         +29.8                      25,128
a0-route-1, clock trees           clock tree   +6.8     0         +10.0
a0-route-1, global route          global route +7.1     0         +10.0  3 tracks
a0-route-1, routed, 943 ps        routed       +34.7    0         +4.6   3 tracks    0      25,681
a0-route-1, routed, 980 ps        routed       +62.6    0         +4.6   3 tracks    0      25,681
a0-route-1, sign-off, 980 ps      routed       +69.3    0         +4.9
a0-w2-1, placed, 943 ps           detail place +17.0    0         +29.8                      19,885
a0-w2-1, global route             global route +25.2    0         +10.0  3 tracks
a0-w2-1, routed, 943 ps           routed       +43.0    0         +6.6   3 tracks    0      21,842
a0-w2-1, routed, 980 ps           routed       +80.0    0         +6.6   3 tracks    0      21,842
a0-w2-signoff-1, 980 ps           sign-off     +87.9    0         -6.6   3 tracks    0      21,842
a0-w2-2, routed, 943 ps           routed       +20.3    0         +12.5  1 track     0      23,098
a0-w2-2, routed, 980 ps           routed       +57.3    0         +12.5  1 track     0      23,098
a0-w2-signoff-2, 980 ps           sign-off     +59.6    0         -3.7   1 track     0      23,098
================================= ============ ======== ========= ====== =========== ====== ============

Area is that of the standard cells and macros. Synthesis figures marked est.
are the synthesis tool's estimate of the layout. Hold before the clock tree is
with ideal clocks and shows only that no path is shorter than a hold time.
Overflow is the global placer's final density overflow up to detailed
placement, and the global router's overflow in tracks from then on. DRC is
the count of the router's markers after detailed routing. The records:

- ``synth-scan-passthrough.rst``: the scan wire of the RTL set the pace of
  synthesis.
- ``check-keepouts.rst``: the keep-out check moved from global to detailed
  placement.
- ``equivalence-two-steps.rst``: the proof of the placed netlist against the
  RTL is split in two.
- ``early-scan-ports.rst``: the scan ports are held in the functional mode.
- ``a0-place-1.rst``: the first placed run at WAYS = 4.
- ``ways-fit.rst``: synthesis and floorplan at WAYS = 2 to 6.
- ``rtl-timing-1.rst``: RTL changes for the worst placed paths.
- ``rtl-latency-1.rst``: the option scan and the short-packet charge for the latency limit.
- ``a0-w2-1.rst``: the whole flow at WAYS = 2 on the RTL with the option scan.
- ``a0-w2-signoff-1.rst``: the first whole sign-off run, on a0-w2-1.
- ``a0-w2-signoff-2.rst``: run a0-w2-2 with the fixes it asked for, and its
  sign-off, recorded in ``signoff.csv``.
- ``a0-route-1.rst``: the first run to a routed, filled database and GDS.
