# Compact derivative: settings read over flow/config.tcl when FLOW_SETTINGS names this file.
# The derivative has the base's RTL, synthesis, constraints, clocks, modes, pins and pin sides, in a smaller
# outline; its floorplan and power grid are flow/compact/floorplan.tcl and flow/compact/pdn.tcl.

# Which floorplan the project's floorplan check holds the database to
set floorplan_kind compact

# Outline: the largest die of 1.6:1 within the compact outline's limit, on the site and row grid.
# The utilization that this die gives after the scan swap, for the floorplan check (doc/plan.rst,
# section "Compact floorplan").
set die_area_max 43250
set target_utilization 0.577

# Counter cache: both macros flush south in the south-east corner, their pins facing one shared channel
set cache_channel 25.2

# Global placement at 50% target density, the plan's regional cap (about 45% before the tree) plus a bin's
# share of spread: at the base's 62% the data store's channels reached 50 to 54% and setup after global
# route missed by 23.7 ps on the S0 request registers (runs/compact/trials.rst, trials A and B)
set place_density 0.50

# Global route: 20% of each layer's tracks held back (base 25%). With 25% the third record build's global
# route kept one vertical congestion marker after the repairs (usage 27 of 26 tracks at 46.7, 149.3 um, at the
# north end of pair channel 0, where bank pins escape into the central channel), while the router's layer
# table showed no overflow on any layer and the usage was 31.9% (M3 50.5%); a second full route of every net
# kept the same marker (runs/compact/trials.rst).
set layer_adjustment 0.20

# Fill stage: setup swaps to SLVT also where the routed setup slack at SS is below 2 ps. The record build's
# fill closed setup to 0.0 ps by its own reading and +0.037 ps by sign-off's; the margin keeps a rebuild whose
# placement takes another tie (runs/compact/base-rebuild.txt describes such ties for the base) from ending
# a fraction of a picosecond short.
set fill_setup_margin 2.0
