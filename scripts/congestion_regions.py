#!/usr/bin/env python3
# Global-route usage by region of the compact floorplan, from the heat map that
# scripts/congestion_heatmap.tcl dumps (CSV of gcell boxes in um and usage in percent of capacity,
# and the macro boxes beside it). Regions are found from the macros: the counter-cache channel and its
# mouth (the band above it), the band above the counter-cache pair, the pair channels, the central
# channel, the west strip and the east strip. Prints the mean and the largest usage of each region's
# gcells and how many are at or above 80% and 100%. Exits 1 if a region holds no gcell.
import sys

csv_path = sys.argv[1]
cells = []
with open(csv_path) as f:
    next(f)
    for line in f:
        x0, y0, x1, y1, v = map(float, line.split(","))
        cells.append(((x0 + x1) / 2, (y0 + y1) / 2, v))
macros = []
for line in open(csv_path + ".macros"):
    f = line.split()
    box = tuple(map(float, f[1:5]))
    if f[0] == "die":
        die = box
    else:
        macros.append(box)

# Macros by size: banks 16.72 x 84.0, counter cache 33.25 x 46.8
banks = [m for m in macros if abs((m[3] - m[1]) - 84.0) < 0.5]
caches = sorted(m for m in macros if abs((m[2] - m[0]) - 33.25) < 0.5)
if len(banks) != 8 or len(caches) != 2:
    sys.exit(f"expected 8 banks and 2 counter-cache macros, found {len(banks)} and {len(caches)}")
store_west = min(b[0] for b in banks)
store_east = max(b[2] for b in banks)
store_south = min(b[1] for b in banks)
row_top_south = min(b[3] for b in banks)
row_bottom_north = max(b[1] for b in banks)
cache_top = max(c[3] for c in caches)
south_row = sorted(b for b in banks if b[1] < row_top_south)
regions = [
    ("counter-cache channel", caches[0][2], die[1], caches[1][0], cache_top),
    ("channel mouth", caches[0][2], cache_top, caches[1][0], store_south),
    ("band above the pair", caches[0][0], cache_top, die[2], store_south),
    ("central channel", store_west, row_top_south, store_east, row_bottom_north),
    ("west strip", die[0], store_south, store_west, die[3]),
    ("east strip", store_east, store_south, die[2], die[3]),
    ("south-west", die[0], die[1], caches[0][0], store_south),
]
for index in (0, 2):
    regions.append((f"pair channel {index // 2}", south_row[index][2], store_south, south_row[index + 1][0], die[3]))

failed = 0
print(f"{'region':28} {'gcells':>6} {'mean %':>7} {'max %':>6} {'>=80%':>6} {'>=100%':>7}")
for name, x0, y0, x1, y1 in regions:
    values = [v for x, y, v in cells if x0 <= x < x1 and y0 <= y < y1]
    if not values:
        print(f"{name:28} no gcell")
        failed = 1
        continue
    mean = sum(values) / len(values)
    print(f"{name:28} {len(values):6d} {mean:7.1f} {max(values):6.1f} {sum(v >= 80 for v in values):6d} {sum(v >= 100 for v in values):7d}")
sys.exit(failed)
