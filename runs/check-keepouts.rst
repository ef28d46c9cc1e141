==============
check-keepouts
==============

The floorplan check was first run on the database after global placement and
failed on its keep-out rule:

::

    check: FAIL  keepouts (561 cells within 1.08 um of a macro)

The global placer spreads cells by density and leaves them off the rows, so
cells overlap the 1.08 um keep-out round the macros until they are legalized.
The cells found were ordinary logic and scan flops. Hard placement blockages
of the keep-out's size round every macro were added to the floorplan and left
the count at 561, so the blockages stay as the keep-out, and the check now runs
on the database after repair and detailed placement, where the rows are cut
at the same distance.

================================= ==========================
Database                          Cells within the keep-out
================================= ==========================
after global placement            561
after global placement, blocked   561
after detailed placement          0
================================= ==========================

The continuous integration therefore runs the flow through detailed
placement, which adds under ten seconds.
