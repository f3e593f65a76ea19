# Visalia-ICC

Visalia-ICC is the connection-context cache of a trusted-IO DPU. It keeps 512 contexts of
64 bytes on chip in eleven SRAM macros, answers a hit in five cycles at one context a cycle,
and spills the other contexts to host memory over an AXI4 NoC master. A spilled context is
encrypted with AES-128 in counter mode and carries a 64-bit Carter-Wegman MAC bound to its
host address and a write counter. The counters form an 8-ary tree in host memory whose four
root counters stay on chip. The block is one flat ASAP7 design, from SystemVerilog RTL to GDS,
for 1.06 GHz at SS (0.63 V, 100 C).

<img src="runs/freeze/layout.png" width="300" alt="Routed layout at RTL freeze">

Routed layout at RTL freeze: the eleven SRAM macros in dark grey (eight data banks in two
pair-rows, the tag macro at the west end of the central channel, the two counter-cache macros
in the south-east corner), standard cells coloured by unit, pins in red.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943.4 ps (1.06 GHz) at SS, setup uncertainty 28.3 ps | setup +2.1 ps at SS, +165.2 ps at TT, +236.4 ps at FF, TNS 0 (extracted, 5% OCV, func mode); shift mode +4.97 ns | `runs/signoff-freeze.rst` |
| Hold | 8 ps uncertainty, checked at FF as well | +0.7 ps at FF, +11.6 ps at SS, +12.0 ps at TT, in both modes | `runs/signoff-freeze.rst` |
| Hit latency | response at most 5 cycles after acceptance | 5 cycles (`bench_hit_latency_cycles`) | `runs/signoff-freeze.rst` |
| Hit throughput | 64 back-to-back hits in at most 68 cycles | 68 cycles (`bench_hit_burst_cycles`) | `runs/signoff-freeze.rst` |
| Size | about 52,000 cells | 68,548 cells synthesized (`AES_ENGINES` = 1), 79,423 routed | `runs/synthesis-size.rst`, `runs/freeze-pass.rst` |
| Outline | rectangle, height 1.6 x width | core 180.252 x 288.630 um (1.601), die 184.572 x 292.950 um | `runs/freeze-pass.rst` |
| Utilization | 46% at RTL freeze | 45.9% at the floorplan, 48.5% routed | `runs/freeze-pass.rst` |
| SLVT share | at most 35% (25% in this revision) | 2.6% routed (2,074 cells) | `runs/freeze-pass.rst` |
| Clock insertion | at most 350 ps at SS | 310.8 ps worst register, skew 60.9 ps, SRAM pins 50.9 ps ahead (extracted) | `runs/freeze-pass.rst` |
| Slew and load | Liberty's limits (320 ps slew) | 1 load pin at 331.7 ps at SS (open) | `runs/signoff-freeze.rst` |
| Static IR drop | at most 3% per rail | **over**: 4.28% on VDD, 3.87% on VSS, at the east core edge (open) | `runs/signoff-freeze.rst` |
| Layers | M1 to M7 for signal, M8 and M9 for power | routed on M2 to M7, M8/M9 mesh: 0 overflow, 0 router markers | `runs/freeze-pass.rst` |
| DRC and LVS | no class of error beyond a stock block's | DRC: 0 judged markers in 114 of 570 windows; LVS: pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | `runs/signoff-freeze.rst` |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.4% of branches | `runs/signoff-freeze.rst` |
| Mutants | at the bars of `signoff` | pass: 90% of all mutants, 95% of control mutants | `runs/signoff-freeze.rst` |
| 1.10 GHz by ECO | 909.1 ps on the frozen routed database | not started | |

## Status
The design is **not signed off**. The complete `signoff run` at RTL freeze ended `SIGNOFF FAIL` with 23 checks passed. `ir` failed on the static drop. `slack`, `clocks` and `drc` failed only on rows of `signoff/pending` written before the run, and every item of theirs passed. `electrical` was open on one pin.

RTL freeze is declared at commit `6ad8f7b`. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. The figures above come from
`make final` at commit `64029bf` on that RTL, and from the complete sign-off run on its
database (`runs/signoff-freeze.rst`); `runs/README.rst` lists every run.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the
Python reference model, two Murphi models of the ordering and replay rules, the whole RTL at
full size, the self-checking testbench (eleven runs), coverage and mutants, the constraints of
both modes, scan (eight chains, flushed through on the final netlist), the clock tree, routing
to GDS with a post-route ECO stage, the project's own checks on the final database, and the
hand-off views (`doc/integration.rst`).

Open: the static IR drop (4.28% on VDD and 3.87% on VSS against 3%, at the east core edge, where the last M5 strap lies 7 um inside the core; the fix changes the power grid and reruns the flow) and one load pin at 331.7 ps of slew against 320 ps. Both stand in `signoff/pending`. The 1.10 GHz ECO has not started. The synthesized size is 32% above
the planned 52,000 cells for the reasons in `runs/synthesis-size.rst`. The size limit in
`signoff/visalia_icc.limits.toml` names 104,000 cells as the plan, twice the specification's 52,000; `signoff` passes the size
check at either figure, and the item is listed here because the limit misstates the
specification.

## Using the repository

The project needs the machine's EDA tools on PATH: `yosys` (with `read_slang`), `openroad`,
`sta`, `verilator`, `iverilog`, `klayout` and `$PYTHON_EXE` with its `klayout` module, and the
sign-off command `signoff`. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset test, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and the scan flush through every chain. CI runs it through `.ci/run`. |
| `make place` | Synthesis, floorplan, power grid and placement, each stage a checkpoint in `build/flow/` |
| `make final` | Clock tree, global route, detailed route, the post-route ECO (slew and hold buffers, routed again), threshold swaps and fill, and the final database, netlist, SPEF and GDS; about 3 hours on 8 cores from synthesis |
| `make signoff` | The final database, then the floorplan and scan check on it, the clock tree check at SS, TT and FF, the scan flush of the final netlist, the four-state reset test, and `signoff run` on every check in both modes; fails unless every step passes and the verdict is SIGNOFF PASS |
| `make views` | The hand-off views from the final database: GDS, LEF, Liberty for SS, TT and FF (one session each), netlists, SPEF, SDC for each mode and the pin order (`doc/integration.rst`) |
| `make pictures` | The layout, density and congestion pictures of `runs/` |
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
| `doc/integration.rst` | The hand-off views and how a top uses them |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `doc/model_check.rst` | What the Murphi models check and what they found |
| `runs/` | Records of the runs that decided something, with pictures and report excerpts |
