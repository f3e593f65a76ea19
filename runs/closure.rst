Closure pass of the 1.06 GHz base
=================================

This pass rebuilt the layout of the RTL freeze (RTL of commit ``6ad8f7b``) with a new power grid
and a new post-route ECO stage, and ran the complete sign-off on it. It did not reach
``SIGNOFF PASS``: hold at FF and TT on ``req_data`` port paths (25 endpoints at FF), and the
clock-pin slew at TT, failed.
The cause of the hold miss was found and fixed in the flow (commit ``a4e7819``); a second build
with that fix passed sign-off's timing checks, hold included. The clock-pin slew is open.

The build
---------

The first closure build ran ``make final`` in a clean clone with an empty build folder, at 4
threads. It started at commit ``84bb487`` (the power grid) and was brought to commit
``7755325`` before its post-route ECO stage; the stages before that one have the same inputs at
both commits, as their content hashes show. The ECO stage's router stopped twice with DRT-1231
on the SE pin of ``u_pipe.g_entry[2].entry_data[501]``, a flop that the stage had not changed
(see ``closure/eco-stage.rst``). The recorded stage ran with that pin given in
``ECO_FREE_PINS``; commit ``a4e7819`` lists it in ``flow/eco_free_pins.txt`` instead, so that a
plain ``make`` does the same.

Stage summaries are in ``closure/stages.txt``. Against the pass at RTL freeze:

