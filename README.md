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
`visalia_icc_eco`), reached by a timing ECO on the base's frozen routed database (1,344 cells
swapped to SLVT), and the **1.15 GHz revision** (faster bin, level `visalia_icc_eco115`),
reached by two timing ECO rounds on the 1.10 GHz revision's database (1,376 more cells swapped
to SLVT, 8 of round 1's swapped back for hold). No revision adds, moves or resizes a cell.

A fourth level, for release 1.2, is the **compact derivative** (level `visalia_icc_compact`), the same
RTL, constraints, clocks, modes, pins and pin sides in 80% of the die (165.294 x 261.630 um,
43,246 um2, 57.7% utilization), with a floorplan, power grid, clock-tree script, trunk spacing stage and build folder of its own
(`flow/compact/`, `doc/plan.rst` section "Compact floorplan", `runs/compact/`). Its record run and the
release 1.2 run ended `SIGNOFF PASS` (status below).

<img src="runs/closure3/layout.png" width="300" alt="Routed layout of the frozen base">

Routed layout of the frozen base (third closure build, flow of commit `68d7388`; the ECO
revisions have the same layout with other threshold implants): the eleven SRAM macros in dark
grey (eight data banks in two pair-rows, the tag macro at the west end of the central channel,
the two counter-cache macros in the south-east corner), standard cells coloured by unit, pins
in red.

The RTL changed after release 1.2: a disable now acts between operations (commit `3a32188`; *Visalia-ICC interface*, section "Control"; `doc/design_review.rst`, row RT-1). The layouts of the mended RTL are being rebuilt and signed off at all four levels; what has been run is in the status below. The picture and the table give release 1.2, built from the RTL before the mend.

Figures of the base and the 1.10 GHz revision are from the frozen base (flow of commit `68d7388`, `runs/closure.rst`) and ECO round 1 on it (`runs/eco/round1.rst`); figures of the 1.15 GHz revision from its two rounds (`runs/eco115/`, rounds of commit `2d12f54`). Sign-off figures of all three are from one `make signoff SIGNOFF_ARGS=--record` at commit `9faaee3` (`runs/signoff-1.1.rst`), on a build folder holding release 1.0's build, whose databases equal the frozen base and its round. The release 1.1 run (`make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `b9466ba` with an empty build folder, `runs/signoff-1.1.rst`) rebuilt all three revisions equal to that build and gave the same figures to the last digit; release 1.0's release run (commit `eacd832`, `runs/signoff-release.rst`) had given them for the first two. Figures of the compact derivative come from its third record build with the trunk spacing stage (flow of commit `5011e43`, `runs/compact/trials.rst`) and its `make signoff_compact SIGNOFF_ARGS=--record` at that commit, 2026-12-28 22:48 to 23:18 UTC (`runs/compact/build3-space/`), which ended `SIGNOFF PASS`. The release 1.2 build adds a 2 ps setup margin to the derivative's fill stage (commit `0487657`), so its figures will differ slightly.

