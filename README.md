# Visalia-ICC

Visalia-ICC is the connection-context cache of a trusted-IO DPU. It keeps 512 contexts of
64 bytes on chip in eleven SRAM macros, answers a hit in five cycles at one context a cycle,
and spills the other contexts to host memory over an AXI4 NoC master. A spilled context is
encrypted with AES-128 in counter mode and carries a 64-bit Carter-Wegman MAC bound to its
host address and a write counter. The counters form an 8-ary tree in host memory whose four
root counters stay on chip. The block is one flat ASAP7 design, from SystemVerilog RTL to GDS,
for 1.06 GHz at SS (0.63 V, 100 C).

<img src="runs/closure/layout.png" width="300" alt="Routed layout of the closure build">

Routed layout of the closure build (flow of commit `7755325`): the eleven SRAM macros in dark grey (eight data banks in two
pair-rows, the tag macro at the west end of the central channel, the two counter-cache macros
in the south-east corner), standard cells coloured by unit, pins in red.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943.4 ps (1.06 GHz) at SS, setup uncertainty 28.3 ps | setup +1.6 ps at SS, +161.3 ps at TT, +233.2 ps at FF (extracted, 5% OCV, func mode); shift mode +5.27 ns | `runs/closure.rst` |
| Hold | 8 ps uncertainty, checked at FF as well | +9.8 ps at FF, +16.6 ps at TT, +23.2 ps at SS, both modes, on the second closure build (flow of `a4e7819`, timing checks only); the first build missed by -10.9 ps at FF on `req_data` inputs | `runs/closure.rst` |
| Hit latency | response at most 5 cycles after acceptance | 5 cycles (`bench_hit_latency_cycles`) | `runs/signoff-freeze.rst` |
| Hit throughput | 64 back-to-back hits in at most 68 cycles | 68 cycles (`bench_hit_burst_cycles`) | `runs/signoff-freeze.rst` |
| Size | 68,500 cells (the specification's estimate of about 52,000, corrected at trial synthesis) | 68,548 cells synthesized (`AES_ENGINES` = 1), 78,212 routed | `runs/synthesis-size.rst`, `runs/closure.rst` |
| Outline | rectangle, height 1.6 x width; die at most 54,100 um2 | core 180.252 x 288.630 um (1.601), die 184.572 x 292.950 um (54,070 um2) | `runs/closure.rst` |
| Utilization | 46% at RTL freeze | 45.9% at the floorplan, 48.3% routed | `runs/closure.rst` |
| SLVT share | at most 35% (25% in this revision) | 2.2% routed (1,682 cells) | `runs/closure.rst` |
| Clock insertion | at most 350 ps at SS; clock-pin slew at most 60 ps at TT | 325.7 ps worst register, skew 74.3 ps, SRAM pins 49.5 ps ahead; **over**: clock-pin slew 68.2 ps at TT on 17 pins (open) | `runs/closure.rst` |
| Slew and load | Liberty's limits (320 ps slew) | pass; worst load slew 270.7 ps in the flow | `runs/closure.rst` |
| Static IR drop | at most 3% per rail | pass: 1.83% on VDD, 1.81% on VSS (was 4.28% and 3.87%) | `runs/closure.rst` |
| Layers | M1 to M7 for signal, M8 and M9 for power | routed on M2 to M7, M8/M9 mesh: 0 overflow, 0 router markers | `runs/closure.rst` |
| DRC and LVS | no class of error beyond a stock block's | pass: DRC judged on a sample of windows; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | `runs/closure.rst` |
| Coverage | 90% of lines and branches | pass | `runs/closure.rst` |
| Mutants | at the bars of `signoff` | pass; survivors 2, 21, 26 and 107, argued in `runs/signoff-freeze.rst` | `runs/closure.rst` |
| 1.10 GHz by ECO | 909.1 ps on the frozen routed database | level, constraints, round and caps scripts written; one trial round on the freeze database (-31.2 to +5.1 ps at SS); no round on a frozen base yet | `runs/eco-outlook.rst` |

## Status
The design is **not signed off**. The complete `signoff run --record` on the closure build (flow of commit `7755325`, RTL of commit `6ad8f7b`) ended `SIGNOFF FAIL` with 23 checks passed in 41 minutes. `ir` and `electrical` failed only on their rows in `signoff/pending`, written before the run: every item of theirs passed, and the rows are gone. `slack` and `clocks` failed. The static drop and the slew pin of the RTL-freeze run are fixed at their causes (`runs/closure.rst`): the drop is 1.83% on VDD and 1.81% on VSS, and no load pin is over its limit. Two items failed:

- Hold at FF (-10.9 ps) and TT (-1.3 ps) on `req_data` inputs failed in that run. The flow read its SDC before the parasitics, so its port delays counted from another reference register than sign-off's. Commit `a4e7819` fixes the order in every stage. A second build with it passed `signoff run --only timing` with hold +9.8 ps at FF, so the row is gone; no complete run was made on it.
- Clock-pin slew at TT, 68.2 ps on 17 register pins against 60 ps, on the same tree cells as at freeze (58.9 ps). The likely cause is the denser M5 grid on the clock layers; it is not traced. It stands in `signoff/pending`.

RTL freeze is declared at commit `6ad8f7b`. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. The figures above come from
`make final` of the closure build and from the complete sign-off run on its database
(`runs/closure.rst`); `runs/README.rst` lists every run. The routed database is not frozen yet:
it is frozen once the base signs off.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the
Python reference model, two Murphi models of the ordering and replay rules, the whole RTL at
full size, the self-checking testbench (eleven runs), coverage and mutants, the constraints of
both modes, scan (eight chains, flushed through on the final netlist), the power grid, routing
to GDS with a post-route ECO stage, the project's own checks on the final database, and the
hand-off views of the RTL-freeze database (`doc/integration.rst`).

Open: the two items above; the 1.10 GHz ECO level (`signoff/visalia_icc_eco.toml`, `eco/`),
whose scripts ran once on the RTL-freeze database but not on a frozen base. The synthesized size
is 68,548 cells; the specification's figure of about 52,000 was an estimate, corrected at trial
synthesis for the reasons in `runs/synthesis-size.rst`, and the limits now name 68,500.

## Using the repository

The project needs the machine's EDA tools on PATH: `yosys` (with `read_slang`), `openroad`,
`sta`, `verilator`, `iverilog`, `klayout` and `$PYTHON_EXE` with its `klayout` module, and the
sign-off command `signoff`. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset test, the flow through placement and its repeat check, `signoff run --early` on the placed database at both levels (1.06 GHz base and 1.10 GHz ECO), the floorplan and scan check, and the scan flush through every chain. CI runs it through `.ci/run`. |
| `make place` | Synthesis, floorplan, power grid and placement, each stage a checkpoint in `build/flow/` |
| `make final` | Clock tree, global route, detailed route, the post-route ECO (slew and hold buffers, routed again), threshold swaps and fill, and the final database, netlist, SPEF and GDS; about 2 hours 15 minutes at 4 threads from an empty build folder (closure build: 94 minutes to detailed route, 37 for the post-route ECO, 4 for fill and final) |
| `make signoff` | The final database, then the floorplan and scan check on it, the clock tree check at SS, TT and FF, the scan flush of the final netlist, the four-state reset test, and `signoff run` on every check in both modes; then the same for the 1.10 GHz ECO level (`make signoff_eco`); fails unless every step passes and each verdict is SIGNOFF PASS. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_STEPS="..."` runs some steps only |
| `make eco` | The 1.10 GHz ECO rounds (`eco/round.tcl`) on the base's final database, into `build/eco/`; `make eco_check` checks the caps (instances added or moved, SLVT, clock insertion, macros, pins, hold, slew); `make eco_outlook` times the base at 909.1 ps |
| `make check_place_repeat` | The placement's instance counts and timing against the reference build's record in `tests/cases/place_record.txt` (a CI step) |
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
