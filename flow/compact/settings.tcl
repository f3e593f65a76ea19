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