| Target | Specification | 1.06 GHz base (`visalia_icc`) | 1.10 GHz revision (`visalia_icc_eco`) | 1.15 GHz revision (`visalia_icc_eco115`) | Compact derivative (`visalia_icc_compact`) | Run |
|---|---|---|---|---|---|---|
| Core clock | 943.4 / 909.1 / 869.5 ps at SS, setup uncertainty 3% | setup +2.5 ps at SS, +161.1 at TT, +233.1 at FF (extracted, 5% OCV, func); shift +4,988.2 ps at SS | setup +6.0 ps at SS, +144.9 at TT, +217.0 at FF; shift +4,988.2 ps | setup +5.8 ps at SS, +131.8 at TT, +196.7 at FF; shift +4,988.2 ps | setup +0.037 ps at SS (a `lite_clk` path), +176.9 at TT, +247.1 at FF; shift +4,921.8 ps at SS | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff-items.txt` |
| Hold | 8 ps uncertainty, every corner | +8.5 ps at FF, +16.5 at TT, +23.2 at SS, both modes | the same | the same (+2.1 ps at FF after round 1, restored by round 2) | +4.5 ps at FF, +13.5 at TT, +26.3 at SS, both modes | `runs/signoff-1.1.rst`, `runs/eco115/round2.rst`, `runs/compact/build3-space/signoff-items.txt` |
| Hit latency | response at most 5 cycles after acceptance | 5 cycles (`bench_hit_latency_cycles`) | 5 cycles (same RTL) | 5 cycles (same RTL) | 5 cycles (same RTL) | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff.txt` |
| Hit throughput | 64 back-to-back hits in at most 68 cycles | 68 cycles (`bench_hit_burst_cycles`) | 68 cycles | 68 cycles | 68 cycles | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff.txt` |
| Size | 68,500 cells (the specification's estimate of about 52,000, corrected at trial synthesis) | 68,548 cells synthesized (`AES_ENGINES` = 1), 78,278 routed | 78,278 routed (none added) | 78,278 routed (none added) | the same synthesis netlist (byte-equal), 78,529 routed | `runs/synthesis-size.rst`, `runs/closure.rst`, `runs/compact/trials.rst` |
| Outline | rectangle, height 1.6 x width; die at most 54,100 um2 | die 184.572 x 292.950 um (54,070 um2), core 180.252 x 288.630 um | the same | the same | its own target, die at most 43,250 um2: die 165.294 x 261.630 um (43,246 um2), core 160.974 x 257.310 um, 57.7% | `runs/closure.rst`, `runs/compact/checks.txt` |
| SLVT share | at most 35% | 2.2% (1,698 cells) | 3.9% (3,042 cells) | 5.6% (4,418 cells) | 2.9% (2,240 cells) | `runs/eco/round1.rst`, `runs/eco115/round2.rst`, `runs/compact/build3-space/space-fill.txt` |
| ECO caps | instances added or moved at most 3% of the frozen base's (2,348), over both ECO levels | n/a | 0 of 2,348; 1,344 threshold swaps | 0 of 2,348; 1,392 threshold swaps in two rounds, 2,720 cells of another flavour than the base's | n/a | `runs/eco/round1.rst`, `runs/eco115/round2.rst` |
| Clock tree | insertion at most 350 ps at SS; clock-pin slew at most 60 ps at TT | 325.4 ps worst register at SS, skew 74.1 ps; clock-pin slew 47.7 ps at TT | the same tree, unchanged | the same tree, unchanged; port skew 40.0 ps against 43.5 | 299.2 ps worst register at SS, skew 67.7 ps; clock-pin slew 41.6 ps at TT | `runs/closure.rst`, `runs/signoff-1.1.rst`, `runs/compact/build3-space/clock-tree.txt` |
| Slew and load | Liberty's limits (320 ps slew) | pass; worst slew 269.1 ps at SS | pass, 0 violations | pass, 0 violations | pass; worst slew 268.8 ps at SS | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff-items.txt` |
| Static IR drop | at most 3% per rail | pass: 1.83% on VDD, 1.81% on VSS | pass: 1.87%, 1.85% | pass: 1.92%, 1.90% | pass: 1.81% on VDD, 1.81% on VSS | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff-items.txt` |
| Power | workload at TT, as sign-off measures it | 106.0 mW (macros 80.8 mW, leakage 1.54 mW) | 108.1 mW (macros 81.9 mW, leakage 1.55 mW), the workload at 909.1 ps | 110.8 mW (macros 83.4 mW, leakage 1.56 mW), the workload at 869.5 ps | 105.7 mW | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff-items.txt` |
| Layers | M1 to M7 for signal, M8 and M9 for power | routed on M2 to M7, M8/M9 mesh: 0 overflow, 0 router markers | no wire changed | no wire changed | routed on M2 to M7: 0 overflow, 0 router markers; sign-off routing check 0 violations after the trunk spacing stage | `runs/closure.rst`, `runs/compact/trials.rst`, `runs/compact/build3-space/signoff.txt` |
| DRC and LVS | no class of error beyond a stock block's | pass: DRC on a sample of windows; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | pass, the same way | pass, the same way | pass, the same way | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff.txt` |
| Coverage, mutants | at the bars of `signoff` | pass; survivors 2, 21, 26 and 107, argued in `runs/signoff-freeze.rst` | pass | pass | pass | `runs/signoff-1.1.rst`, `runs/compact/build3-space/signoff.txt` |

