# Visalia-ICC

Visalia-ICC is the connection-context cache of a trusted-IO DPU. It keeps 512 contexts of
64 bytes on chip in eleven SRAM macros, answers a hit in five cycles at one context a cycle,
and spills the other contexts to host memory over an AXI4 NoC master. A spilled context is
encrypted with AES-128 in counter mode and carries a 64-bit Carter-Wegman MAC bound to its
host address and a write counter. The counters form an 8-ary tree in host memory whose four
root counters stay on chip. The block is one flat ASAP7 design, from SystemVerilog RTL to GDS,
for 1.06 GHz at SS (0.63 V, 100 C).

It comes in three revisions with the same pins: the **1.06 GHz base** (current stepping,
sign-off level `visalia_icc`), the **1.10 GHz revision** (next stepping, level
`visalia_icc_eco`), reached by a timing ECO on the base's frozen routed database (1,852 cells
swapped to SLVT), and the **1.15 GHz revision** (faster bin, level `visalia_icc_eco115`),
reached by two timing ECO rounds on the 1.10 GHz revision's database (1,169 more cells swapped
to SLVT in round 1; round 2, which swaps cells back for hold, found none to swap). No revision
adds, moves or resizes a cell.

A fourth level, since release 1.2, is the **compact derivative** (level `visalia_icc_compact`),
the same RTL, constraints, clocks, modes, pins and pin sides in 80% of the die (165.294 x
261.630 um, 43,246 um2), with a floorplan, power grid, clock-tree script, trunk spacing stage
and build folder of its own (`flow/compact/`, `doc/plan.rst` section "Compact floorplan",
`runs/compact/`).

<img src="runs/mend/layout.png" width="300" alt="Routed layout of the frozen base">

Routed layout of the frozen base (the third build of the current RTL, flow of commit `c9dc9dd`;
the ECO revisions have the same layout with other threshold implants): the eleven SRAM macros in
dark grey (eight data banks in two pair-rows, the tag macro at the west end of the central
channel, the two counter-cache macros in the south-east corner), standard cells coloured by
unit, pins in red.

The current RTL has the disable mend of commit `3a32188`: a disable acts between operations
(*Visalia-ICC interface*, section "Control"; `doc/design_review.rst`, row RT-1). Releases 1.0
to 1.2 were built from the RTL before it; their figures are in `runs/signoff-1.1.rst` and
`runs/signoff-1.2.rst`. The figures below are those of the current RTL at commit `c9dc9dd`, from
two `make signoff SIGNOFF_ARGS=--record` runs of 2026-12-30 in clean clones with build folders
outside the checkout (`runs/mend/`, section "Status" below): the base and both ECO revisions in
one run, the compact derivative in another.

