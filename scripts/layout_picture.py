# Layout picture of a placed or routed block
# Draws the die, the macros, the standard cells coloured by unit and the pins from the
# dump that scripts/dump_layout.tcl writes, and saves a PNG. With --density it draws the
# standard-cell area per 5 um bin instead, in five shades. With --units FILE the cells take the unit that
# FILE gives them (lines of instance name and unit, as scripts/unit_regions.py writes), not their prefix.
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Units by instance-name prefix, most specific first
UNITS = [
    ("u_seq.engines", "AES engines", 0xE6194B),
    ("u_seq.u_ghash", "hash", 0xF58231),
    ("u_seq.u_ctr_cache", "counter cache", 0x3CB44B),
    ("u_seq.u_axi_m", "NoC master", 0x911EB4),
    ("u_seq", "sequencer", 0xFFE119),
    ("u_pipe.u_tag", "tag array", 0x4363D8),
    ("u_pipe.u_data", "data store", 0x42D4F4),
    ("u_pipe", "request pipeline", 0x469990),
    ("u_regs", "registers", 0xF032E6),
    ("u_lite", "register interface", 0xF032E6),
]
OTHER = ("", "port registers, tree and repair buffers", 0xA9A9A9)

# Colours of the units that scripts/unit_regions.py assigns
UNIT_COLOURS = {
    "AES engine": 0xE6194B, "hash": 0xF58231, "counter cache": 0x3CB44B, "NoC master": 0x911EB4,
    "sequencer": 0xFFE119, "tag state": 0x4363D8, "data store": 0x42D4F4, "request pipeline": 0x469990,
    "registers": 0xF032E6, "clock tree": 0x000075,
}


def unit_of(name):
    clean = name.replace("\\", "")
    for prefix, label, colour in UNITS:
        if clean.startswith(prefix):
            return prefix, label, colour
    return OTHER


# Density shades, from under 20% to over 80% of a bin
SHADES = [0xFFFFB2, 0xFECC5C, 0xFD8D3C, 0xF03B20, 0xBD0026]
BIN = 5000


def main(dump, png, density=False, units=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    bins = {}

    def layer(key, colour):
        if key not in layers:
            layers[key] = (layout.layer(len(layers) + 1, 0), colour)
        return layers[key][0]

    for line in open(dump):
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "core"):
            x0, y0, x1, y1 = map(int, fields[1:5])
            box = db.Box(x0, y0, x1, y1)
            top.shapes(layer(kind, 0x000000 if kind == "die" else 0x808080)).insert(box)
            continue
        name = fields[1]
        x0, y0, x1, y1 = map(int, fields[2:6])
        box = db.Box(x0, y0, x1, y1)
        if kind == "macro":
            top.shapes(layer("macro", 0x303030)).insert(box)
        elif kind == "pin":
            top.shapes(layer("pin", 0xFF0000)).insert(box.enlarged(600, 600))
        elif density:
            for bx in range(x0 // BIN, (x1 - 1) // BIN + 1):
                for by in range(y0 // BIN, (y1 - 1) // BIN + 1):
                    bin_box = db.Box(bx * BIN, by * BIN, (bx + 1) * BIN, (by + 1) * BIN)
                    part = box & bin_box
                    bins[(bx, by)] = bins.get((bx, by), 0) + part.area()
        elif units is not None:
            label = units.get(name.replace("\\", ""), "")
            top.shapes(layer(label, UNIT_COLOURS.get(label, OTHER[2]))).insert(box)
        else:
            prefix, label, colour = unit_of(name)
            top.shapes(layer(prefix, colour)).insert(box)

    # Bins by share of their area
    for (bx, by), area in bins.items():
        share = area / (BIN * BIN)
        shade = min(int(share * 5), 4)
        top.shapes(layer(f"shade{shade}", SHADES[shade])).insert(db.Box(bx * BIN, by * BIN, (bx + 1) * BIN, (by + 1) * BIN))

    # Draw through a saved copy, with one layer entry per unit
    copy = os.path.join(tempfile.mkdtemp(), "picture.oas")
    layout.write(copy)
    view = lay.LayoutView()
    view.load_layout(copy, True)
    view.clear_layers()
    for key, (number, colour) in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(number).layer}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if key in ("die", "core") else 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 600, 920)
    print(f"wrote {png}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    unit_map = None
    if "--units" in arguments:
        at = arguments.index("--units")
        unit_map = dict(line.rstrip("\n").split("\t") for line in open(arguments[at + 1]))
        del arguments[at:at + 2]
    arguments = [argument for argument in arguments if argument != "--density"]
    main(arguments[0], arguments[1], density="--density" in sys.argv, units=unit_map)