## Status
**Mended RTL (commit `3a32188` and later): the compact derivative signed off; the base open on one hold endpoint; the 1.10 GHz and 1.15 GHz revisions not yet built.** The RTL with the disable mend passes the top-level bench's eleven runs, the register unit bench (5,265 checks) and the disable bench of `tests/disable/` (30 of 30 runs; cases A to C and E fail, as they must, in 24 of 24 runs on the register block before the mend), and `signoff run --only lock,design,bench,coverage,mutants` passed on it with the same four surviving mutants. Its layouts were rebuilt from RTL in clean clones (`runs/mend/`):

| Level | Build | Result |
|---|---|---|
| Compact derivative | `make signoff SIGNOFF_ARGS=--record` in a clean clone of `3a32188`, empty build folder, 2026-12-29 22:08 to 2026-12-30 03:15 UTC | `SIGNOFF PASS` (27 passed; `lock` and `record` not applicable in a clone with `--record`): setup +2.9 ps at SS, hold +3.5 ps at FF, 105.6 mW, registers' clock insertion at most 315.5 ps at SS (skew 67.6 ps); its own steps passed 5 of 5: floorplan and scan check, clock tree, scan flush, four-state reset (`runs/mend/compact.txt`, `runs/mend/compact-own-checks.txt`) |
| 1.06 GHz base | first build, same run: synthesis 68,736 cells, placement setup +0.6 ps, detailed route 0 violations; the post-route ECO's router stopped in all three attempts on a pin without an access point (DRT-1231) | not built (`runs/mend/base-build1.txt`) |
| 1.06 GHz base | second build at `542057f` (those three pins listed in `flow/eco_free_pins.txt`), from the first build's stages up to detailed route | `signoff run --record`, 02:41 to 03:32 UTC: `SIGNOFF FAIL`, 26 passed, failed only `slack`: hold at FF -2.7 ps on one scan stitch (`rsp_data[167]` to the SI pin of `u_pipe.g_entry[2].entry_data[1]`), in both modes; setup +2.6 ps at SS, 105.9 mW (`runs/mend/base-build2.txt`, `runs/mend/base-signoff.txt`) |
| 1.10 GHz revision | ECO round 1 on the second build's final database | stopped: its hold repair failed on that endpoint (RSZ-3009); not built |
| 1.15 GHz revision | rounds on the 1.10 GHz revision | not built |

The base flow now runs a second post-route ECO round before the fill stage, as the derivative's does (commit `42a7f16`). That round has not yet run on the base: a trial on the second build's database, started beside two sign-off runs, was ended by the kernel when used memory reached 47 GB. The next build of all four levels is `make signoff SIGNOFF_ARGS=--record` from an empty build folder.

### Releases 1.0 to 1.2 (RTL before the disable mend)
**1.06 GHz base: signed off.** `signoff run signoff/visalia_icc.toml --record` ended `SIGNOFF PASS` (28 checks passed, 6 not applicable) in `make signoff SIGNOFF_ARGS=--record` at commit `9faaee3`, on a build whose final database equals the frozen base (RTL of commit `6ad8f7b`, flow of commit `68d7388`), and every own step of the level passed (`runs/signoff-1.1.rst`). Its figures equal its release 1.0 record to the last digit. Release 1.0's `--release` runs, and its release run, also ended `SIGNOFF PASS` (`runs/signoff-release.rst`).

