# Visalia-ICC

Visalia-ICC is the connection-context cache of a trusted-IO DPU. It keeps 512 contexts of
64 bytes on chip in eleven SRAM macros, answers a hit in five cycles at one context a cycle,
and spills the other contexts to host memory over an AXI4 NoC master. A spilled context is
encrypted with AES-128 in counter mode and carries a 64-bit Carter-Wegman MAC bound to its
host address and a write counter. The counters form an 8-ary tree in host memory whose four
root counters stay on chip. The block is one flat ASAP7 design, from SystemVerilog RTL to GDS,
for 1.06 GHz at SS (0.63 V, 100 C).

It comes in two revisions with the same pins: the **1.06 GHz base** (current stepping, sign-off
level `visalia_icc`) and the **1.10 GHz revision** (next stepping, level `visalia_icc_eco`),
reached by a timing ECO on the base's frozen routed database: 1,344 cells swapped to SLVT,
nothing added or moved.

<img src="runs/closure3/layout.png" width="300" alt="Routed layout of the frozen base">

Routed layout of the frozen base (third closure build, flow of commit `68d7388`; the 1.10 GHz
revision has the same layout with other threshold implants): the eleven SRAM macros in dark
grey (eight data banks in two pair-rows, the tag macro at the west end of the central channel,
the two counter-cache macros in the south-east corner), standard cells coloured by unit, pins
in red.

