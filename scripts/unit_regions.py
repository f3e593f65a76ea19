#!/usr/bin/env python3
# Cell area by unit and by floorplan region of a placed database, with each region's density.
# Run as: openroad -python -no_init -no_splash scripts/unit_regions.py DB OUT [UNITS]
# UNITS, if given, receives a line for each cell: its name (without escapes), a tab and its unit.
# Units come from the flops' hierarchical names; the logic between flops, whose names the flat synthesis
# dropped, takes the unit that most of its loads have, then that of its drivers. Regions are the free
# rectangles of the compact floorplan, found from the macros' boxes.
import sys
import collections
import odb

db_path, out_path = sys.argv[1], sys.argv[2]
units_path = sys.argv[3] if len(sys.argv) > 3 else None
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
cx0, cy0 = core.xMin(), core.yMin()

# Unit of a hierarchical name, most specific prefix first
PREFIXES = [
    ("u_seq.u_ctr_cache.", "counter cache"), ("u_seq.engines[", "AES engine"), ("u_seq.u_ghash.", "hash"),
    ("u_seq.u_axi_m.", "NoC master"), ("u_seq.ghash_digest", "hash"), ("u_seq.", "sequencer"), ("u_pipe.u_tag.", "tag state"),
    ("u_pipe.u_data.", "data store"), ("u_pipe.", "request pipeline"), ("u_regs.", "registers"),
    ("u_lite.", "registers"),
]
# Registers that the flat netlist names by the top-level net they drive, by the module that drives it
TOP_NAMES = {
    "rsp_data": "request pipeline", "op_line": "request pipeline", "cmd_line": "sequencer",
    "m_axi_": "NoC master", "root_counters": "registers", "aes_key": "registers", "hash_key": "registers",
    "mac_base": "registers", "tree_base": "registers", "ctx_base": "registers", "error_addr": "sequencer",
    "root_value": "sequencer", "lrdata": "registers", "lwdata": "registers", "s_axil_": "registers",
}


def named_unit(name):
    name = name.replace("\\", "")
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    for prefix, unit in TOP_NAMES.items():
        if name.startswith(prefix):
            return unit
    if name.startswith(("clkbuf", "clkload", "cts_")) or "_icg" in name:
        return "clock tree"
    return None


cells = []
unit = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cells.append(inst)
    u = named_unit(inst.getName())
    if u is None and master.getName().startswith(("ICG", "BUFx12_ASAP7_75t_SL", "BUFx24")):
        net = inst.findITerm("GCLK") or inst.findITerm("Y")
        if net is not None and net.getNet() is not None and net.getNet().getSigType() == "CLOCK":
            u = "clock tree"
    if u is not None:
        unit[inst.getName()] = u


def neighbours(inst, loads):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if loads != iterm.isOutputSignal():
            continue
        for other in net.getITerms():
            if other.getInst().getName() == inst.getName():
                continue
            if loads and other.isInputSignal() or not loads and other.isOutputSignal():
                found.append(other.getInst().getName())
    return found


# Propagate: first from loads (logic belongs to the register it feeds), then from drivers
for loads in (True, False):
    for _ in range(64):
        changed = 0
        for inst in cells:
            name = inst.getName()
            if name in unit:
                continue
            votes = collections.Counter(unit[n] for n in neighbours(inst, loads) if n in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break


def box(inst):
    b = inst.getBBox()
    return ((b.xMin() - cx0) / dbu, (b.yMin() - cy0) / dbu, (b.xMax() - cx0) / dbu, (b.yMax() - cy0) / dbu)


# Regions from the macros: banks, tag and counter cache
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(box(inst))
banks = macros["fakeram_256x128"]
caches = sorted(macros["fakeram7_64x256"])
width, height = core.dx() / dbu, core.dy() / dbu
store_west = min(b[0] for b in banks)
store_east = max(b[2] for b in banks)
store_south = min(b[1] for b in banks)
row_top_south = min(b[3] for b in banks)
row_bottom_north = max(b[1] for b in banks)
cache_top = max(c[3] for c in caches)
cache_west = caches[0][0]
bank_xs = sorted(set((b[0], b[2]) for b in banks if b[1] < row_top_south))
pair_channels = [(bank_xs[i][1], bank_xs[i + 1][0]) for i in (0, 2)]
regions = [
    ("south-west", 0, 0, cache_west, store_south),
    ("counter-cache channel", caches[0][2], 0, caches[1][0], cache_top),
    ("band above the counter cache", cache_west, cache_top, width, store_south),
    ("east strip", store_east, store_south, width, height),
    ("west strip", 0, store_south, store_west, height),
    ("central channel", store_west, row_top_south, store_east, row_bottom_north),
]
for index, (x1, x2) in enumerate(pair_channels):
    regions.append((f"pair channels {index} and {index + 2}", x1, store_south, x2, height))


def region_of(x, y):
    for name, x1, y1, x2, y2 in regions:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "other"


# Free area of each region: points of a 0.5 um grid that lie in the region and in no macro
every_macro = [m for boxes in macros.values() for m in boxes]
free = collections.Counter()
step = 0.5
for i in range(int(width / step)):
    x = (i + 0.5) * step
    column = [m for m in every_macro if m[0] <= x < m[2]]
    for j in range(int(height / step)):
        y = (j + 0.5) * step
        if not any(m[1] <= y < m[3] for m in column):
            free[region_of(x, y)] += step * step

table = collections.defaultdict(float)
for inst in cells:
    x1, y1, x2, y2 = box(inst)
    area = (x2 - x1) * (y2 - y1)
    table[(unit.get(inst.getName(), "unassigned"), region_of((x1 + x2) / 2, (y1 + y2) / 2))] += area

units = sorted({u for u, _ in table}, key=lambda u: -sum(a for (v, _), a in table.items() if v == u))
names = [r[0] for r in regions] + ["other"]
with open(out_path, "w") as out:
    out.write(f"# Cell area (um2) by unit and region, {db_path}\n")
    out.write("unit," + ",".join(names) + ",total\n")
    for u in units:
        row = [table[(u, r)] for r in names]
        out.write(u + "," + ",".join(f"{a:.1f}" for a in row) + f",{sum(row):.1f}\n")
    totals = [sum(table[(u, r)] for u in units) for r in names]
    out.write("all," + ",".join(f"{a:.1f}" for a in totals) + f",{sum(totals):.1f}\n")
    out.write("free area," + ",".join(f"{free.get(r, 0):.1f}" for r in names) + "\n")
    out.write("density %," + ",".join(f"{100 * t / free[r]:.1f}" if free.get(r) else "" for r, t in zip(names, totals)) + "\n")
if units_path:
    with open(units_path, "w") as out:
        for inst in cells:
            out.write(inst.getName().replace("\\", "") + "\t" + unit.get(inst.getName(), "unassigned") + "\n")
print(open(out_path).read())
