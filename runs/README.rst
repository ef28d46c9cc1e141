====
Runs
====

Every run below was made with the Makefile at the root. Up to run a0-w2-3 the
RTL was still being written, so the cell counts move from run to run. Runs
a0-w2-4 to a0-w2-7 have the RTL of commit bc13ca3, and run a0-w2-8 the frozen
RTL of commit 0ada9c7. From run w4-trial on, WAYS is 4 (20 macros): the
trials (runs/w4-trials.rst) ran the RTL before the second freeze, run a0-w4-1
the RTL of the second freeze (commit fb3cc16) at its fixed outline, and run
b0-1 is B0's ECO round on it. Runs a0-w4-2 and a0-w4-3 ran fixes after the
second freeze on its outline, a0-w4-4 the third freeze (commit 1e554df) at
its new outline, and a0-w4-5 to a0-w4-7 the fixes after it. Setup is at the slow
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
a0-w2-3, routed, 943 ps           routed       +15.2    0         +7.9   10 tracks   0
a0-w2-3, routed, 980 ps           routed       +52.2    0         +7.9   10 tracks   0
a0-w2-4, routed, 943 ps           routed       +15.4    0         +8.9   49 tracks   0      22,078
a0-w2-4, routed, 980 ps           routed       +52.4    0         +8.9   49 tracks   0      22,078
a0-w2-5, routed, 943 ps           routed       +23.6    0         +9.1   0           1
a0-w2-5, routed, 980 ps           routed       +60.6    0         +9.1   0           1
a0-w2-6, routed, 943 ps           routed       +20.0    0         +4.9   15 tracks   0      22,083
a0-w2-6, routed, 980 ps           routed       +57.0    0         +4.9   15 tracks   0      22,083
a0-w2-6, sign-off, 980 ps         sign-off     +66.1    0         +3.6   15 tracks   0      22,083
a0-w2-7, routed, 943 ps           routed       +10.1    0         +6.5   2 tracks    0      22,054
a0-w2-7, routed, 980 ps           routed       +47.1    0         +6.5   2 tracks    0      22,054
a0-w2-7, sign-off, 980 ps         sign-off     +63.5    0         +5.3   2 tracks    0      22,054
a0-w2-8, routed, 943 ps           routed       -39.2    -270.4    +7.1   3 tracks    0      21,987
a0-w2-8, routed, 980 ps           routed       -2.2     -4.1      +7.1   3 tracks    0      21,987
a0-w2-8, sign-off, 980 ps         sign-off     +4.6     0         +6.1   3 tracks    0      21,987
w4-trial, placed, 943 ps          detail place +17.7    0         +27.2                      25,263
w4-trial, global route            global route +8.1     0         +10.0  6 tracks
w4-trial, routed, 943 ps          routed       +21.4    0         +8.9   6 tracks    0      25,828
g1-trial, global route            global route +19.4    0         +10.0  2 tracks
g1-trial, routed, 943 ps          routed       +35.7    0         +7.6   2 tracks    0      25,665
a0-w4-1, global route             global route +13.0    0         +10.0  5 tracks
a0-w4-1, routed, 943 ps           routed       +22.4    0         +5.8   5 tracks    0      26,045
a0-w4-1, routed, 980 ps           routed       +59.4    0         +5.8   5 tracks    0      26,045
a0-w4-1, sign-off, 980 ps         sign-off     +69.9    0         +5.0   5 tracks    0      26,045
b0-1, routed, 943 ps              routed       +34.9    0         +5.8               0      26,045
b0-1, sign-off, 943 ps            sign-off     +44.6    0         +5.0               0      26,045
a0-w4-2, global route             global route +14.8    0         +10.0  0
a0-w4-2, routed, 943 ps           routed       +9.1     0         +6.5   0           10     26,081
a0-w4-2, routed, 980 ps           routed       +46.1    0         +6.5   0           10     26,081
a0-w4-3, global route             global route +12.5    0         +10.1  3 tracks
a0-w4-3, routed, 943 ps           routed       +7.3     0         +5.8   3 tracks    10     25,545
a0-w4-4, global route             global route +12.4    0         +10.0  4 tracks
a0-w4-4, routed, 943 ps           routed       +12.5    0         +6.4   4 tracks    11     25,490
a0-w4-4, routed, 980 ps           routed       +49.5    0         +6.4   4 tracks    11     25,490
a0-w4-4, skew trial, 943 ps       routed       +14.4    0         +5.7   4 tracks    0      25,507
a0-w4-5, global route             global route +12.4    0         +10.0
a0-w4-5, routed, 943 ps           routed       -3.3     -4.5      +2.3               2
a0-w4-5, routed, 980 ps           routed       +33.7    0         +2.3               2
a0-w4-6, global route             global route +11.9    0         +10.0  5 tracks
a0-w4-6, routed, 943 ps           routed       +7.9     0         +6.5   5 tracks    0      25,747
a0-w4-6, routed, 980 ps           routed       +44.9    0         +6.5   5 tracks    0      25,747
a0-w4-6, sign-off, 980 ps         sign-off     +57.4    0         +4.4   5 tracks    0      25,747
b0-2, routed, 943 ps              routed       +10.0    0         +10.0              0
b0-2, sign-off, 943 ps            sign-off     +28.1    0         +4.4               0
a0-w4-7, global route             global route +12.0    0         +10.0  2 tracks
a0-w4-7, routed, 943 ps           routed       +12.7    0         +5.4   2 tracks    0      25,524
a0-w4-7, routed, 980 ps           routed       +49.7    0         +5.4   2 tracks    0      25,524
a0-w4-7, sign-off, 980 ps         sign-off     +60.6    0         +6.5   2 tracks    0      25,524
b0-3, routed, 943 ps              routed       +27.1    0         +5.4               0
b0-3, sign-off, 943 ps            sign-off     +40.3    0         +6.5               0
a0-w4-8, global route             global route +11.4    0         +10.0  0
a0-w4-8, routed, 943 ps           routed       +15.2    0         +4.7   0           0      25,501
a0-w4-8, routed, 980 ps           routed       +52.2    0         +4.7   0           0      25,501
a0-w4-8, sign-off, 980 ps         sign-off     +65.9    0         +5.8   0           0      25,501
b0-4, routed, 943 ps              routed       +31.8    0         +4.7               0
b0-4, sign-off, 943 ps            sign-off     +39.1    0         +5.8               0
a0-eco-1, routed, 943 ps          ECO, routed  -2.2     -2.2      +4.7   0           0      25,537
a0-eco-1, sign-off, 980 ps        sign-off     +46.6    0         +5.8   0           0      25,537
b0-5, routed, 943 ps              routed       +31.3    0         +4.7               0
b0-5, sign-off, 943 ps            sign-off     +39.4    0         +5.8               0
eco-route-1, held route, 943 ps   ECO, routed  -4.0     -7.9      +4.7   0           0
a0-eco-2, routed, 943 ps          ECO, routed  -30.8    -224.5    +4.7   0           0      25,676
a0-eco-2, sign-off, 980 ps        sign-off     +17.4    0         +5.8   0           0      25,676
b0-6, routed, 943 ps              routed       -6.4     -6.4      +4.7               0
b0-6, sign-off, 943 ps            sign-off     +15.3    0         +5.8               0
a0-spare-1, routed, 943 ps        ECO, routed  -31.1    -223.8    +4.7   0           0      25,894
a0-spare-1, sign-off, 980 ps      sign-off     +19.0    0         +5.8   0           0      25,894
b0-7, routed, 943 ps              routed       -1.0     -1.0      +4.7               0
b0-7, sign-off, 943 ps            sign-off     +13.6    0         +5.8               0
a0-metal-1, routed, 943 ps        ECO, routed  -32.4    -224.6    +4.7   0           0      25,894
a0-metal-1, sign-off, 980 ps      sign-off     +19.9    0         +5.8   0           0      25,894
b0-8, first round, 943 ps         routed       -13.9    -20.9     +4.7               0
b0-8, first round, sign-off       sign-off     -0.9     -0.9      +5.8               0
b0-8, routed, 943 ps              routed       -13.8    -20.7     +4.7               0
b0-8, sign-off, 943 ps            sign-off     +7.2     0         +5.8               0
a0-w4-9, global route             global route +15.0    0         +10.1  3 tracks
a0-w4-9, routed, 943 ps           routed       +14.5    0         +7.5   1 track     0      25,871
a0-w4-9, routed, 980 ps           routed       +36.7    0         +7.5   1 track     0      25,871
a0-w4-9, spare cells, 943 ps      ECO, routed  +13.8    0         +8.1               0
a0-w4-9, sign-off, 980 ps         sign-off     +44.8    0         +5.3               0
a0-w4-10, global route            global route -87.7    n/a       +6.7
a0-w4-10, routed, 943 ps          routed       -55.5    -11,799   +7.1               0      25,873
a0-w4-10, routed, 980 ps          routed       -18.5    -808      +7.1               0      25,873
a0-w4-11, global route            global route +16.4    0         +10.1  2 tracks
a0-w4-11, routed, 943 ps          routed       +17.4    0         +5.5   2 tracks    0      25,965
a0-w4-11, routed, 980 ps          routed       +54.4    0         +5.5   2 tracks    0      25,965
a0-w4-11, sign-off, 980 ps        sign-off     +61.5    0         +7.3               0
a0-w4-12, global route            global route +13.1    0         +10.0  2 tracks
a0-w4-12, routed, 943 ps          routed       +7.8     0         +3.5   1 track     0      25,963
a0-w4-12, routed, 980 ps          routed       +44.8    0         +3.5   1 track     0      25,963
a0-w4-13, routed, 943 ps          routed       +10.9    0         +3.9   1 track     0      25,963
a0-w4-13, routed, 980 ps          routed       +43.8    0         +3.9   1 track     0      25,963
a0-w4-13, spare cells, 943 ps     ECO, routed  +8.9     0         +0.7               0      26,193
a0-w4-13, sign-off, 980 ps        sign-off     +55.7    0         +1.3               0
a0-w4-14, spare cells, 943 ps     ECO, routed  +8.9     0         +4.6               0      26,193
a0-w4-14, sign-off, 980 ps        sign-off     +54.8    0         +5.6               0
b0-9, routed, 943 ps              routed       +32.8    0         +9.1               0
b0-9, sign-off, 943 ps            sign-off     +40.3    0         +8.9               0
a0-w4-15, routed, 943 ps          routed       +3.1     0         +3.8   1 track     0      25,961
a0-w4-15, routed, 980 ps          routed       +40.1    0         +3.8   1 track     0      25,961
a0-w4-16, routed, 943 ps          routed       +3.1     0         +3.8   1 track     0      25,961
a0-w4-16, routed, 980 ps          routed       +40.1    0         +3.8   1 track     0      25,961
a0-w4-16, spare cells, 943 ps     ECO, routed  +3.0     0         +3.9               0      26,189
a0-w4-16, sign-off, 980 ps        sign-off     +55.2    0         +3.9               0
b0-10, routed, 943 ps             routed       +25.6    0         +10.0              0
b0-10, sign-off, 943 ps           sign-off     +36.5    0         +7.3               0
a0-w4-17, global route            global route +1.8     0         +10.0  5 tracks
a0-w4-17, routed, 943 ps          routed       +6.9     0         +2.3   5 tracks    0      25,945
a0-w4-17, routed, 980 ps          routed       +43.9    0         +2.3   5 tracks    0      25,945
a0-w4-17, spare cells, 943 ps     ECO, routed  +6.9     0         +3.2               0      26,170
a0-w4-17, sign-off, 980 ps        sign-off     +53.0    0         +2.7               0
b0-11, routed, 943 ps             routed       +7.4     0         +9.1               0
b0-11, sign-off, 943 ps           sign-off     +16.4    0         +7.6               0
a0-w4-18, routed, 943 ps          routed       +7.0     0         +2.3   5 tracks    0      25,944
a0-w4-18, routed, 980 ps          routed       +44.0    0         +2.3   5 tracks    0      25,944
a0-w4-18, spare cells, 943 ps     ECO, routed  +6.9     0         +2.4               0      26,170
a0-w4-18, sign-off, 980 ps        sign-off     +53.0    0         +1.8               0
b0-12, routed, 943 ps             routed       +6.6     0         +9.1               0
b0-12, sign-off, 943 ps           sign-off     +15.7    0         +7.5               0
a0-w4-19, global route            global route +16.3    0         +10.0  7 tracks
a0-w4-19, routed, 943 ps          routed       +21.1    0         +4.0   7 tracks    0      26,037
a0-w4-19, routed, 980 ps          routed       +58.1    0         +4.0   7 tracks    0      26,037
a0-w4-19, spare cells, 943 ps     ECO, routed  +21.3    0         +3.8               0      26,268
a0-w4-19, sign-off, 980 ps        sign-off     +65.0    0         +4.6               0
b0-13, routed, 943 ps             routed       +37.1    0         +9.6               0
b0-13, sign-off, 943 ps           sign-off     +47.0    0         +4.6               0
a0-w4-20, global route            global route +22.6    0         +10.0  4 tracks
a0-w4-20, routed, 943 ps          routed       +37.1    0         +4.2   4 tracks    0      26,033
a0-w4-20, routed, 980 ps          routed       +73.3    0         +4.2   4 tracks    0      26,033
a0-w4-20, spare cells, 943 ps     ECO, routed  +37.6    0         +3.6               0      26,266
a0-w4-20, sign-off, 980 ps        sign-off     +76.1    0         +4.8               0
b0-14, routed, 943 ps             routed       +37.6    0         +3.6               0
b0-14, sign-off, 943 ps           sign-off     +46.5    0         +4.8               0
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
- ``a0-w2-grid.rst``: the power grid for the static drop limit.
- ``a0-w2-3.rst``: runs a0-w2-3 to a0-w2-5, the gaps between stacked macros
  and the clock port beside a strap.