Figures are from the third closure build, the frozen base (flow of commit `68d7388`, `runs/closure.rst`), and from ECO round 1 on it (`runs/eco/round1.rst`); sign-off figures from the complete runs in `runs/signoff-release.rst`. The release run, one `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `eacd832` with an empty build folder, rebuilt both databases equal to these (netlist and DEF byte-equal, SPEF and GDS but for their dates) and gave the same sign-off figures.

| Target | Specification | 1.06 GHz base (`visalia_icc`) | 1.10 GHz revision (`visalia_icc_eco`) | Run |
|---|---|---|---|---|
| Core clock | 943.4 ps / 909.1 ps at SS, setup uncertainty 3% | setup +2.5 ps at SS, +161.1 ps at TT, +233.1 ps at FF (extracted, 5% OCV, func); shift +4,988.2 ps at SS | setup +6.0 ps at SS, +144.9 ps at TT, +217.0 ps at FF (func); shift +4,988.2 ps at SS | `runs/signoff-release.rst` |
| Hold | 8 ps uncertainty, every corner | +8.5 ps at FF, +16.5 ps at TT, +23.2 ps at SS, both modes | +8.5 ps at FF, +16.5 ps at TT, +23.2 ps at SS, both modes | `runs/signoff-release.rst` |
| Hit latency | response at most 5 cycles after acceptance | 5 cycles (`bench_hit_latency_cycles`) | 5 cycles (same RTL) | `runs/signoff-release.rst` |
| Hit throughput | 64 back-to-back hits in at most 68 cycles | 68 cycles (`bench_hit_burst_cycles`) | 68 cycles | `runs/signoff-release.rst` |
| Size | 68,500 cells (the specification's estimate of about 52,000, corrected at trial synthesis) | 68,548 cells synthesized (`AES_ENGINES` = 1), 78,278 routed | 78,278 routed (none added) | `runs/synthesis-size.rst`, `runs/closure.rst` |
| Outline | rectangle, height 1.6 x width; die at most 54,100 um2 | die 184.572 x 292.950 um (54,070 um2), core 180.252 x 288.630 um | the same | `runs/closure.rst` |
| SLVT share | at most 35% | 2.2% (1,698 cells) | 3.9% (3,042 cells) | `runs/eco/round1.rst` |
| ECO caps | instances added or moved at most 3% of the frozen database's | n/a | 0 of 2,348 (0%); 1,344 threshold swaps | `runs/eco/round1.rst` |
| Clock tree | insertion at most 350 ps at SS; clock-pin slew at most 60 ps at TT | 325.4 ps worst register at SS, skew 74.1 ps; clock-pin slew 47.7 ps at TT (was 68.2 ps) | the same tree, unchanged | `runs/closure.rst`, `runs/eco/round1.rst` |
| Slew and load | Liberty's limits (320 ps slew) | pass; worst load slew 274.2 ps in the flow | pass, 0 violations | `runs/closure.rst` |
| Static IR drop | at most 3% per rail | pass: 1.83% on VDD, 1.81% on VSS (was 4.28% and 3.87% at RTL freeze) | pass: 1.87% on VDD, 1.85% on VSS | `runs/signoff-release.rst` |
| Power | workload at TT, as sign-off measures it | 106.0 mW (macros 80.8 mW) | 108.1 mW (macros 81.9 mW), the workload at 909.1 ps | `runs/signoff-release.rst` |
| Layers | M1 to M7 for signal, M8 and M9 for power | routed on M2 to M7, M8/M9 mesh: 0 overflow, 0 router markers | no wire changed | `runs/closure.rst` |
| DRC and LVS | no class of error beyond a stock block's | pass: DRC on a sample of windows; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | pass, the same way | `runs/signoff-release.rst` |
| Coverage, mutants | at the bars of `signoff` | pass; survivors 2, 21, 26 and 107, argued in `runs/signoff-freeze.rst` | pass | `runs/signoff-release.rst` |

## Status
**1.06 GHz base: signed off.** `signoff run signoff/visalia_icc.toml --record` ended `SIGNOFF PASS` (27 checks passed, 7 not applicable) on the frozen base, the third closure build (RTL of commit `6ad8f7b`, flow of commit `68d7388`, checkout at `e7287ac`), and every own step of `make signoff` passed on it (`runs/signoff-release.rst`). The last open item, the clock-pin slew at TT, was fixed in the post-route ECO stage: 68.2 ps on 17 pins of two gated clock leaves, now 47.7 ps (`runs/closure.rst`). `signoff/pending` is empty and removed. `signoff run --release` on the same build then also ended `SIGNOFF PASS` (28 passed, its `record` check within 2% of the record run on all 20 figures).

**1.10 GHz revision: signed off.** `signoff run signoff/visalia_icc_eco.toml --record` ended `SIGNOFF PASS` (28 checks passed, 6 not applicable) on ECO round 1 of the frozen base, with the frozen base as `[frozen] start` (logic, ports, pins, pin order, outline and clock tree kept, `equiv` against the frozen netlist), and every own step of the ECO level passed (`eco_check` caps, floorplan rules, clock tree, scan flush). `signoff run --release` then also ended `SIGNOFF PASS` (29 passed). Round 1 swapped 1,344 cells to SLVT, in place and with the same footprint, and added, moved or resized none (sign-off's figure `cells_resized` counts the swaps): setup at SS from -30.8 to +6.0 ps (`runs/eco/round1.rst`).

**Release run.** `make signoff SIGNOFF_ARGS=--release`, one command in a clean clone of commit `eacd832` with an empty build folder, built the base to GDS and ran both levels side by side; it ended with both verdicts `SIGNOFF PASS` (base 28 passed, ECO 29 passed) and every own step passing, from 2026-12-26 22:31 to 2026-12-27 03:20 UTC (4 hours 49 minutes; `runs/signoff-release.rst`, section on the release run). `make -j2 views` then wrote both revisions' views in the same clone in 812 s, each equal to the third build's views but for dates.

The frozen base is the database that `make final` builds from commit `68d7388`; no later commit changes a stage's inputs or commands, and every later change is an ECO. The release build rebuilt it exactly: its placement had two cells in the other orientation (ties of `optimize_mirroring`), which the later stages undid. An earlier rebuild (the fourth build) kept such a flip and gave an equivalent database, not an equal one, whose final figures moved by under 1 ps of slack; what decides the flips is not traced (`runs/closure.rst`, section on the repeat). CI's placement repeat check holds each placement to the reference record.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the
Python reference model, two Murphi models of the ordering and replay rules, the whole RTL at
full size, the self-checking testbench (eleven runs), coverage and mutants, the constraints of
both modes and both revisions, scan (eight chains, flushed through on both final netlists), the
power grid, routing to GDS with a post-route ECO stage, the ECO round at 1.10 GHz with its caps,
the project's own checks on both final databases, and both revisions' hand-off views
(`doc/integration.rst`, `doc/release-1.0.rst`).

Open: no sign-off item at either level, and `signoff/pending` does not exist. The known limits of release 1.0 are in `doc/release-1.0.rst`: among them the SRAM models, the one extraction corner, the nominal timing models, four surviving mutants and the placement flips between builds. The synthesized size is 68,548 cells; the specification's figure of about
52,000 was an estimate, corrected at trial synthesis for the reasons in
`runs/synthesis-size.rst`, and the limits now name 68,500.

## Using the repository

The project needs the machine's EDA tools on PATH: `yosys` (with `read_slang`), `openroad`,
`sta`, `verilator`, `iverilog`, `klayout` and `$PYTHON_EXE` with its `klayout` module, and the
sign-off command `signoff`. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset test, the flow through placement and its repeat check, `signoff run --early` on the placed database at both levels (1.06 GHz base and 1.10 GHz ECO), the floorplan and scan check, and the scan flush through every chain. CI runs it through `.ci/run`. |
| `make place` | Synthesis, floorplan, power grid and placement, each stage a checkpoint in `build/flow/` |
| `make final` | Clock tree, global route, detailed route, the post-route ECO (slew and hold buffers, routed again), threshold swaps and fill, and the final database, netlist, SPEF and GDS; 3 hours 10 minutes at 4 threads from an empty build folder in the release run (detailed route 56 minutes, post-route ECO 54, global route 40, placement 22) |
| `make signoff` | The final database, then both levels side by side: the 1.06 GHz base's floorplan and scan check, clock tree check at SS, TT and FF, scan flush of the final netlist, four-state reset test and `signoff run` on every check in both modes (`make signoff_base`); and the 1.10 GHz ECO rounds, their caps, the same own checks and `signoff run` on the ECO level (`make signoff_eco`). Fails unless every step passes and each verdict is SIGNOFF PASS; 4 hours 49 minutes from an empty build folder in the release run (3 hours 10 for the final database, 1 hour 39 for the two levels side by side). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` judges the release bars (`signoff` refuses both flags together); `SIGNOFF_CORES` (7) sets each sign-off run's cores; `SIGNOFF_STEPS="..."` runs some of the base's steps only |
| `make eco` | The 1.10 GHz ECO rounds (`eco/round.tcl`) on the base's final database, into `build/eco/`; `make eco_check` checks the caps (instances added or moved, SLVT, clock insertion, macros, pins, hold, slew); `make eco_outlook` times the base at 909.1 ps |
| `make check_place_repeat` | The placement's instance counts and timing against the reference build's record in `tests/cases/place_record.txt` (a CI step) |
| `make views` | The hand-off views of both revisions, each into its own folder (`build/views/base`, `build/views/eco`): GDS, LEF, Liberty for SS, TT and FF (one session each), netlists, SPEF for each corner, SDC for each mode and the pin order (`doc/integration.rst`); `make views_base` or `make views_eco` builds one |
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
