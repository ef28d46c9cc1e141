======================
synth-scan-passthrough
======================

The first synthesis of the full RTL at WAYS = 4 and 943 ps missed the clock by
the estimate of the layout, and the latest path was not a path of the design:

::

    Note: [FLOW-040] 48605 cells, 10828 of them registers, area 20254.4; the clock
    of 943 ps is missed by 65 ps, at core_clk
    Note: [FLOW-046] the latest path runs from scan_in[0] to scan_out[0]

The RTL drives ``scan_out`` from ``scan_in`` until the chains are stitched in
layout. The constraints give that wire 50% of the period at each end, so no
gate delay fits, and synthesis spends area across the core clock to chase it.
The fix is a false path from ``scan_in`` to ``scan_out`` in the synthesis
script alone, since the layout replaces the wire with the chains.

============ ======== =========== ================
Run          Cells    Area (um2)  Slack (estimate)
============ ======== =========== ================
before       48,605   20,254.4    -65 ps
after        48,549   20,256.1    +2 ps
============ ======== =========== ================

The sign-off constraints are unchanged. Only the synthesis estimate was
checked here, and the placed timing is in ``a0-place-1.rst``.