- ``a0-w2-6.rst``: the outline with scan flops, the clock trunk along the north
  edge and the macro clock advance lost in routing.
- ``a0-w2-7.rst``: the first run at the frozen outline, and its sign-off.
- ``a0-w2-8.rst``: the frozen RTL through the whole flow, and its sign-off,
  recorded in ``signoff.csv``.
- ``w4-trials.rst``: the trials at WAYS = 4 before the second freeze.
- ``a0-w4-1.rst``: the second freeze at its fixed outline, and its sign-off.
- ``b0-1.rst``: B0 round 1 on run a0-w4-1, and its sign-off.
- ``a0-w4-2.rst``: the drop_run fix and the M2 adjustment of 0.3.
- ``a0-w4-3.rst``: clock gates on the ingress parser, which led to the third
  freeze.
- ``a0-w4-4.rst``: the third freeze's outline, the trials for macro hold and
  overflow, and a sign-off that found the router's violations.
- ``a0-w4-5.rst``: runs a0-w4-5 and a0-w4-6, the credit fix for source
  pauses and the routing of lasting violations; a0-w4-6 is the A0 of
  release 1.0.
- ``b0-2.rst``: B0 round 1 on run a0-w4-6, the B0 of release 1.0, and its
  sign-off.
- ``rtl-latency-3.rst``: the credit fix for bare walk backlogs, and the bench
  that holds the packets behind a paused packet to the latency limit.