**1.10 GHz revision: signed off.** In the same run, `signoff run signoff/visalia_icc_eco.toml --record` ended `SIGNOFF PASS` (29 passed, 5 not applicable) on ECO round 1 of the frozen base, rebuilt by `make eco` with this commit's scripts and equal to release 1.0's (netlist, DEF and database byte-equal; SPEF and GDS but for dates), with every own step passing (`eco_check` caps, floorplan rules, clock tree, scan flush). Round 1 swapped 1,344 cells to SLVT: setup at SS from -30.8 to +6.0 ps (`runs/eco/round1.rst`).

**1.15 GHz revision: signed off.** In the same run, `signoff run signoff/visalia_icc_eco115.toml --record` ended `SIGNOFF PASS` (29 passed, 5 not applicable), with the 1.10 GHz revision as `[frozen] start` (logic, ports, pins, pin order, outline and clock tree kept; `equiv` against its netlist) and every own step passing (`eco115_check` caps counted from the frozen base, floorplan rules, clock tree, scan flush). At 869.5 ps the 1.10 GHz revision failed setup at SS on 275 endpoints (WNS -32.4 ps, TNS -3,369.5 ps; `runs/eco115-outlook.rst`). Round 1 swapped 1,384 cells to SLVT (WNS +5.8 ps, TNS 0) and left hold at FF at +2.1 ps; round 2 swapped 8 of them back to their earlier flavour, which restored hold at FF to +8.5 ps with setup unchanged (`runs/eco115/`). `signoff run --release` on the same build then also ended `SIGNOFF PASS` (30 passed, its `record` check within 2% on all 20 items).

**Compact derivative: signed off.** `make signoff_compact SIGNOFF_ARGS=--record` at commit `5011e43` ended `SIGNOFF PASS` (28 checks passed, 6 not applicable) on the derivative's third record build with the trunk spacing stage, and every own step passed: floorplan and scan checks, clock tree at SS, TT and FF in both modes, scan flush of every chain of the final netlist, four-state reset test (`runs/compact/build3-space/`). Setup at SS is +0.037 ps, hold at FF +4.5 ps, the registers' insertion at most 299.2 ps at SS (skew 67.7 ps). The road there (`runs/compact/trials.rst`): the first record build (flow of commit `afee4f0`) missed the insertion limit (375.9 ps) and hold at FF on one scan stitch; the derivative's own clock-tree script (`flow/compact/cts.tcl`: wide trunks, a model rule during the stage, double spacing on the upper tree) and a second post-route ECO round (`make compact_route_eco2`) closed both on the second record build, whose sign-off run then failed only `routing`: spacing errors beside the wide trunks, which the router had not reported. The cause is that the detailed router's own check does not see the width of a path segment that a rule widens. The trunk spacing stage (`flow/compact/trunk_space.tcl`, `make compact_route_space`) writes those segments as plain shapes, checks a box around them, and routes the nets in its markers again; on the third record build it routed 18 nets again after 44 markers and then found none. With setup at +0.037 ps, the derivative's fill stage now swaps cells to SLVT up to 2 ps of setup slack (commit `0487657`; on the same routed database +2.1 ps at SS, hold at FF unchanged); the record run predates that change. The released base, rebuilt with the shared files changed, gave final netlist and DEF byte-equal to release 1.1's once (`runs/compact/base-rebuild.txt`). Findings: `doc/design_review.rst`, rows CR-1 to CR-7, all closed by runs. The derivative's views were built and checked (`runs/compact/build3-space/views.txt`) and its integration notes are in `doc/integration.rst` (section "Compact derivative"). Its release 1.2 run is below.

