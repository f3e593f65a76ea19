# Compact trial: global placement at 50% target density, the plan's regional cap (about 45% before the
# tree) plus a bin's share of spread, so that density rather than fences moves logic out of the south-west
source flow/compact/settings.tcl
set place_density 0.50
