# Congestion picture: global route usage (GUI heat map, percent of capacity) per 4.56 um bin, mean of its gcells
import os, sys, tempfile
import klayout.db as db
import klayout.lay as lay
SHADES = [(20, 0xFFFFCC), (40, 0xC7E9B4), (60, 0x7FCDBB), (80, 0xFEB24C), (100, 0xF03B20), (1e9, 0xBD0026)]
csv, png = sys.argv[1], sys.argv[2]
BIN = 4.56
sums, counts, worst = {}, {}, 0.0
with open(csv) as f:
    next(f)
    for line in f:
        x0, y0, x1, y1, v = map(float, line.split(","))
        key = (int(x0 / BIN), int(y0 / BIN))
        sums[key] = sums.get(key, 0.0) + v
        counts[key] = counts.get(key, 0) + 1
        worst = max(worst, v)
bins = {k: sums[k] / counts[k] for k in sums}
layout = db.Layout(); layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {}
def layer(key, colour):
    if key not in layers:
        layers[key] = (layout.layer(len(layers) + 1, 0), colour)
    return layers[key][0]
um = lambda v: int(round(v * 1000))
for (bx, by), v in bins.items():
    i = next(i for i, (limit, c) in enumerate(SHADES) if v < limit)
    top.shapes(layer(f"s{i}", SHADES[i][1])).insert(db.Box(um(bx * BIN), um(by * BIN), um((bx + 1) * BIN), um((by + 1) * BIN)))
for line in open(csv + ".macros"):
    f = line.split()
    top.shapes(layer(f[0], 0xB0B0B0 if f[0] == "macro" else 0x000000)).insert(db.Box(*[um(float(v)) for v in f[1:5]]))
copy = os.path.join(tempfile.mkdtemp(), "c.oas"); layout.write(copy)
view = lay.LayoutView(); view.load_layout(copy, True); view.clear_layers()
for key, (number, colour) in sorted(layers.items(), key=lambda kv: kv[0] == "macro"):
    p = lay.LayerPropertiesNode(); p.source = f"{layout.get_info(number).layer}/0@1"
    p.fill_color = colour; p.frame_color = colour
    p.dither_pattern = 1 if key == "die" else 0
    view.insert_layer(view.end_layers(), p)
view.set_config("background-color", "#ffffff"); view.max_hier(); view.zoom_fit()
view.save_image(png, 600, 920)
print(f"wrote {png}; worst gcell {worst:.0f}%; bins over 80%: {sum(1 for v in bins.values() if v >= 80)} of {len(bins)} (macro bins included)")