**Release 1.2: released.** The release run, one `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `0487657` with an empty build folder outside the checkout, ran from 02:32 to 08:09 UTC on 2026-12-29 (20,197 s, 5 hours 37 minutes) and ended with make's code 0. Each level's `--release` run ended `SIGNOFF PASS`: the base with 28 passed (2,676 s), the 1.10 GHz revision with 29 (3,008 s), the 1.15 GHz revision with 29 (2,578 s), the compact derivative with 28 (1,894 s); each `record` check found its 20 items within 2%, and every own step of the four levels passed. `make release11_equal` found the three released revisions' final netlists, DEFs, SPEF files (but dates) and GDS files (but dates) equal to release 1.1's (12 digests), and their `figures` lines equal release 1.1's to the last digit. The derivative was built anew: its placement took three other orientation ties than the record build and it routed differently; with the fill stage's 2 ps margin its release run reads setup +2.7 ps at SS, hold +3.9 ps at FF, 105.7 mW, insertion at most 301.0 ps at SS (`runs/signoff-1.2.rst`). Used memory, sampled every 30 s, peaked at 43.4 GB of 47 GB. The release note is `doc/release-1.2.rst`.

**Release 1.1: released.** The release run, one `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit `b9466ba` with an empty build folder, ran alone on the machine from 12:56 to 16:52 UTC on 2026-12-27 (14,125 s, 3 hours 55 minutes: 2 hours 36 minutes for the final database, 1 hour 19 minutes for the three levels) and ended with make's code 0. Each level's `--release` run ended `SIGNOFF PASS`: the base with 28 passed (2,242 s), the 1.10 GHz revision with 29 (2,396 s), the 1.15 GHz revision with 29 (2,479 s); `lock` is not applicable in a clone, and each `record` check found its 20 items within 2%. Every own step of the three levels passed. The rebuilt final netlists and DEFs are byte-equal to the record build's, the SPEF files equal but for `*DATE` and the GDS files but for dates (`runs/signoff-1.1.rst`, section on the release run). Used memory peaked at 40.9 GB of 47 GB. The 1.15 GHz revision's views were built and checked (`runs/views/eco115.txt`); the release note is `doc/release-1.1.rst`.

The frozen base is the database that `make final` builds from commit `68d7388`; no later commit changes a stage's inputs or commands, and every later change is an ECO. Release 1.0's release build rebuilt it exactly: its placement had two cells in the other orientation (ties of `optimize_mirroring`), which the later stages undid. An earlier rebuild (the fourth build) kept such a flip and gave an equivalent database, not an equal one, whose final figures moved by under 1 ps of slack; what decides the flips is not traced (`runs/closure.rst`, section on the repeat). CI's placement repeat check holds each placement to the reference record.

Closed: the disable mend in the RTL with its benches (`tests/disable/`, the register unit bench), the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the
Python reference model, two Murphi models of the ordering and replay rules, the whole RTL at
full size, the self-checking testbench (eleven runs), coverage and mutants, the constraints of
both modes and all three revisions, scan (eight chains, flushed through on every final
netlist), the power grid, routing to GDS with a post-route ECO stage, the ECO rounds at
1.10 GHz and 1.15 GHz with their caps, the compact derivative's floorplan, clock tree, trunk
spacing stage and record sign-off, the project's own checks on every final database, and the
hand-off views of the three revisions and the derivative (`doc/integration.rst`,
`doc/release-1.0.rst`, `doc/release-1.1.rst`).

Open: the mended RTL's base (hold at FF on one scan stitch), its 1.10 GHz and 1.15 GHz revisions, their sign-off, and a release of the mended RTL. For the released RTL, no sign-off item is open at any of the four levels. A third rebuild of the base kept a placement mirror flip and routed differently from release 1.1 (`runs/compact/base-rebuild.txt`), so byte-equality of the released revisions is not assured in every rebuild; the release 1.2 run had it. The known limits are in `doc/release-1.0.rst`, `doc/release-1.1.rst` and `doc/release-1.2.rst`: among them the SRAM models, the one extraction corner, the nominal timing models, four surviving mutants, the placement flips between builds, and the 1.15 GHz revision's smaller margins (port skew 3.5 ps under its limit). The synthesized size is 68,548 cells; the specification's figure of about
52,000 was an estimate, corrected at trial synthesis for the reasons in
`runs/synthesis-size.rst`, and the limits now name 68,500.

