# Visalia-ICC

Visalia-ICC is the connection-context cache of a trusted-IO DPU. It keeps 512 contexts of
64 bytes on chip in eleven SRAM macros, answers a hit in five cycles at one context a cycle,
and spills the other contexts to host memory over an AXI4 NoC master. A spilled context is
encrypted with AES-128 in counter mode and carries a 64-bit Carter-Wegman MAC bound to its
host address and a write counter. The counters form an 8-ary tree in host memory whose four
root counters stay on chip. The block is one flat ASAP7 design, from SystemVerilog RTL to GDS,
for 1.06 GHz at SS (0.63 V, 100 C).

<img src="runs/final/layout.png" width="300" alt="Routed layout">

Routed layout: the eleven SRAM macros in dark grey (eight data banks in two pair-rows, the tag
macro at the west end of the central channel, the two counter-cache macros in the south-east
corner), standard cells coloured by unit, pins in red.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943.4 ps (1.06 GHz) at SS, setup uncertainty 28.3 ps | placed, ideal clocks: WNS -1.3 ps; routed and extracted: WNS -16.1 ps, TNS -0.435 ns | `runs/placement-repair.rst`, `runs/first-full-pass.rst` |
| Hit latency | response at most 5 cycles after acceptance | 5 cycles (`bench_hit_latency_cycles`) | `signoff --only bench` |
| Hit throughput | 64 back-to-back hits in at most 68 cycles | 68 cycles (`bench_hit_burst_cycles`) | `signoff --only bench` |
| Size | about 52,000 cells | 67,983 cells synthesized (`AES_ENGINES` = 1) | `runs/synthesis-size.rst` |
| Outline | rectangle, height 1.6 x width | core 180.144 x 288.360 um (1.601) | `runs/place/worst_paths.txt` |
| Utilization | 46% at RTL freeze | 46.0% at the floorplan, 47.5% placed | `runs/placement-repair.rst` |
| SLVT share | at most 35% (25% planned for the base) | 5.6% routed (4,392 cells) | `runs/first-full-pass.rst` |
| Clock insertion | at most 350 ps at SS | 339.1 ps worst sink, skew 84.3 ps (extracted) | `runs/first-full-pass.rst` |
| Hold | 8 ps uncertainty, checked at FF | -34.5 ps at FF, 19 endpoints (extracted) | `runs/first-full-pass.rst` |
| Static IR drop | at most 3% per rail | not run | |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, M8/M9 mesh: 0 overflow, 1 router marker (M4 spacing at the stacked counter-cache macros) | `runs/first-full-pass.rst` |
| Coverage | 90% of lines and branches | PASS (99.7% lines, 98.5% branches) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | PASS (28 of 30, 19 of 20) | `signoff --only mutants` |
| 1.10 GHz by ECO | 909.1 ps on the frozen routed database | not started | |

## Status
The design is **not signed off**. The synthesis and placement figures above come from commit
`939e3a4`, the routed figures from the back-end stages of commits `05e30e8` to `d9a9311` on
that placement, and the bench, coverage and mutant figures from the current RTL;
`runs/README.rst` lists the runs.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the
Python reference model, two Murphi models of the ordering and replay rules, the whole RTL at
full size, the self-checking testbench (eleven runs, all passing under `signoff`), coverage and
mutants, the constraints of both modes (`signoff --early` passes lock, sdc, constrained,
exceptions and the tap rule on the placed database), and the flow through placement with scan
chains stitched.

Also closed: the scan flush simulation through all eight chains of the placed netlist
(`make scan_flush`, 9 passed) and the four-state reset simulation in Icarus (`make xprop`,
25 passed). A first pass to GDS exists: clock tree, global and detailed route, fill and the final
database and GDS (`runs/first-full-pass.rst`).

Open: setup (-16.1 ps, 63 endpoints) and hold at FF (-34.5 ps, 19 endpoints) on the routed
layout; one router marker at the stacked counter-cache macros; a complete `signoff run` in
both modes; IR drop; DRC and LVS; the hand-off views; RTL freeze; the 1.10 GHz ECO. The items
that a full sign-off run would fail are listed in `signoff/pending`. The synthesized size
is 31% above the planned 52,000 cells for the reasons in `runs/synthesis-size.rst`. The
remaining placed setup misses all start at `rst_n`, whose reset tree takes about 510 ps.

## Using the repository

The project needs the machine's EDA tools on PATH: `yosys` (with `read_slang`), `openroad`,
`sta`, `verilator`, `iverilog`, `klayout` and `$PYTHON_EXE` with its `klayout` module, and the
sign-off command `signoff`. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset test, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the scan flush through every chain. CI runs it through `.ci/run`. |
| `make place` | Synthesis, floorplan, power grid and placement, each stage a checkpoint in `build/flow/` |
| `make final` | Clock tree, global route, detailed route, fill, and the final database and GDS (`make check_clock_tree` reads the tree at SS, TT and FF) |
| `make -f tb/bench.mk all` | Every run of the top-level testbench, with its wall time |
| `make -C model/murphi model` | The two Murphi models and their broken variants (about five minutes; outside CI) |
| `python3 model/test_model.py` | The Python reference model's self-test |

`build/` should be a link to a folder outside the checkout. Every stage is rebuilt when the
content of its inputs changes.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, counter tree, clocks, resets, scan, floorplan |
| `doc/interface.rst` | Ports, registers, host memory format and the outcome wherever requests meet |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `doc/model_check.rst` | What the Murphi models check and what they found |
| `runs/` | Records of the runs that decided something, with pictures and report excerpts |
