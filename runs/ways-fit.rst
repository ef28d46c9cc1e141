========
ways-fit
========

The RTL was synthesized at each WAYS from 2 to 6 and floorplanned, to fill
the fit table of the specification and to see how WAYS moves the size. Each
run was ``make synth floorplan WAYS=N`` with its own build folders, and the
run at WAYS = 4 is ``a0-place-1``.

====== ============= =========== ========== ================ ==========
WAYS   synth_cells   Registers   SLVT       Core (um)        Entry RAM
====== ============= =========== ========== ================ ==========
2      51,674        11,421      7.6%       235.87 x 147.42  beside
3      52,209        11,456      6.7%       247.97 x 154.98  under
4      52,896        11,491      4.4%       259.63 x 162.27  under
5      53,391        11,526      5.8%       270.86 x 169.29  under
6      53,546        11,561      4.3%       281.23 x 175.77  under
====== ============= =========== ========== ================ ==========

A way adds 35 registers and 150 to 700 cells, so WAYS moves the cell
count by less than 4% over its range. Every value lies within 7% of the
planned 50,000 cells, and WAYS = 4 is nearest the plan's macro count and
core size. The SLVT share is that of synthesis, and it moves with the draw of
each build more than with WAYS.

At WAYS = 2 the core is 147.42 um tall, which leaves 124.34 um above the
corridor and keep-out, less than the 127.08 um of a key RAM over its entry
RAM. The floorplan script placed the entry RAMs and the parameter RAM beside
their partners, and the macro field took 202.22 of the 235.87 um. The fit
table in the specification has the widths and margins of every run.

The runs were made minutes apart on RTL that was still changing, so the
figures of two WAYS values can differ by an RTL change as well. Only the
floorplan stage ran at WAYS other than 4.