## Using the repository

The project needs the machine's EDA tools on PATH: `yosys` (with `read_slang`), `openroad`,
`sta`, `verilator`, `iverilog`, `klayout` and `$PYTHON_EXE` with its `klayout` module, and the
sign-off command `signoff`. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches (among them the register bench and the disable bench of `tests/disable/`, with its run on the register block before the disable mend, which must fail), `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset test, the flow through placement for the base and the compact derivative side by side and the base's repeat check, `signoff run --early` on the placed database at all three released levels (1.06 GHz base, 1.10 GHz and 1.15 GHz ECO), the floorplan and scan check, the scan flush through every chain, and the compact derivative's floorplan check (with its three bad inputs), `signoff run --early` on its placement and its placement check. CI runs it through `.ci/run`; in a clean clone of commit `f9ccbcc` with an empty build folder and an empty `HOME` it passed 14 of 14 steps in 2,044 s (2026-12-27, 21:42 to 22:16 UTC, beside other runs). |
| `make place` | Synthesis, floorplan, power grid and placement, each stage a checkpoint in `build/flow/` |
| `make final` | Clock tree, global route, detailed route, the post-route ECO in two rounds (slew and hold buffers, routed again; the second round from commit `42a7f16`), threshold swaps and fill, and the final database, netlist, SPEF and GDS; 2 hours 36 minutes at 4 threads from an empty build folder in the release 1.1 run, alone on the machine (detailed route 44 minutes, global route 39, post-route ECO 36, placement 22); 3 hours 10 minutes in release 1.0's release run beside other runs |
| `make compact_place`, `make compact_grt`, `make compact_final` | The compact derivative's stages into `build/compact/` (`flow/compact/compact.mk`): its own floorplan, power grid and clock-tree scripts, then the base's later stages with its settings (`flow/compact/settings.tcl`) a second post-route ECO round (`make compact_route_eco2`) and the trunk spacing stage (`make compact_route_space`); `make compact_check_floorplan`, `compact_check_place`, `compact_check_final` and `compact_check_clock_tree` are its own checks, `make compact_check_floorplan_bad` shows the floorplan check failing on three bad inputs, `make compact_early` runs `signoff run --early` on its placement |
| `make signoff` | The base's and the compact derivative's final databases side by side, then the four levels side by side: the 1.06 GHz base's `signoff run` on every check in both modes, then its floorplan and scan check, clock tree check at SS, TT and FF, scan flush of the final netlist and four-state reset test (`make signoff_base`); the 1.10 GHz ECO round, its `signoff run`, then its caps and the same own checks (`make signoff_eco`); and the 1.15 GHz rounds, their caps and own checks, then its `signoff run` (`make signoff_eco115`); and the compact derivative's stages, its `signoff run` and, beside it, its floorplan check, clock tree check, scan flush and four-state reset test on its final netlist (`make signoff_compact`; `SIGNOFF_LEVELS="signoff_base signoff_eco signoff_eco115"` runs the released three). The four levels together took 5 hours 37 minutes (20,197 s) from an empty build folder in the release 1.2 run, with used memory at most 43.4 GB of 47 GB (`runs/signoff-1.2.rst`). At most two jobs of 14 to 20 GB work at once (`SIGNOFF_SLOTS`, 2; the machine has 47 GB): each sign-off run takes a slot, and so do the compact derivative's detailed route and its two post-route ECO rounds. Fails unless every step passes and each verdict is SIGNOFF PASS; the release 1.1 run took 3 hours 55 minutes from an empty build folder (`runs/signoff-1.1.rst`), 1 hour 19 minutes of it for the three levels; in the record run on an existing build the levels took 1 hour 59 minutes. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` judges the release bars (`signoff` refuses both flags together); `SIGNOFF_CORES` (7) sets each sign-off run's cores; `SIGNOFF_STEPS="..."` runs some of the base's steps only |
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