| Target | Specification | 1.06 GHz base (`visalia_icc`) | 1.10 GHz revision (`visalia_icc_eco`) | 1.15 GHz revision (`visalia_icc_eco115`) | Compact derivative (`visalia_icc_compact`) | Run |
|---|---|---|---|---|---|---|
| Sign-off | `signoff run` ends `SIGNOFF PASS` | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | `SIGNOFF PASS`, 28 passed | `SIGNOFF PASS`, 27 passed | `runs/mend/base-signoff3.txt`, `runs/mend/eco.txt`, `runs/mend/eco115.txt`, `runs/mend/compact2.txt` |
| Core clock | 943.4 / 909.1 / 869.5 ps at SS, setup uncertainty 3% | setup +2.3 ps at SS, +151.1 at TT, +226.2 at FF (extracted, 5% OCV, func); shift +4,920.3 ps at SS | setup +6.2 ps at SS, +143.8 at TT, +208.8 at FF; shift +4,920.3 ps | setup +5.0 ps at SS, +143.7 at TT, +208.7 at FF; shift +5,007.3 ps | setup +2.9 ps at SS, +159.9 at TT, +234.7 at FF; shift +4,976.7 ps at SS | as above |
| Hold | 8 ps uncertainty, every corner | +10.0 ps at FF, +16.7 at TT, +22.9 at SS, both modes | the same | +10.0 ps at FF, +16.7 at TT, +14.7 at SS, both modes | +3.5 ps at FF, +14.2 at TT, +26.2 at SS, both modes | as above |
| Hit latency | response at most 5 cycles after acceptance | 5 cycles (`bench_hit_latency_cycles`) | 5 cycles (same RTL) | 5 cycles (same RTL) | 5 cycles (same RTL) | as above |
| Hit throughput | 64 back-to-back hits in at most 68 cycles | 68 cycles (`bench_hit_burst_cycles`) | 68 cycles | 68 cycles | 68 cycles | as above |
| Size | 68,500 cells (the specification's estimate of about 52,000, corrected at trial synthesis) | 68,725 cells synthesized in sign-off (`AES_ENGINES` = 1), 78,089 placed and routed | 78,089 (none added) | 78,089 (none added) | 68,725 synthesized, 78,967 placed and routed | as above; `runs/synthesis-size.rst` |
| Outline | rectangle, height 1.6 x width; die at most 54,100 um2 | die 184.626 x 292.950 um (54,086 um2), core 180.306 x 288.630 um | the same | the same | its own target, die at most 43,250 um2: die 165.294 x 261.630 um (43,246 um2), core 160.974 x 257.310 um | as above; `runs/compact/checks.txt` |
| SLVT share | at most 35% | 2.2% (1,716 cells) | 4.6% (3,568 cells) | 6.1% (4,737 cells) | 2.6% (2,039 cells) | `runs/mend/base-build3.txt`, `runs/mend/eco.txt`, `runs/mend/eco115.txt`, `runs/mend/compact2.txt` |
| ECO caps | instances added or moved at most 3% of the frozen base's (2,342), over both ECO levels | n/a | 0 of 2,342; 1,852 threshold swaps | 0 of 2,342; 1,169 threshold swaps (round 1), 3,021 cells of another flavour than the base's | n/a | `runs/mend/eco.txt`, `runs/mend/eco115.txt` |
| Clock tree | insertion at most 350 ps at SS; clock-pin slew at most 60 ps at TT | 319.8 ps worst register at SS, skew 53.7 ps; clock-pin slew 44.3 ps at TT | the same tree, unchanged | the same tree, unchanged; port skew 16.3 ps against 43.5 | 315.5 ps worst register at SS, skew 67.6 ps; clock-pin slew 45.4 ps at TT; port skew 20.2 ps against 47.2 | `runs/mend/base-signoff3.txt`, `runs/mend/eco115.txt`, `runs/mend/compact2.txt` |
| Slew and load | Liberty's limits (320 ps slew) | pass; worst slew 259.4 ps at SS | pass; 259.4 ps | pass; 259.4 ps | pass; worst slew 265.6 ps at SS | as above |
| Static IR drop | at most 3% per rail | pass: 1.83% on VDD, 1.81% on VSS | pass: 1.86%, 1.85% | pass: 1.91%, 1.90% | pass: 1.81% on VDD, 1.81% on VSS | as above |
| Power | workload at TT, as sign-off measures it | 105.9 mW (macros 80.8 mW, leakage 1.54 mW) | 108.1 mW (macros 81.9 mW, leakage 1.55 mW), the workload at 909.1 ps | 110.8 mW (macros 83.4 mW, leakage 1.57 mW), the workload at 869.5 ps | 105.6 mW (macros 80.8 mW, leakage 1.54 mW) | as above |
| Layers | M1 to M7 for signal, M8 and M9 for power | routed on M2 to M7, M8/M9 mesh: 0 overflow, 0 router violations, sign-off routing check 0 violations | no wire changed | no wire changed | routed on M2 to M7: 0 overflow, 0 router violations; sign-off routing check 0 violations after the trunk spacing stage (8 markers, 6 nets routed again) | `runs/mend/base-build1.txt`, `runs/mend/base-signoff3.txt`, `runs/mend/compact2.txt` |
| DRC and LVS | no class of error beyond a stock block's | pass: DRC on a sample of windows; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | pass, the same way | pass, the same way | pass, the same way | as above |
| Coverage, mutants | at the bars of `signoff` | pass; mutants 90% (27 of 30), control 95%; survivors 2, 21, 26 and 107, argued in `runs/signoff-freeze.rst` | pass | pass | pass | as above |

## Status
**Current RTL (commit `3a32188` and later): signed off at all four levels, at commit `c9dc9dd`.** The RTL with the disable mend passes the top-level bench's eleven runs, the register unit bench (5,265 checks) and the disable bench of `tests/disable/` (30 of 30 runs; cases A to C and E fail, as they must, in 24 of 24 runs on the register block before the mend). Each level's `signoff run --record` ended `SIGNOFF PASS` and each of its own steps passed:

| Level | Build | Sign-off run | Own steps |
|---|---|---|---|
| 1.06 GHz base | third build (below) | `SIGNOFF PASS`, 27 passed; 2026-12-30 05:54 to 06:42 UTC (`runs/mend/base-signoff3.txt`) | 5 of 5: floorplan and scan check, clock tree at SS, TT and FF in both modes, scan flush of every chain of the final netlist, four-state reset test |
| 1.10 GHz revision | ECO round 1 on the third build's final database: 1,852 cells swapped to SLVT, setup at SS from -31.0 to +6.2 ps | `SIGNOFF PASS`, 28 passed (`runs/mend/eco.txt`) | 5 of 5: sign-off run, `eco_check` (caps: 0 instances added or moved, SLVT 4.6%, clock tree, macros and pins unchanged, insertion 319.8 ps at SS), floorplan rules, clock tree, scan flush |
| 1.15 GHz revision | ECO rounds on the 1.10 GHz revision: round 1 swapped 1,169 cells to SLVT, setup at SS from -32.2 to +5.0 ps, hold at SS from 23.0 to 14.7 ps, at FF 10.0 ps unchanged; round 2 found no endpoint under 8.5 ps hold at FF and swapped nothing back | `SIGNOFF PASS`, 28 passed (`runs/mend/eco115.txt`) | 5 of 5: `eco115_check` (caps from the frozen base: 0 instances added or moved, SLVT 6.1%, clock tree, macros and pins unchanged, insertion 319.8 ps at SS), floorplan rules, clock tree, scan flush |
| Compact derivative | its own build: stages up to detailed route from a clean clone of `3a32188` with an empty build folder (2026-12-29), the post-route ECO rounds, trunk spacing, fill and final anew on 2026-12-30 | `SIGNOFF PASS`, 27 passed; ended 07:40 UTC (`runs/mend/compact2.txt`) | 5 of 5: floorplan and scan check, clock tree (registers at most 315.5 ps at SS, skew 67.6 ps), scan flush, four-state reset test, sign-off run |

How the four were built (`runs/mend/`, `runs/README.rst` rows `mend-*`). The synthesis to detailed route of the base and the derivative come from one `make signoff SIGNOFF_ARGS=--record` in a clean clone of `3a32188` with an empty build folder (2026-12-29 22:08 UTC). Later runs, each in a clean clone of the commit named, started from a copy of an earlier run's build folder; `make` reran every stage whose inputs' content had changed and no other. The base's first post-route ECO round is the second build's (`542057f`: three pins without an access point listed in `flow/eco_free_pins.txt`). On 2026-12-30 the base's second post-route ECO round (`42a7f16`) left the scan stitch from `rsp_data[167]` to the SI pin of `u_pipe.g_entry[2].entry_data[1]` at -2.8 ps hold at FF, as the first round had (-2.7 ps): the rounds' `repair_timing -hold` read that endpoint as repaired with no new cell, once the net's routed load (6.8 fF) had given way to its placement estimate (12.5 fF). Commit `c9dc9dd` adds a hold ECO stage (`flow/hold_eco.tcl`, `make route_hold`): the post-route ECO stage once more, with one delay cell placed on each endpoint with negative hold slack on the routed parasitics before its repair. On the base it placed one `HB4xp67_ASAP7_75t_R` on that pin, routed 23 nets again with 0 router violations, and left hold at FF at +10.0 ps; the endpoint reads +47.9 ps at FF on the final database (`runs/mend/base-build3.txt`). The derivative does not use the stage. The base, the 1.10 GHz and the 1.15 GHz revisions were then built and signed off in one run at `c9dc9dd` (started 05:10 UTC), and the derivative's post-route stages and sign-off in the run at `4d63b88` (started 04:14 UTC); `c9dc9dd` changed no input or command of the derivative's stages. No run of this RTL has yet built all four levels from an empty build folder; the release run will.

The frozen base of the current RTL is the database that `make final` builds from commit `c9dc9dd`; every later change to the three revisions is an ECO.

The hand-off views of all four levels were built anew on these databases and checked (`runs/mend/views-*.txt`, `doc/integration.rst`).

### Releases 1.0 to 1.2 (RTL before the disable mend)
**1.06 GHz base: signed off.** `signoff run signoff/visalia_icc.toml --record` ended `SIGNOFF PASS` (28 checks passed, 6 not applicable) in `make signoff SIGNOFF_ARGS=--record` at commit `9faaee3`, on a build whose final database equals the frozen base (RTL of commit `6ad8f7b`, flow of commit `68d7388`), and every own step of the level passed (`runs/signoff-1.1.rst`). Its figures equal its release 1.0 record to the last digit. Release 1.0's `--release` runs, and its release run, also ended `SIGNOFF PASS` (`runs/signoff-release.rst`).

**1.10 GHz revision: signed off.** In the same run, `signoff run signoff/visalia_icc_eco.toml --record` ended `SIGNOFF PASS` (29 passed, 5 not applicable) on ECO round 1 of the frozen base, rebuilt by `make eco` with this commit's scripts and equal to release 1.0's (netlist, DEF and database byte-equal; SPEF and GDS but for dates), with every own step passing (`eco_check` caps, floorplan rules, clock tree, scan flush). Round 1 swapped 1,344 cells to SLVT: setup at SS from -30.8 to +6.0 ps (`runs/eco/round1.rst`).

**1.15 GHz revision: signed off.** In the same run, `signoff run signoff/visalia_icc_eco115.toml --record` ended `SIGNOFF PASS` (29 passed, 5 not applicable), with the 1.10 GHz revision as `[frozen] start` (logic, ports, pins, pin order, outline and clock tree kept; `equiv` against its netlist) and every own step passing (`eco115_check` caps counted from the frozen base, floorplan rules, clock tree, scan flush). At 869.5 ps the 1.10 GHz revision failed setup at SS on 275 endpoints (WNS -32.4 ps, TNS -3,369.5 ps; `runs/eco115-outlook.rst`). Round 1 swapped 1,384 cells to SLVT (WNS +5.8 ps, TNS 0) and left hold at FF at +2.1 ps; round 2 swapped 8 of them back to their earlier flavour, which restored hold at FF to +8.5 ps with setup unchanged (`runs/eco115/`). `signoff run --release` on the same build then also ended `SIGNOFF PASS` (30 passed, its `record` check within 2% on all 20 items).

**Compact derivative: signed off.** `make signoff_compact SIGNOFF_ARGS=--record` at commit `5011e43` ended `SIGNOFF PASS` (28 checks passed, 6 not applicable) on the derivative's third record build with the trunk spacing stage, and every own step passed: floorplan and scan checks, clock tree at SS, TT and FF in both modes, scan flush of every chain of the final netlist, four-state reset test (`runs/compact/build3-space/`). Setup at SS is +0.037 ps, hold at FF +4.5 ps, the registers' insertion at most 299.2 ps at SS (skew 67.7 ps). The road there (`runs/compact/trials.rst`): the first record build (flow of commit `afee4f0`) missed the insertion limit (375.9 ps) and hold at FF on one scan stitch; the derivative's own clock-tree script (`flow/compact/cts.tcl`: wide trunks, a model rule during the stage, double spacing on the upper tree) and a second post-route ECO round (`make compact_route_eco2`) closed both on the second record build, whose sign-off run then failed only `routing`: spacing errors beside the wide trunks, which the router had not reported. The cause is that the detailed router's own check does not see the width of a path segment that a rule widens. The trunk spacing stage (`flow/compact/trunk_space.tcl`, `make compact_route_space`) writes those segments as plain shapes, checks a box around them, and routes the nets in its markers again; on the third record build it routed 18 nets again after 44 markers and then found none. With setup at +0.037 ps, the derivative's fill stage now swaps cells to SLVT up to 2 ps of setup slack (commit `0487657`; on the same routed database +2.1 ps at SS, hold at FF unchanged); the record run predates that change. The released base, rebuilt with the shared files changed, gave final netlist and DEF byte-equal to release 1.1's once (`runs/compact/base-rebuild.txt`). Findings: `doc/design_review.rst`, rows CR-1 to CR-7, all closed by runs. The derivative's views were built and checked (`runs/compact/build3-space/views.txt`) and its integration notes are in `doc/integration.rst` (section "Compact derivative"). Its release 1.2 run is below.

**Release 1.2: released.** The release run, one `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `0487657` with an empty build folder outside the checkout, ran from 02:32 to 08:09 UTC on 2026-12-29 (20,197 s, 5 hours 37 minutes) and ended with make's code 0. Each level's `--release` run ended `SIGNOFF PASS`: the base with 28 passed (2,676 s), the 1.10 GHz revision with 29 (3,008 s), the 1.15 GHz revision with 29 (2,578 s), the compact derivative with 28 (1,894 s); each `record` check found its 20 items within 2%, and every own step of the four levels passed. `make release11_equal` found the three released revisions' final netlists, DEFs, SPEF files (but dates) and GDS files (but dates) equal to release 1.1's (12 digests), and their `figures` lines equal release 1.1's to the last digit. The derivative was built anew: its placement took three other orientation ties than the record build and it routed differently; with the fill stage's 2 ps margin its release run reads setup +2.7 ps at SS, hold +3.9 ps at FF, 105.7 mW, insertion at most 301.0 ps at SS (`runs/signoff-1.2.rst`). Used memory, sampled every 30 s, peaked at 43.4 GB of 47 GB. The release note is `doc/release-1.2.rst`.

**Release 1.1: released.** The release run, one `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `b9466ba` with an empty build folder, ran alone on the machine from 12:56 to 16:52 UTC on 2026-12-27 (14,125 s, 3 hours 55 minutes: 2 hours 36 minutes for the final database, 1 hour 19 minutes for the three levels) and ended with make's code 0. Each level's `--release` run ended `SIGNOFF PASS`: the base with 28 passed (2,242 s), the 1.10 GHz revision with 29 (2,396 s), the 1.15 GHz revision with 29 (2,479 s); `lock` is not applicable in a clone, and each `record` check found its 20 items within 2%. Every own step of the three levels passed. The rebuilt final netlists and DEFs are byte-equal to the record build's, the SPEF files equal but for `*DATE` and the GDS files but for dates (`runs/signoff-1.1.rst`, section on the release run). Used memory peaked at 40.9 GB of 47 GB. The 1.15 GHz revision's views were built and checked (`runs/views/eco115.txt`); the release note is `doc/release-1.1.rst`.

The frozen base of releases 1.0 to 1.2 is the database that `make final` built from commit `68d7388`; every change to its revisions up to release 1.2 was an ECO. Release 1.0's release build rebuilt it exactly: its placement had two cells in the other orientation (ties of `optimize_mirroring`), which the later stages undid. An earlier rebuild (the fourth build) kept such a flip and gave an equivalent database, not an equal one, whose final figures moved by under 1 ps of slack; what decides the flips is not traced (`runs/closure.rst`, section on the repeat). CI's placement repeat check holds each placement to the reference record.

Closed: the disable mend in the RTL with its benches (`tests/disable/`, the register unit bench), the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the
Python reference model, two Murphi models of the ordering and replay rules, the whole RTL at
full size, the self-checking testbench (eleven runs), coverage and mutants, the constraints of
both modes and all three revisions, scan (eight chains, flushed through on every final
netlist), the power grid, routing to GDS with two post-route ECO rounds and a hold ECO stage,
the ECO rounds at 1.10 GHz and 1.15 GHz with their caps, the compact derivative's floorplan,
clock tree and trunk spacing stage, the record sign-off of the current RTL at all four levels,
the project's own checks on every final database, and the hand-off views of the three revisions
and the derivative (`doc/integration.rst`).

Open: a release of the current RTL: one `make signoff SIGNOFF_ARGS=--release` in a clean clone
with an empty build folder (about 5.5 hours in the release 1.2 run), which would also build
every stage of the four levels in one run, and its release note. Releases 1.0 to 1.2 are of the
RTL before the mend. The known limits are in `doc/release-1.0.rst`, `doc/release-1.1.rst` and
`doc/release-1.2.rst`: among them the SRAM models, the one extraction corner, the nominal timing
models, four surviving mutants and the placement flips between builds. A rebuild of the base
kept a placement mirror flip and routed differently from release 1.1
(`runs/compact/base-rebuild.txt`), so byte-equality between builds is not assured. The compact
derivative's hold at FF is +3.5 ps, its smallest margin. The synthesized size in sign-off is
68,725 cells, 225 over the 68,500 that the limits plan; sign-off's `size` check counts 62,684
without buffers and ties against its bound of 102,750, and passed. The
specification's figure of about 52,000 was an estimate, corrected at trial synthesis for the
reasons in `runs/synthesis-size.rst`. The base's synthesis report counts 68,736 cells and
sign-off's synthesis 68,725; the difference is not traced.

## Using the repository

The project needs the machine's EDA tools on PATH: `yosys` (with `read_slang`), `openroad`,
`sta`, `verilator`, `iverilog`, `klayout` and `$PYTHON_EXE` with its `klayout` module, and the
sign-off command `signoff`. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches (among them the register bench and the disable bench of `tests/disable/`, with its run on the register block before the disable mend, which must fail), `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset test, the flow through placement for the base and the compact derivative side by side and the base's repeat check, `signoff run --early` on the placed database at all three released levels (1.06 GHz base, 1.10 GHz and 1.15 GHz ECO), the floorplan and scan check, the scan flush through every chain, and the compact derivative's floorplan check (with its three bad inputs), `signoff run --early` on its placement and its placement check. CI runs it through `.ci/run`; in a clean clone of commit `f9ccbcc` with an empty build folder and an empty `HOME` it passed 14 of 14 steps in 2,044 s (2026-12-27, 21:42 to 22:16 UTC, beside other runs). |
| `make place` | Synthesis, floorplan, power grid and placement, each stage a checkpoint in `build/flow/` |
| `make final` | Clock tree, global route, detailed route, the post-route ECO in two rounds (slew and hold buffers, routed again; `make route_eco`, `make route_eco2`), the hold ECO stage (`make route_hold`, `flow/hold_eco.tcl`: one delay cell on each endpoint that misses hold on the routed parasitics, then the same stage's repair and route), threshold swaps and fill, and the final database, netlist, SPEF and GDS. On the current RTL the second round took 29 minutes and the hold ECO stage 27, each one attempt (`runs/mend/base-build3.txt`). The release 1.1 run, on the RTL before the mend and with one post-route round, took 2 hours 36 minutes at 4 threads from an empty build folder, alone on the machine (detailed route 44 minutes, global route 39, post-route ECO 36, placement 22) |
| `make compact_place`, `make compact_grt`, `make compact_final` | The compact derivative's stages into `build/compact/` (`flow/compact/compact.mk`): its own floorplan, power grid and clock-tree scripts, then the base's later stages with its settings (`flow/compact/settings.tcl`) a second post-route ECO round (`make compact_route_eco2`) and the trunk spacing stage (`make compact_route_space`); `make compact_check_floorplan`, `compact_check_place`, `compact_check_final` and `compact_check_clock_tree` are its own checks, `make compact_check_floorplan_bad` shows the floorplan check failing on three bad inputs, `make compact_early` runs `signoff run --early` on its placement |
| `make signoff` | The base's and the compact derivative's final databases side by side, then the four levels side by side: the 1.06 GHz base's `signoff run` on every check in both modes, then its floorplan and scan check, clock tree check at SS, TT and FF, scan flush of the final netlist and four-state reset test (`make signoff_base`); the 1.10 GHz ECO round, its `signoff run`, then its caps and the same own checks (`make signoff_eco`); and the 1.15 GHz rounds, their caps and own checks, then its `signoff run` (`make signoff_eco115`); and the compact derivative's stages, its `signoff run` and, beside it, its floorplan check, clock tree check, scan flush and four-state reset test on its final netlist (`make signoff_compact`; `SIGNOFF_LEVELS="signoff_base signoff_eco signoff_eco115"` runs the released three). The four levels together took 5 hours 37 minutes (20,197 s) from an empty build folder in the release 1.2 run, with used memory at most 43.4 GB of 47 GB (`runs/signoff-1.2.rst`). On the current RTL, at commit `c9dc9dd`, `make signoff SIGNOFF_LEVELS="signoff_base signoff_eco signoff_eco115"` on a build folder holding the base's stages up to the second post-route round took 8,331 s (2 hours 19 minutes) for the hold ECO stage, fill, final and the three levels, beside the derivative's level in another run (`runs/mend/eco.txt`). At most two jobs of 14 to 20 GB work at once (`SIGNOFF_SLOTS`, 2; the machine has 47 GB): each sign-off run takes a slot, and so do the compact derivative's detailed route and its two post-route ECO rounds. Fails unless every step passes and each verdict is SIGNOFF PASS; the release 1.1 run took 3 hours 55 minutes from an empty build folder (`runs/signoff-1.1.rst`), 1 hour 19 minutes of it for the three levels; in the record run on an existing build the levels took 1 hour 59 minutes. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` judges the release bars (`signoff` refuses both flags together); `SIGNOFF_CORES` (7) sets each sign-off run's cores; `SIGNOFF_STEPS="..."` runs some of the base's steps only |
| `make release11_equal` | The digests of the three released revisions' final netlists, DEFs, SPEF files (without their date) and GDS files (without dates) in the build folder (`scripts/release_digests.py`), against release 1.1's (`tests/cases/release11_digests.txt`, written by the same script on the release 1.1 run's build folder); fails on any difference or missing file. It holds for the RTL of releases 1.1 and 1.2 and runs at commit `d8c2a49`; the disable mend changed the RTL and the layout, so neither `make signoff` nor CI runs it now. `make release11_equal_bad` shows it failing on a changed digest. 47 s on the release 1.1 build |
| `make eco` | The 1.10 GHz ECO rounds (`eco/round.tcl`) on the base's final database, into `build/eco/`; `make eco_check` checks the caps (instances added or moved, SLVT, clock insertion, macros, pins, hold, slew); `make eco_outlook` times the base at 909.1 ps |
| `make eco115` | The 1.15 GHz ECO rounds (`eco/round.tcl` with the level's SDC, then `eco/eco115/round2.tcl`) on the 1.10 GHz revision's final database, into `build/eco115/`; `make eco115_check` checks the caps against the frozen base; `make eco115_outlook` times the 1.10 GHz revision at 869.5 ps; `make eco115_sdc` holds the level's constraints to the base's |
| `make check_place_repeat` | The placement's instance counts and timing against the reference build's record in `tests/cases/place_record.txt` (a CI step) |
| `make views` | The hand-off views of the three revisions and the compact derivative, each into its own folder (`build/views/base`, `build/views/eco`, `build/views/eco115`, `build/views/compact`): GDS, LEF, Liberty for SS, TT and FF (one session each), netlists, SPEF for each corner, SDC for each mode and the pin order (`doc/integration.rst`); `make views_base`, `make views_eco`, `make views_eco115` or `make views_compact` builds one; 850 s for the 1.15 GHz revision's, about 9 minutes for the derivative's |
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
| `doc/integration.rst` | The hand-off views of the three revisions and the compact derivative, and how a top uses them |
| `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst` | The release notes: contents, building, sign-off and known limits |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `doc/model_check.rst` | What the Murphi models check and what they found |
| `runs/` | Records of the runs that decided something, with pictures and report excerpts |
