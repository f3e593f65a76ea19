# Static IR drop map: worst drop per 2.16 um bin from the solver's pin voltages (NET.voltage.csv),
# shaded in steps of 0.5% of the supply, with the macro outlines from a pictures folder's *.macros file.
# Usage: drop_map.py NET.voltage.csv NET SUPPLY_V MACROS_FILE OUT.png
import os, sys, tempfile
import klayout.db as db
import klayout.lay as lay
csv, net, supply, macros, png = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5]
# Shades by percent of the supply: upper bound of each step, colour
SHADES = [(0.5, 0xFFFFCC), (1.0, 0xC7E9B4), (1.5, 0x7FCDBB), (2.0, 0x41B6C4), (2.5, 0xFEB24C), (3.0, 0xF03B20), (1e9, 0xBD0026)]
BIN = 2.16
worst, bins, rows = 0.0, {}, 0
with open(csv) as f:
    header = next(f).strip().split(",")
    ix, iy, iv = header.index("X location"), header.index("Y location"), header.index("Voltage")
    for line in f:
        fields = line.strip().split(",")
        x, y, v = float(fields[ix]), float(fields[iy]), float(fields[iv])
        pct = 100.0 * ((supply - v) if net.startswith("VDD") else v) / supply
        key = (int(x / BIN), int(y / BIN))
        bins[key] = max(bins.get(key, 0.0), pct)
        worst = max(worst, pct)
        rows += 1
if rows == 0:
    sys.exit(f"error: no pin voltages in {csv}")
layout = db.Layout(); layout.dbu = 0.001
top = layout.create_cell("drop")
layers = {}
def layer(key, colour):
    if key not in layers:
        layers[key] = (layout.layer(len(layers) + 1, 0), colour)
    return layers[key][0]
um = lambda v: int(round(v * 1000))
for (bx, by), pct in bins.items():
    i = next(i for i, (limit, c) in enumerate(SHADES) if pct < limit)
    top.shapes(layer(f"s{i}", SHADES[i][1])).insert(db.Box(um(bx * BIN), um(by * BIN), um((bx + 1) * BIN), um((by + 1) * BIN)))
for line in open(macros):
    f = line.split()
    top.shapes(layer(f[0], 0xB0B0B0 if f[0] == "macro" else 0x000000)).insert(db.Box(*[um(float(v)) for v in f[1:5]]))
copy = os.path.join(tempfile.mkdtemp(), "d.oas"); layout.write(copy)
view = lay.LayoutView(); view.load_layout(copy, True); view.clear_layers()
for key, (number, colour) in sorted(layers.items(), key=lambda kv: kv[0] == "macro"):
    p = lay.LayerPropertiesNode(); p.source = f"{layout.get_info(number).layer}/0@1"
    p.fill_color = colour; p.frame_color = colour
    p.dither_pattern = 1 if key in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), p)
view.set_config("background-color", "#ffffff"); view.max_hier(); view.zoom_fit()
view.save_image(png, 600, 920)
over = sum(1 for v in bins.values() if v >= 2.5)
print(f"wrote {png}; {net}: {rows} pins, worst {worst:.2f}% of {supply} V; bins at 2.5% or more: {over} of {len(bins)}")
