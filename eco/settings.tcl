# oakham_encap ECO settings

# Clock
set b0_period 943
set eco_corners $flow_corners

# Budget
# Every round together may touch this share of the A0 standard cells.
set touch_budget 0.05

# Setup repair
# The routed A0 database meets 943 ps on the router's extraction by +22.4 ps, with
# about 30 endpoints under 35 ps in the parser's walk queue and beat scan, the
# connection fields, a counter and the ICMP checksum (run a0-w4-1). Round 1 lifts
# those paths to 35 ps, since the router and sign-off read setup up to 7 ps apart
# (run a0-w2-8) and the tree of B0 is frozen.
set eco_setup_margin 35
set eco_repair_tns 100

# After the route, Vt swaps lift the ends that the router's extraction still reads
# under this margin. The sign-off's extraction read the same paths 13 ps above the
# router's in run b0-8, so no margin is added here.
set eco_routed_margin 0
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

# Functional ECO repair
# The new cone is repaired on estimated wires to this margin at the B0 period, for the
# wires that routing adds to it.
set cone_setup_margin 20

# Detailed routing
# Wires that the edit leaves alone are held for the route, but for the signal nets that
# cross a new or resized cell on these layers.
set eco_free_layers {M1 M2 M3}
# Changed nets with less setup slack than this (ps) before the route get double spacing
# on these layers. With 50 ps the spaced nets crowded one another and the worst path at
# 943 ps ended at -22.6 ps, against -3.2 to -5.1 ps with 35 (trials of run eco-route-1).
set eco_spaced_slack 35
set eco_spaced_layers {M2 M3 M4 M5 M6 M7}
# Violations that a route leaves free the held nets within this margin (um), one step
# further each round.
set eco_knot_margin 1.0
set eco_knot_rounds 5

# The egress credit's cone routes with every wire free. Held, the route moved 558
# untouched nets against 1,803 free, but the port path into ready_q lost 22 ps and
# ended at -40.5 ps at 943 ps, about -3.5 ps at A0's 980 ps. Double spacing did not
# help: on the 600 changed nets under 35 ps it left 13,393 violations after the second
# route, on the 248 under 0 ps 1,452, and on those under -25 ps it was still at 283
# after eight passes (trials of run a0-eco-2).
set cone_spaced_slack ""
set cone_hold_wires 0
