# oakham_encap ECO settings

# Clock
set b0_period 943
set eco_corners $flow_corners

# Budget
# Every round together may touch this share of the A0 standard cells.
set touch_budget 0.05

# Setup repair
set eco_setup_margin 0
set eco_repair_tns 100
set eco_max_passes 10
set eco_max_utilization 60

# Hold
# The router read hold about 1 ps above sign-off on the A0 database (7.1 ps against
# 6.1 ps at FF), so only ends under 3 ps are padded. The flow's 30 ps margin at the
# macro inputs is not applied again, because it padded 181 macro inputs that A0's
# sign-off passed (trial run on a0-w2-8).
set eco_hold_margin 3

# Legalization
# Only new and resized cells may move, and no further than this (um), so that their
# nets stay near the routes that they had.
set eco_max_displacement 10