=========================== ====================== ======================
Figure (flow's own timing)  RTL freeze (64029bf)   closure build (7755325)
=========================== ====================== ======================
Global route                0 overflow, 21.33%     0 overflow, 21.71%
Setup WNS after detailed    -74.8 ps               -52.6 ps
route, SS
ECO stage: hold buffers     2,108                  199
ECO stage: nets routed      15,614                 2,066
again
ECO stage: slew buffers     91                     115
Worst load slew after ECO   331.7 ps               270.7 ps, none over 320
Final setup WNS, SS         +2.1 ps                +1.6 ps
Final hold WNS, SS / FF     +19.0 / +0.7 ps        +26.8 / +9.7 ps
Cells (standard, with taps) 79,423                 78,212
SLVT                        2,074 (2.6%)           1,682 (2.2%)
=========================== ====================== ======================

The sign-off run
----------------

``signoff run signoff/visalia_icc.toml --record`` ran whole on that build (``make
signoff_run SIGNOFF_ARGS=--record``), beside the project's own steps of ``make signoff``
(``check_final``, ``check_clock_tree``, ``scan_flush_final``, ``xprop``), which all passed. The
check lines are in ``closure/verdict.txt``.

The run took 41 minutes and wrote ``runs/signoff.csv``. The verdict was ``SIGNOFF FAIL``: 23
checks passed and four failed. Two of the four, ``ir`` and ``electrical``, failed only on their
rows in ``signoff/pending``, written before the run from the freeze pass: every item of theirs
passed, and the rows are gone. ``slack`` failed on hold at FF and TT, and ``clocks`` on the
clock-pin slew at TT, in both modes. ``lock`` was not applicable in the clone, which holds no
reference copy of the locked limits; ``signoff lock`` in the working repository passes.

Before and after, from the two complete sign-off runs:

==================================== ================================ ================================
Item                                 RTL freeze (``signoff-freeze``)  closure build
==================================== ================================ ================================
Static drop, VDD / VSS               4.28% / 3.87% (fail)             1.83% / 1.81% (pass)
Load slew, worst pin at SS           331.7 ps (fail)                  pass
Setup WNS, func SS / TT / FF         +2.1 / +165.2 / +236.4 ps         +1.6 / +161.3 / +233.2 ps
Hold WNS, func FF                    +0.7 ps                          -10.9 ps (fail, 25 endpoints)
Hold WNS, func TT                    +12.0 ps                         -1.3 ps (fail, 3 endpoints)
Clock-pin slew at TT                 58.9 ps (limit 60)               68.2 ps (fail, 17 pins)
Power at the workload                106.0 mW                         106.0 mW
==================================== ================================ ================================

Drop maps: ``closure/drop_VDD_freeze.png`` and ``closure/drop_VSS_freeze.png`` before,
``closure/drop_VDD_closure.png`` and ``closure/drop_VSS_closure.png`` after (shades in steps of
0.5% of 0.7 V; no bin reaches 2.5% after). The worst pin on both rails is now the tag SRAM's.
Layout, density and congestion pictures of the build: ``closure/layout.png``,
``closure/density.png``, ``closure/congestion.png``.

What each class came to
-----------------------

============== ================================================================================
Class          Result
============== ================================================================================
Static drop    Fixed at its cause: M5 straps every 5.4 um from 1.0 um, so that each core edge
               and each macro channel has a strap within 1.05 um, and M8 straps every 10.8 um,
               so that an M5 strap runs at most 10.8 um between feeds. The trials that chose it
               are in ``closure/grid.rst``; sign-off read the trial's figures exactly.
Slew           Fixed at its cause in the post-route ECO: the stage no longer moves or reroutes
               cells and nets that it does not change (``closure/eco-stage.rst``). No net grew by
               half through the stage; the worst load slew after it is 270.7 ps.
Hold buffers   199, from 2,108: the margin is 10 ps, set from the measured difference between the
               flow and sign-off at FF (``closure/eco-stage.rst``). The chain-order cause of the
               scan class remains (placement stage).
Hold at ports  Failed in the first build: ``req_data`` inputs to ``u_pipe.s0_data`` read -10.9 ps at FF and
               -1.3 ps at TT at sign-off, +10.2 ps in the flow. The flow read the SDC before the
               parasitics, so its port delays counted from a register chosen on unextracted
               timing, which arrives 21 ps later at FF than the one sign-off chooses. With the
               SPEF read first, the flow reads -10.9 ps on the same database. Commit
               ``a4e7819`` reads the SDC after the SPEF in every stage and ECO script; the
               second build with it passed hold at every corner (+9.8 ps at FF, below).
Clock slew     Failed: 17 register clock pins at up to 68.2 ps at TT (limit 60), the worst
               ``u_pipe.g_entry[2].entry_data[64]``, against 58.9 ps at freeze with the same
               tree. Insertion at SS rose from 310.8 to 325.7 ps and register skew from 60.9 to
               74.3 ps (``closure/clock_tree.txt``). The tree's cells and places are those of the
               freeze pass; its wires are routed on the new grid, whose M5 straps and via stacks
               are twice as dense on the clock layers (M4 to M7). The extractions show longer
               clock wires: 1,098 clock nets hold 4,965.1 fF against 4,898.8 fF at freeze
               (+1.4%), the trunk net ``clknet_2_0_0_clk_regs`` 19.91 fF against 8.71 fF, and
               the ``g_entry[2]`` leaf net ``..._gclk_5`` 16.15 fF against 12.80 fF. The
               pins' own nets were not traced one by one.
Setup          Positive at SS in both modes (table above). The flow's final SS figure was +1.6 ps.
============== ================================================================================

Repeat of the build
-------------------

A second build of synthesis to placement in another folder of the same machine (4 threads)
gave the same instance count (79,504), cell count (71,648) and placed WNS (+1.0 ps) as the
clean-clone build, and two cells in another orientation. A third build in a third folder gave
the second build's placement exactly. The clean-clone build in ``build/flow`` gave the freeze
pass's placement exactly. So the placement repeats exactly for a given build folder name, and
two cells flip with another name; the cause was not traced. ``make check_place_repeat``, a CI
step, compares a build's instance counts and placed timing with ``tests/cases/place_record.txt``.

A fourth build, ``make final`` in a clean clone with an empty build folder (clone of commit
``09ab3aa`` with a build folder outside the checkout, brought to ``68d7388`` during placement and to ``23446f9`` during
detailed route; no input of a stage that had not yet run differs between these commits), ran
from 16:14 to 19:59 UTC beside other runs. Its placement equals the first build's but for one
cell (``_069119_``, ``AND2x2``) in the mirrored orientation (MY against R0), and the later stages
then differ. The post-route ECO stage's router stopped once with DRT-1231 on the SI pin of
``u_pipe.g_entry[3].entry_data[332]``, and make's second attempt, with that pin's net routed
again, completed. Against the third build, whose stages up to detailed route are the first
build's:

=============================== ================== ==================
Figure (flow's own timing)      Third build        Fourth build
=============================== ================== ==================
Setup WNS after detailed route  -52.6 ps           -54.0 ps
Clock leaves split              2 (the same two)   2 (the same two)
Hold buffers, slew buffers      263, 115           289, 120
Nets routed again               2,283              2,458
Final setup WNS, SS             +2.5 ps            +1.7 ps
Final hold WNS, SS / FF         +23.4 / +8.5 ps    +24.0 / +9.2 ps
Cells (standard, with taps)     78,278             78,309
SLVT                            1,698 (2.2%)       1,755 (2.2%)
=============================== ================== ==================

The release build (``signoff-release.rst``, a clean clone of commit ``eacd832`` with an empty
build folder) narrows the cause. Its synthesized netlist, power-grid database and global-placement
database (``4_place_global.odb``) are byte-equal to the first build's. Its placement
(``4_place.odb``) differs in two cells' orientation: ``_069119_`` (``AND2x2``, R0 against MY, as
in the fourth build) and ``_121823_`` (``OAI21xp5``, R180 against MX). Both are flips about the
vertical axis, the kind that ``optimize_mirroring`` makes. The steps of ``flow/place.tcl`` after
global placement (repair, detailed placement, ``optimize_mirroring``) were repeated four times
from the release build's saved ``4_place_global.odb``, at 4 threads: twice in its checkout, once in
a clone at another path, and once with another ``FLOW_DIR`` name. The four runs gave the same
orientation and location for every instance. They gave ``_069119_`` R0 (as the release build) and
``_121823_`` MX (as the first build). A second ``optimize_mirroring`` call in each run flipped 3,619
cells, both of these among them, so both sit at a tie of its wire-length measure. The flip thus
does not follow the checkout's path or the build folder's name (the record above suggested the
folder name); it comes from state of the placement session that the saved global-placement
database does not hold, and it was not traced further. The repeat is
``scripts/place_repeat_tail.tcl``; its dumps (every instance's orientation) are not committed.

The two flips did not last in the release build. After the clock-tree stage one cell still
differed (``_121823_``, MX against R180); the post-route ECO stage's summary then equalled the
third build's line for line (2 leaves split, 115 slew buffers, 263 hold buffers, 2,283 nets
routed again, setup -55.5 ps and hold +8.5 ps at FF), and the final stage's netlist and DEF are
byte-equal to the third build's. The final SPEF differs only in its ``*DATE`` line, and the
final GDS only in the dates of its 233 library and structure headers
(``scripts/gds_compare.py``, which reports a one-bit change or a cut file as a difference). So
the release build rebuilt the frozen base exactly. The fourth build, whose placement also
differed from the first build's in ``_069119_``, gave another final database (the table above);
its other cells' orientations and its clock-tree stage were not compared, and its folder has
since been deleted.

So a rebuild in another checkout gives an equivalent database, not an equal one. No sign-off
run was made on the fourth build. The machine's 47 GB held two sign-off runs at a time: a third
run, beside the fourth build's ECO stage (19 GB), was killed by the kernel for memory. The
record and release runs went to the third build.

Second closure build: the port hold fix
---------------------------------------

The first build's folder was copied into a clean clone of commit ``a4e7819``, and ``make
final`` redid the post-route ECO, fill and final stages, whose scripts now read the SDC after the
parasitics (``closure/stages2.txt``). The ECO stage added 259 hold buffers (199 in the first
build) and routed 2,229 nets again, with no router stop and 0 violations. Final flow figures:
setup +2.2 ps at SS, hold +23.2 ps at SS and +9.7 ps at FF, 78,272 cells, 1,688 SLVT (2.2%).

``signoff run signoff/visalia_icc.toml --only timing`` on it (``SIGNOFF PARTIAL`` by nature of
``--only``) passed ``parasitics``, ``electrical``, ``corners`` and every item of ``slack``;
``slack`` failed only on its row in ``signoff/pending``, which is now removed:

====== =========== =========== =========== =========== =========== ===========
Mode   Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
====== =========== =========== =========== =========== =========== ===========
func   +2.2 ps     +161.5 ps   +233.5 ps   +23.2 ps    +16.6 ps    +9.8 ps
shift  +5,274.5 ps +5,392.9 ps +5,458.5 ps +23.2 ps    +16.6 ps    +9.8 ps
====== =========== =========== =========== =========== =========== ===========

The flow's FF hold (+9.7 ps) now equals sign-off's (+9.8 ps). ``clocks`` stayed open on its row: 68.3 ps at TT on the same 17 pins. The run's verdict line is ``SIGNOFF FAIL`` on the stale ``slack`` row (``closure/verdict2.txt``). No complete sign-off
run was made on this build.

Third closure build: the clock-pin slew
---------------------------------------

The 17 pins over the limit sit on two leaf nets of gated trees, each with 10 registers:
``clknet_2_1__leaf_u_pipe.g_entry[2].u_data_gate.gclk_5`` (39.1 x 44.0 um) and
``clknet_2_1__leaf_u_seq.line_clk_5`` (38.8 x 19.7 um). In sign-off's TT extraction of the
second build they carry 16.2 and 17.6 fF, of which 9.9 and 11.5 fF is coupling, through 2.7
and 2.4 kOhm. The slew at the driver's output is 15.8 ps and 63.8 ps at the far pin: the wire
sets it. Routing, not the tree, makes the difference. The g_entry[2] leaf runs 33.5 um on M4 and
24.2 um on M5; neighbours of the same size and sink count (``g_entry[0]``, ``[1]``, ``[3]``) run
their long side on M6, with 4.7 to 7.2 fF of coupling, and read 35 to 45 ps. At freeze the
g_entry[2] leaf had 12.8 fF (5.9 fF coupling) on the same route and read 58.9 ps, already near
the limit. The third-worst leaf of the design read 45.2 ps, so the two were alone over 50 ps.

The fix is in the post-route ECO stage (commits ``09ab3aa`` and ``68d7388``): a register clock
leaf with a pin over 50 ps at SS gives the half of its sinks farther from its driver to a copy
of the driver, fed from the same net, so that every sink keeps its depth. At SS these leaves read
about 5% over TT, so 50 ps at SS keeps 12 ps under the TT limit. The stage reads the parasitics
and the SDC again after the split, since the estimator otherwise stopped (EST-0104).

The first build's folder was copied again, into a clean clone of ``68d7388``, and ``make
final`` redid the post-route ECO, fill and final stages (``closure/stages3.txt``). The stage
split exactly those two leaves (5 of 10 sinks each), added 263 hold buffers and 115 slew buffers,
routed 2,283 nets again with 0 violations, and left no load over 320 ps. Final flow figures:
setup +2.5 ps at SS, hold +23.4 ps at SS and +8.5 ps at FF, 78,278 cells, 1,698 SLVT (2.2%).

``signoff run --only timing`` on it passed every item of ``parasitics``, ``electrical``,
``slack``, ``corners``, ``exceptions``, ``clocks``, ``constrained`` and ``sdc``; ``clocks`` failed
only on its row in ``signoff/pending``, which is now removed (``closure/verdict3.txt``):

=============================== ================== =========================
Figure                          Second build       Third build
=============================== ================== =========================
Clock-pin slew at TT            68.3 ps (17 pins   47.7 ps
                                over 60)
Worst pin                       ``entry_data[64]`` ``entry_data[50]``, same
                                                   leaf, near half
Setup at SS                     +2.2 ps            +2.5 ps
Hold at FF / TT / SS            +9.8 / +16.6 /     +8.5 / +16.5 / +23.2 ps
                                +23.2 ps
Clock skew, latency             not recorded       74.1 ps, 294.2 ps
=============================== ================== =========================

In the flow's own extraction after the stage, the g_entry[2] leaf holds 12.4 fF for its near
five sinks and its copy 2.5 fF for the far five; the line leaf 7.1 and 1.4 fF.

Outlook at 1.10 GHz
-------------------

``make eco_outlook`` on this build is in ``eco-outlook.rst``. It ran before the SDC order was
fixed, so its port paths carry the same offset as the flow's hold did.

Left for the next pass
----------------------

- A complete sign-off run on a build with the port hold fix (only the timing group ran on the
  second build).
- The chain order, which crosses gated clocks on 1,570 of 1,912 hold-critical scan hops.