- ``a0-w4-7.rst``: runs a0-w4-7 and b0-3, the credit fix through the
  one-call ``make signoff`` from a clean checkout, A0 and B0 of release 1.1,
  recorded in ``signoff.csv`` until run a0-w4-8.
- ``a0-w4-8.rst``: runs a0-w4-8 and b0-4, the stack gaps closed to whole
  gcells, which left global routing with no overflow, and the cut-short
  packets of the bench, A0 and B0 of release 1.2, recorded in
  ``signoff.csv`` until run a0-eco-1.
- ``a0-eco-1.rst``: runs a0-eco-1 and b0-5, the functional ECO of review row
  P1 on the routed database of release 1.2, with the bench's admission check
  failing on release 1.2's RTL and passing on the change, A0 and B0 of
  release 1.3, recorded in ``signoff.csv``.
- ``credit-causes.rst``: beat traces of the two causes of review row P5 on
  release 1.3 and of the fix.
- ``eco-route-1.rst``: why release 1.3's ECO rerouted 1,031 untouched nets,
  and the held detailed route that moves 259, on trial databases.
- ``a0-eco-2.rst``: runs a0-eco-2 and b0-6, release 1.4: the egress credit
  by groups as an ECO that replaces a cone on release 1.3's A0, the bench's
  admission check, the stress runs and the proof, failing on release 1.3's
  RTL and passing on the change.
- ``a0-spare-1.rst``: runs a0-spare-1 and b0-7, release 1.5: spare cells in
  the free sites of release 1.4's A0 with every untouched wire held, the
  trials that set their sites and anchors, B0 in one round, the metal-only
  trial and the proof that shows review row P8's weakness.
- ``a0-metal-1.rst``: runs a0-metal-1 and b0-8, release 1.6: the fix of
  review row P8 as a metal-only change through one spare OA21 of release
  1.5's A0, its paths, the proofs, review row P11, and B0 with a Vt swap on
  the router's extraction.
- ``a0-w4-14.rst``: runs a0-w4-9 to a0-w4-14 and b0-9, release 1.7: four RTL
  defects of release 1.6 mended and A0 laid out again from the RTL, the
  sign-off's simulator build that failed two new tests, the walk's landing
  compares on the step enable, a spare flop under a clock wire, the scan_en
  tree's slew, the macro clock advance moved by the last reroute and two
  spare groups on one clock leaf.
- ``a0-w4-16.rst``: runs a0-w4-15, a0-w4-16 and b0-10, release 1.7 signed
  off: the spare flops hooked to the nearest free leaves of either clock, and
  the hold buffers before the ICMP RAM taken out after the last macro step.
- ``a0-w4-18.rst``: runs a0-w4-17, a0-w4-18, b0-11 and b0-12, release 1.8
  signed off: a miss or malformed packet corrected in the credit from the key
  compare, the credit proof with the logic synthesized before the solver, and
  the hold buffer margin at the macro inputs.
- ``a0-w4-20.rst``: runs a0-w4-19, a0-w4-20, b0-13 and b0-14, release 1.9
  signed off: every packet corrected in the credit from the key compare, the
  mixed rate test, the bad case of the threshold gain taken out, the clock
  slew behind a macro input skew buffer and the pin access of a spare cell.
  Run a0-w4-19 failed the A0 sign-off's clock slew, and run b0-13's sign-off
  was stopped after its slack check.
