Compact derivative: placement and global-route trials
=====================================================

Two trials of the compact floorplan (``doc/plan.rst``, section "Compact floorplan"), judged at
placement and global route before any detailed route. Both use the floorplan and power grid of
commit ``076c44d`` (``flow/compact/floorplan.tcl``, ``flow/compact/pdn.tcl``), the base's later
stage scripts, 4 threads, and the same synthesis netlist (byte-equal to the base's). They differ
in one setting, the target density of global placement.

=========== ============================================ ==========================================
Trial       Settings                                     Build folder
=========== ============================================ ==========================================
A           ``flow/compact/settings.tcl`` as at          ``build/compact``, renamed
            ``076c44d``: the base's placement density    ``build/compact_a`` after the trial
            0.62
B           ``flow/compact/trials/density50.tcl``:       ``build/compact_d50``
            density 0.50
=========== ============================================ ==========================================

Trial B's reason: the plan caps each region at about 45% before the tree. At 0.62 a bin may fill
to 62%, so a region where the placer gathers logic can exceed the cap.

Runs: ``make compact_grt`` for A and the same with ``COMPACT_DIR=build/compact_d50
COMPACT_SETTINGS=flow/compact/trials/density50.tcl`` for B, side by side, placement 18:05 to
18:20 UTC, clock tree and global route 18:28 to 19:00 UTC (A) and to 18:53 UTC (B).

Placement
---------

Setup at SS with placement parasitics and ideal clocks (``reports/4_place_summary.txt``), the
named paths of ``scripts/report_key_paths.tcl``, and the cell area by unit and region of
``scripts/unit_regions.py`` (``trialA-place-units.csv``, ``trialB-place-units.csv``).

====================================== ================== ==================
Figure                                 A (0.62)           B (0.50)
====================================== ================== ==================
Standard cells                         71,547, 1 SLVT     72,152, 1 SLVT
Setup WNS, TNS at SS                   +1.1 ps, 0 ps      +4.3 ps, 0 ps
HPWL after detailed placement          684,145 um         733,392 um
Tag to bank address                    +83.9 ps           +96.3 ps
Hash accumulator loop                  +11.7 ps           +25.4 ps
AES round stages                       +72.6 ps           +85.0 ps
Into the counter-cache macros          +445.3 ps          +394.5 ps
Out of the counter-cache macros        +391.6 ps          +402.1 ps
From the NoC pins                      +77.7 ps           +88.9 ps
To the NoC pins                        +195.8 ps          +206.7 ps
Density: south-west                    28.6%              35.5%
Density: band above the pair           40.4%              34.9%
Density: east strip                    31.9%              35.7%
Density: west strip                    30.8%              31.0%
Density: central channel               54.4%              45.2%
Density: pair channels 0 and 2         50.3%              44.8%
Density: pair channels 1 and 3         52.8%              45.3%
Density: counter-cache channel         0.7%               0.7%
====================================== ================== ==================

Densities are cell area over the region's free area after repair, before the tree. In both
trials the placer did not follow the planned assignment in two places. It put the hash
(547 um2 in A, 550 um2 in B) and part of the tag state (495 um2, 639 um2) in the south-west, and
the AES engine in the central channel (420 um2, 343 um2). The counter-cache logic went to the
east strip (1,191 um2, 1,266 um2), as planned. The south-west stayed below the plan's 45% in
both, so the concern that it would be over-full did not arise. At 0.62 the data store's channels
rose to 50 to 54%, over the cap; at 0.50 every region is at 45.3% or less. The channel between the
counter-cache macros holds 8 um2 of cells in each trial.

Clock tree
----------

====================================== ================== ==================
Figure (``reports/5_cts_summary.txt``) A                  B
====================================== ================== ==================
Cells                                  76,992             77,630
Setup WNS, TNS at SS                   -7.7 ps, -61.0 ps  -11.3 ps, -29.4 ps
Hold WNS at SS                         -5.5 ps            +20.5 ps
Hold WNS, TNS at FF                    -12.6 ps, -12.6 ps -4.8 ps, -8.5 ps
Hold cells (``hold*`` instances)       3,663              3,706
====================================== ================== ==================

Global route
------------

The first route (before repair) of each, from ``logs/6_grt.log``:

====================================== ================== ==================
Layer usage, first route               A                  B
====================================== ================== ==================
M2                                     31.91%             34.71%
M3                                     43.87%             49.23%
M4                                     25.32%             24.53%
M5                                     32.55%             34.78%
M6                                     26.03%             26.75%
M7                                     15.20%             14.80%
Total                                  29.77%             31.58%
Overflow                               0                  0
Wirelength                             1,008,225 um       1,052,951 um
====================================== ================== ==================

The released outline's first route used 21.69% (M3 32.31%), 983,444 um (``runs/grt/congestion.txt``).

After repair on the routed estimate (``reports/6_grt_summary.txt``, ``reports/6_grt_worst.txt``):

====================================== ================== ==================
Figure                                 A                  B
====================================== ================== ==================
Cells                                  78,464, 1,258 SLVT 78,615, 1,256 SLVT
Overflow markers                       0                  0
Setup WNS, TNS at SS                   -23.7 ps,          -5.3 ps, -65.5 ps
                                       -181.9 ps
Worst setup endpoints                  ``u_pipe.s0_data`` ``u_seq.hash_word``,
                                       (request inputs)   ``aes_key``,
                                                          ``root_counters``
Hold WNS at SS                         +25.2 ps           +30.5 ps
Hold WNS, TNS at FF                    -9.0 ps, -29.8 ps  +9.5 ps, 0 ps
Hold cells (``hold*`` instances)       4,576              4,207
Tag to bank address                    +42.8 ps           +64.7 ps
Hash accumulator loop                  -1.1 ps            +0.4 ps
AES round stages                       +0.7 ps            +1.4 ps
Into the counter-cache macros          +299.0 ps          +285.2 ps
Out of the counter-cache macros        +424.7 ps          +410.6 ps
From the NoC pins                      +7.2 ps            +22.8 ps
To the NoC pins                        +161.7 ps          +137.6 ps
====================================== ================== ==================

In A the same S0 request registers (bits 139 to 201 of ``req_data``) miss setup at SS and hold at
FF: hold repair stopped after 15 buffers with hold at -11.6 ps, since more delay would break
setup. In B hold repair added 375 buffers and met hold with the 10 ps margin.

Usage by region, from the GUI's routing heat map of each ``6_grt.odb``
(``scripts/congestion_heatmap.tcl``, then ``scripts/congestion_regions.py``;
``trialA-grt-regions.txt``, ``trialB-grt-regions.txt``). The map counts the power straps and the
macros' obstructions with the signals, so gcells at macro edges read high in both trials alike.

============================ ================== ==================
Region (mean, max, gcells    A                  B
at or over 80%)
============================ ================== ==================
Counter-cache channel        35.5%, 83.3%, 82   35.5%, 83.3%, 82
Channel mouth                37.5%, 63.9%, 0    36.9%, 61.1%, 0
Band above the pair          37.3%, 68.6%, 0    37.0%, 75.0%, 0
Central channel              45.2%, 97.2%, 1073 44.8%, 97.2%, 1073
Pair channel 0               40.8%, 83.3%, 293  40.3%, 83.3%, 293
Pair channel 1               38.0%, 74.3%, 0    37.5%, 66.7%, 0
West strip                   36.2%, 69.4%, 0    36.1%, 69.4%, 0
East strip                   36.9%, 77.1%, 0    37.0%, 73.5%, 0
South-west                   35.8%, 72.2%, 0    36.4%, 72.2%, 0
============================ ================== ==================

No gcell reaches 100% in either trial. The counter-cache channel and its mouth route without
overflow; the channel does not need widening.

Pictures: ``trialA-place-units.png``, ``trialA-place-density.png``, ``trialA-grt-congestion.png``
and the same for B. The unit pictures colour each cell by the unit that ``scripts/unit_regions.py``
gives it.

Decision
--------

Trial B is taken: ``flow/compact/settings.tcl`` sets the placement density to 0.50. It meets the
plan's regional cap, its setup after global route is 18.4 ps better and its hold at FF is met. It
costs 4.4% more wirelength and 1.8 points more routing usage, with no overflow. A fresh build in
``build/compact`` with the new settings was started for the record; B itself went on to detailed
route. Between B's global route and its detailed route, ``flow/config.tcl`` gained the
released die limit (``die_area_max``), which only the floorplan check and the compact floorplan
read; B's stage hash files were renewed for it by hand, so that its detailed route started from
its own global route.

Not done here: a third arrangement. Both trials route the counter-cache channel without
overflow and meet setup at placement, so the first arrangement stands.

After the decision: two floorplan changes
-----------------------------------------

Two findings on trial B changed the floorplan before the build for the record
(``build/compact``, ``flow/compact/settings.tcl`` with density 0.50).

============================ ============================================ =================================
Finding on trial B           Change and its run                           Outcome
============================ ============================================ =================================
``make compact_check_place`` The blockage was made hard (commit           Detailed placement failed:
found 10 NAND2 gates in the  ``80cb7ba``), and the record build was       ``DPL-0036`` on 40 instances
counter-cache channel, each  started with it.                             (placement and repair buffers and
the only load of a read-data                                              read-data gates, placed at the
pin of CC1 (``rd_out``)                                                   macro pins with no legal site in
                                                                          reach). The blockage is soft
                                                                          again (commit ``afee4f0``), and
                                                                          the check allows in the channel
                                                                          only the pins' own cells:
                                                                          buffers, inverters and cells on
                                                                          a macro pin's net.
make                         The clock pin moved from 47.2 um to the east The record build places the pin
``compact_check_clock_tree`` end of the south span (67.4 to 69.4 um from  at the east end; its clock tree
after global route:          the west die edge), nearest the tree roots   is judged after its own clock
registers' insertion up to   (``clkbuf_0_clk`` at 90.3, 141.8 um). The    tree stage.
351.7 ps at SS (limit 350),  trunk from the port buffer to the root of
skew 76.7 ps. The trunk from the clock gates' tree was 183 um (76.9 ps of
the pin to the root was      stage delay) against 141 um in the released
42 um longer than the        outline.
released one.
============================ ============================================ =================================

While the record build placed with the hard blockage, ``make compact_final`` on trial B's folder
rebuilt its floorplan and placement from the changed floorplan script and stopped at the same
detailed-placement failure. Trial B's post-route ECO was then run from its own routed database by
calling ``flow/eco.tcl`` directly, outside make. It stopped twice on a pin without an access point
(``DRT-1231``, first on ``u_seq.engine_out[141]``'s scan-enable pin), which make's rule of the
stage retries and a direct call does not; trial B ends at detailed route.

The record build at placement and global route
-----------------------------------------------

``make compact_grt`` in ``build/compact`` (flow of commit ``afee4f0``), 19:53 to 20:50 UTC beside
other runs. Pictures ``place-units.png``, ``place-density.png``, ``grt-congestion.png``; tables
``place-units.csv``, ``grt-regions.txt``; named paths ``build1/key-paths.txt``; floorplan checks
``checks.txt``.

====================================== ====================================================
Figure                                 Record build
====================================== ====================================================
Placement                              72,277 cells, 2 SLVT; setup +2.8 ps, TNS 0 at SS
Densities after repair                 south-west 35.2%, band 34.6%, east strip 35.8%,
                                       west strip 31.6%, central channel 45.4%, pair
                                       channels 44.8% and 45.3%
Counter-cache channel                  8.5 um2 of cells: 5 gates on the macros' pin nets
Clock tree stage                       77,534 cells; setup -8.3 ps, TNS -16.4 ps at SS; hold
                                       +19.5 ps at SS, +2.9 ps at FF; registers' insertion
                                       at SS up to 319.5 ps with placement parasitics
                                       (``make compact_check_clock_tree`` on ``5_cts.odb``)
Global route, first route              0 overflow; usage 31.44% (M2 35.26%, M3 49.90%, M4
                                       24.57%, M5 34.11%, M6 25.88%, M7 14.18%)
Global route, after repair             78,617 cells, 1,262 SLVT; 0 overflow; setup -3.4 ps,
                                       TNS -6.7 ps at SS; hold +25.2 ps at SS, +9.7 ps at FF;
                                       599 hold buffers in its repair
Named paths after global route         tag to bank +68.4 ps, hash loop -1.5 ps, AES +1.8 ps,
                                       into the counter cache +290.9 ps, out of it +385.7 ps,
                                       from the NoC pins +11.2 ps, to them +100.8 ps
Channel and mouth usage                35.5% mean, 83.3% largest gcell (macro edges); mouth
                                       36.8% mean, 63.9% largest; no gcell at 100% anywhere
====================================== ====================================================

Detailed route
--------------

``reports/7_drt_summary.txt`` of trial B and of the record build (``build/compact``: density 0.50,
soft blockage, clock pin at the east end), and the endpoints that miss setup at SS by name
(an STA session on ``7_drt.odb`` with ``7_drt.spef``):

====================================== ======================== ========================
Figure                                 B                        Record build
====================================== ======================== ========================
Router violations                      0                        0
Setup WNS, TNS at SS                   -121.8 ps, -20,053.3 ps  -113.9 ps, -5,213.9 ps
Hold WNS at SS                         +3.8 ps                  +2.1 ps
Hold WNS, TNS at FF                    -2.7 ps, -5.7 ps         -1.1 ps, -1.1 ps
Failing endpoints by register          ``u_seq.node`` 255,      ``u_pipe.s0_data`` 86,
(largest groups)                       ``cmd_line`` 183,        ``cmd_line`` 86,
                                       ``u_pipe.s0_data`` 84,   ``u_pipe.g_entry`` 23,
                                       ``aes_key`` 50           ``u_seq.hash_word`` 22
Worst path                             ``u_seq.hash_count`` to  ``u_seq.hash_word[30]``
                                       ``hash_word[43]``
====================================== ======================== ========================

The released base read -74.8 ps and -2,297 ps at the same stage (``runs/freeze-pass.rst``); its
post-route ECO and threshold swaps took it to +2.1 ps. Trial B's worst path ran from
``u_seq.hash_count[0]``, launched 350.0 ps late, through two buffers of fanout 28 and 31 and
gates with 100 to 190 ps of input slew, to ``hash_word[43]``, clocked 279.5 ps late: 70.5 ps of
the miss is clock skew.

Post-route ECO, threshold swaps and final
-----------------------------------------

``make compact_final`` on the record build, 21:27 to 22:05 UTC (2,287 s with fill and final).

====================================== ====================================================
Figure                                 Record build
====================================== ====================================================
Post-route ECO (``8_eco_summary.txt``) 1 clock leaf split, 136 slew nets buffered, 236 hold
                                       buffers, 2,246 nets routed again, 0 router
                                       violations; worst load slew 277.1 ps at SS; setup
                                       -112.7 ps, TNS -3,360.5 ps at SS; hold +14.7 ps at
                                       SS, -6.8 ps at FF
Threshold swaps (``8_fill.log``)       794 cells to SLVT on the paths to 209 endpoints in
                                       the first round, none in the second; no hold swap
Final                                  78,993 cells, 2,057 SLVT (2.6%)
Setup at SS on the final database      +1.5 ps, TNS 0 (an STA session on ``6_final.odb``
                                       with ``6_final.spef``; the worst path runs from the
                                       tag macro to ``u_pipe.u_tag.dirty_bits[420]``)
====================================== ====================================================

The fill stage's own summary after the swaps reads setup -1,086.7 ps at SS and -714.5 ps at FF,
TNS -10,850,527 ps. A fresh session on the stage's output database with the same parasitics
(``8_eco.spef``, both corners) and constraints reads +1.5 ps, as does the sign-off run
(``setup_slack_ns`` 0.001467). What makes the stage's in-session timing wrong after the swaps was
not traced; the base's run of the same script read +2.5 ps at this point.

The sign-off runs and the project's own checks on this first build's final database are in
``build1/signoff.txt``, ``build1/own-checks.txt``, ``build1/clock-tree.txt`` and
``build1/views.txt``.

The derivative's clock tree
---------------------------

The first build missed the clock insertion limit (375.9 ps at SS, limit 350 ps) and one scan
stitch's hold at FF (-6.8 ps). The derivative therefore has a clock-tree script of its own
(``flow/compact/cts.tcl``) and a second post-route ECO round (``make compact_route_eco2``). The
runs below restart from the clock tree stage on 2026-12-28 with the first build's placement
(stage inputs unchanged). The clock figures of each run are ``make compact_check_clock_tree`` at
SS in functional mode on the stage's database (``CHECK_CORNER=ss CHECK_MODE=func``): with
placement parasitics after the tree stage, with the global route's estimate after global route.
Each of T1 to T5 was stopped once its result decided it.

=============================== ============================================== ==================================================
Run (tree script)               Change against the base's ``flow/cts.tcl``      Result
=============================== ============================================== ==================================================
T1                              Double width and spacing on every layer for    Tree: registers mean 256.2, max 283.6 ps, skew
                                every clock net that drives no register or     67.9 ps; ``lite_clk`` mean 291.4 ps, 35 ps after
                                macro (set after the repairs); the single      ``clk`` (balanced before the rule); stopped in
                                buffer behind each clock gate removed (41 of   global route, to set the rule before the
                                157: names with escaped brackets did not       balancing
                                match)
T2                              As T1, the rule set before the balancing       Tree: mean 256.5, max 284.1 ps, skew 65.3 ps,
                                                                               ``lite_clk`` mean 257.6 ps. Global route: 0
                                                                               overflow, usage 31.75% (M3 50.06%), setup
                                                                               -1.0 ps, TNS -1.7 ps, hold +8.7 ps at FF;
                                                                               registers mean 265.8, max 308.1 ps, skew
                                                                               82.7 ps. Detailed route's first pass: 34 min,
                                                                               4 h 22 min CPU, 28 GB, 46,747 violations (the
                                                                               base: 11 min, 15 GB, 38,925); stopped
T3                              Rule on M4 to M7 only, otherwise T2            Tree: mean 286.6, max 318.7 ps: the placement
                                                                               estimate reads the rule's width only when it
                                                                               holds on every layer; stopped
T4                              As T3, all 157 buffers behind the gates        Tree: mean 285.5, max 330.3 ps, skew 85.6 ps; hold
                                removed                                        -3.3 ps at FF. The ICGx2 drove four buffers over
                                                                               up to 40 um (83 ps of slew at the leaf); left out
T5                              Double width and spacing on M4 to M7, no       Tree: the first build's figures (mean 287.2, max
                                buffer removed                                 319.5 ps). Global route: 0 overflow, usage
                                                                               32.02% (M3 50.64%), 367 hold buffers, setup
                                                                               -16.4 ps, TNS -207.0 ps, hold +8.3 ps at FF;
                                                                               registers mean 262.0, max 293.7 ps, skew
                                                                               76.8 ps (first build: 305.4, 355.5, 99.8);
                                                                               ``lite_clk`` mean 298.5 ps, 36.5 ps after
                                                                               ``clk``. Detailed route: 407 violations after
                                                                               16 passes and 1 h 43 min; after 15, 417
                                                                               of 426 were RECTONLY markers (174 on M4,
                                                                               240 on M5, 3 on M6); stopped
=============================== ============================================== ==================================================

T5's markers follow from the kit: the width tables allow 0.024 or 0.12 um on M4 and M5 and 0.032
or 0.16 um on M6 and M7, so a double-width wire (0.048 or 0.064 um) is no legal width, and its
joins with narrower shapes are not rectangles. T5's global route shows what lower resistance
and coupling on the upper tree gain: 61.8 ps off the latest register and 43.4 ps off the mean.
The placement estimate models every clock wire on M5, so it cannot judge a rule on M4 to M7; the
global route's estimate, which reads each net's layers and rule, can. ``lite_clk`` was balanced
on the placement estimate, so in T5 its registers arrived 36.5 ps after those of ``clk``, and
the paths from the lite registers into the core domain (the AES key) lost that much setup.

The two runs that followed, side by side from the clock tree stage:

=============================== ==============================================================
Run                             Tree script
=============================== ==============================================================
Record build                    ``flow/compact/cts.tcl``: double spacing on M4 to M7, no width
                                change, for every clock net that drives no register or macro
W                               ``flow/compact/trials/cts_wide_trunk.tcl``: the same, and the
                                two nets from the clock port buffers to the roots 0.16 um wide
                                on M6 and M7 (the tables' second width)
=============================== ==============================================================

Both trees are the first build's with placement parasitics (registers mean 287.2, max 319.5 ps,
skew 74.8 ps; 427 clock nets with a rule). After global route:

====================================== ========================== ==========================
Figure                                 Spacing only (record)      W (wide trunk)
====================================== ========================== ==========================
Overflow                               0                          0
Setup WNS, TNS at SS                   -7.0 ps, -20.1 ps          -5.1 ps, -18.3 ps
Hold WNS at SS, FF                     +24.5 ps, +9.7 ps          +29.3 ps, +3.0 ps
Registers' insertion at SS             mean 297.4, max 346.9 ps,  mean 293.0, max 334.7 ps,
                                       skew 95.0 ps               skew 87.7 ps
Clock gates, mean                      240.4 ps                   233.2 ps
``lite_clk`` registers, mean           301.1 ps                   301.0 ps
====================================== ========================== ==========================

Against the first build's 355.5 ps at this stage, double spacing took 8.6 ps off the latest
register and the wide trunk 12.2 ps more; T5's double width had taken 61.8 ps. On the first
build the latest register read 20.4 ps later extracted than on the global route's estimate, so
neither run is expected to meet 350 ps on the final database, and the resistance of the upper
tree, not its coupling, sets the insertion. A rule that the kit allows and that lowers that
resistance takes the tables' second width, 0.12 um on M4 and M5 or 0.16 um on M6 and M7; its
detailed route is judged on W's two trunk nets first. Both runs went on into detailed route.

W's detailed route: the first pass took 16 min and left 38,061 violations, none of them a
RECTONLY marker (T5's first pass: 417 of its later markers were), so wires at the tables' second
width join cleanly. A third trial, ``flow/compact/trials/cts_wide_upper.tcl`` in
``build/compact_wu``, gives that width to every upper-tree net whose pins span 15 um or more
(half perimeter): with 0.12 um on M4 and M5 and 0.16 um on M6 and M7, global route stopped on
``GRT-0228`` (an edge usage of 65,458 against a limit of 3,300 at gcell 124, 87); with 0.16 um on
M6 and M7 only it stopped the same way (65,442 against 3,300 at gcell 125, 71). FastRoute takes
the two trunk nets at that width (run W) but not the 171 nets of this trial (256 more take double spacing only); the count that it
takes, or a rule of the second width on the trunk and the first tree levels only, is the next
run. W's detailed route was stopped in its second pass at the end of the session.


Clock-tree runs s1 to s7
~~~~~~~~~~~~~~~~~~~~~~~~

W's trunk did not take the wide width where it mattered: its global-route guides put 140.8 of
the trunk's 194 um on M5 (default width) and 14.3 um on M6. The tree probe on the global route's
estimate (late arrival at SS, func) of the double-spacing run showed where the remaining tail
came from:

============================================ ==============================================
Net or part                                  Global route's estimate
============================================ ==============================================
Trunk of ``clk`` (port buffer to the roots)  40.4 ps of wire delay, 122.9 ps of slew at the
                                             root's input; the root buffer then took 42 ps
                                             (a buffer with a sharp input edge: about 29 ps)
Upper-tree nets with over 30 ps of wire      5 of 433; 11 to 13 buffer loads over 70 to
delay                                        130 um, 110 to 131 ps of slew at their loads
Clock-gate groups                            Of 157 groups of at most 32 registers, 56 span
                                             over 40 um (half perimeter), the widest 45 x
                                             48 um; a gated register sits behind a leaf
                                             buffer, the gate and two buffers
============================================ ==============================================

Seven runs from the tree stage on the first build's placement, with the trial script
``flow/compact/trials/cts_split.tcl`` (the committed script of the time with W's trunk, and three
knobs: a span bound on the clock-gate groups, a split of the widest upper nets between their
driver and a clone of it, and the trunk rule's widths). Figures are ``make
compact_check_clock_tree`` at SS in functional mode (registers of ``clk``, mean and max of the
midpoint of early and late arrival): on the tree stage's database with placement parasitics, and
on the global route's database with its estimate. First build's tree: mean 287.2, max 319.5 ps.

===== ============================================ ========================================================
Run   Change                                       Result
===== ============================================ ========================================================
s1    Gate groups at most 30 um (half perimeter),  341 gates, 10 nets split. Tree: mean 296.5, max 333.4 ps.
      upper nets over 60 um with 4 or more tree    Global route: 0 overflow, setup -6.4 ps, TNS -14.9 ps,
      loads split, W's trunk                       hold +8.4 ps at FF; mean 301.7, max 332.6 ps;
                                                   ``lite_clk`` mean 318.3 ps
s2    Gate groups at most 30 um, no split          341 gates. Tree: mean 297.0, max 356.8 ps; stopped
s3    Gate groups at most 20 um, split at 60 um    493 gates, 8 nets split. Tree: mean 299.4, max 343.0 ps;
                                                   stopped
s4    Split at 60 um, gate groups as released      8 nets split. Tree: mean 288.1, max 325.5 ps. Global
                                                   route stopped after its first pass on one overflow
                                                   marker (usage 26 of 25 at 81.5, 65.6 um; the trunk among
                                                   its nets)
s5    Split at 40 um, gate groups as released      36 nets split. Tree: mean 290.7, max 331.6 ps. Global
                                                   route stopped the same way (usage 28 of 27 at 82.7,
                                                   138.5 um)
s6    s4 with the trunk 0.12 um wide on M4 and M5  First pass 0 markers; after the repairs 1 marker, so the
      and 0.16 um on M6 and M7                     stage failed (setup -3.9 ps, hold +9.1 ps at FF)
s7    Trunk 0.12 um on M4 and M5, 0.16 um on M6    Global route: 0 overflow, usage 31.74% (M3 50.09%),
      and M7; no split; gate groups as released    setup -6.4 ps, TNS -16.7 ps, hold +4.9 ps at FF;
                                                   registers mean 263.1, max 305.1 ps, skew 88.6 ps; gates
                                                   mean 203.7 ps; ``lite_clk`` mean 298.8 ps
===== ============================================ ========================================================

Findings:

- Bounding the gate groups in span made the tree later: more gates (341 or 493 against 157) make
  the gate tree deeper, and the registers' mean rose by 9 to 12 ps. Left out.
- Splitting the widest upper nets did not lower the latest register with placement parasitics
  (325.5 against 319.5 ps), and in three of three global routes with it one gcell overflowed by
  one track. Left out.
- The trunk at the second width on M5 is what lowers the insertion: s7's guides put 139.1 of its
  trunk's 173.4 um on M5 and 27.4 um on M4, at 0.12 um. Against the double-spacing run, the
  latest register came 41.8 ps earlier and the mean 34.3 ps earlier after global route.
- ``lite_clk`` was balanced on the placement estimate, which models the trunk at the default
  width, so in s7 its registers arrived 35.7 ps after those of ``clk``. The worst setup path ran
  from a lite register (``laddr[8]``, clock at 321.9 ps) to a core register (``lrdata[28]``,
  clock at 229.8 ps) and failed by 6.4 ps. In a session on s7's tree database, a rule with the
  same widths on every layer made the placement estimate see the wide trunk: the mean late
  arrival of the ``clk`` registers fell from 307.5 to 268.2 ps, while that of ``lite_clk`` stayed
  at 312.6 to 314.6 ps.

The committed script (``flow/compact/cts.tcl``) takes s7's trunk rule, and gives the trunks a
model rule with those widths on every layer until the end of the stage, so that the balancing of
``lite_clk`` and of the SRAM branches sees the wide trunk; the routing rule, on M4 to M7 only,
replaces it before the database is written.

The committed script's run (second record build, from the tree stage on 2026-12-28 at 07:41 UTC):
``lite_clk`` was balanced to 267.9 ps (late arrival, placement estimate with the model rule); the
SRAM branches came 6.4 to 18.3 ps after their target of 217.9 ps. After global route: 0 overflow,
78,346 cells, setup -22.6 ps and TNS -121.8 ps at SS, hold +0.7 ps at FF; registers mean 260.1,
max 312.2 ps, skew 97.0 ps; clock gates mean 202.7 ps; SRAM clock pins mean 222.1 ps (37.9 ps
before the register mean); ``lite_clk`` registers mean 264.2 ps, 4.1 ps after those of ``clk``.
The worst setup paths are from ``u_seq.state`` to ``u_pipe.s0_data`` (launch clock 270.4 ps,
capture 215.2 ps) and from the lite registers to ``lrdata`` (launch 283.4 ps, capture 222.3 ps):
the earliest registers of ``clk`` capture them. The worst slew in the tree is 140.5 ps at SS, at a
register clock pin (``cmd_line[82]``). It went on into detailed route.

Its detailed route (``flow/drt.tcl``, 8 threads, 08:30 to 09:50 UTC, 80 min) ended with 0
violations after eight passes (37,941, 7,208, 5,683, 202, 9, 8, 8, 0). The first pass left 37
RECTONLY markers (M2 6, M4 3, M5 4, M7 24) and the second and third 21 to 27; none was left after
the fourth. The stage's summary with the routed parasitics: 78,346 cells, setup -132.1 ps and
TNS -6,386.5 ps at SS, hold -7.9 ps at SS and -13.7 ps at FF (the first build: -113.9 ps and
-1.1 ps), which the post-route ECO and the fill stage's threshold swaps work on. The post-route
ECO's first attempt stopped on ``DRT-1231`` at ``u_seq.mac_calc[10]/SE`` and the make rule ran it
again with that pin's net routed anew.

The second attempt ended at 11:34 UTC: 4 clock leaves split, 138 slew nets buffered, 507 hold
buffers, 3,997 nets routed again, 0 router violations; setup -142.5 ps at SS, hold -28.1 ps at FF
(the first build's round 1: -6.8 ps). Why this round left hold worse than the first build's is
not traced. The second round (``route_eco2``, 11:34 to 12:35 UTC) split 1 leaf, buffered 5 slew
nets, added 52 hold buffers and routed 403 nets again: hold +24.8 ps at SS and +2.2 ps at FF.
The fill stage's threshold swaps then brought setup at SS to +0.4 ps (79,057 cells, 2,329 SLVT,
2.9%). The final database was written at 12:43 UTC.

Checks of the second build's final database (``runs/compact/build2/``):

============================================= ==================================================
Check                                         Result
============================================= ==================================================
``make compact_check_clock_tree``             pass in both modes at SS, TT and FF: registers at
                                              SS min 243.5, mean 276.8, max 335.5 ps, skew
                                              92.0 ps (limit 350 ps; first build 375.9 ps);
                                              SRAM clock pins 37.7 ps before the register mean;
                                              ``lite_clk`` mean 259.3 ps
Hold at FF, an STA session with the SPEF      +2.16 ps in both modes, at ``u_seq.mac_calc[1]``
                                              to ``mac_calc[0]/SI``
``make compact_check_final``                  0 failed; utilization 60.9%
``make compact_scan_flush``                   every chain passes, 12,633 of 12,633 scan flops
``make compact_xprop``                        25 passed, 0 failed
``scripts/report_key_paths.tcl`` on the       tag to bank address +90.6 ps, hash loop -2.5 ps,
global route                                  AES rounds +2.1 ps, NoC inputs +24.6 ps, counter
                                              cache in +274.1 ps and out +420.5 ps
``make compact_signoff_run``                  ``SIGNOFF FAIL``: 27 passed, ``routing`` failed
``SIGNOFF_ARGS=--record``                     (5 of 13 items), every other check passed; slack
(15:16 to 15:48 UTC)                          36 of 36 (setup +0.4 ps at SS, hold +2.2 ps at FF)
============================================= ==================================================

The routing check's 35 errors all touch three clock nets. 33 lie beside the two trunks
(``net21412`` of ``clk``, ``net21413`` of ``lite_clk``): metal spacing on M4 to M7 (31), a corner
spacing and an end-of-line spacing on M5. The LEF's spacing tables ask 0.072 um from a wire wider
than 0.025 um (M4, M5) or 0.033 um (M6, M7); the trunk rule asked double spacing, 0.048 um on M4
and M5 and 0.064 um on M6 and M7, and the router spaced the trunks' neighbours by the rule's
spacing alone, so its own check reported 0 violations. The other 2 errors, on M2 and M3 beside a
rail, lie on ``net21419``, a delay net that the ``lite_clk`` balancing inserted into the trunk: it
kept the model rule (0.12 um on every layer), since the script gave the routing rule back only to
the two port buffers' nets. The check's note says nets with a rule were held to the LEF's spacing,
which the geometry breaks; so these are the layout's errors, not the check's.

The fix, in ``flow/compact/cts.tcl``: the trunk rule and the model rule ask 0.072 um spacing on
every layer, and every net that carries the model rule at the end of the stage takes the routing
rule, found by query. The third record build runs from the tree stage with it.

Third record build
------------------

The third record build started from the tree stage at 15:58 UTC on 2026-12-28 with the fixed trunk
rule. The tree stage's summary equals the second build's (77,270 cells, setup -17.8 ps at SS,
hold +0.7 ps at FF), and 10 delay nets of ``lite_clk`` took the routing rule from the model rule.
Global route (16:10 to 16:35 UTC): the first route had 0 overflow (usage 31.94%, M3 50.53%), but
after the repairs one vertical congestion marker was left (usage 27 of 26 tracks in the gcell at
46.74, 149.34 um), so the stage stopped as the base's script requires. Setup at SS after the
repairs was -1.1 ps (TNS -3.4 ps), hold at FF +4.3 ps, 78,391 cells. The gcell lies at the north
end of pair channel 0 (x = 33.88 to 49.00 um), just below the top of bank 4, where the banks' pin
escapes turn into the central channel; its nets include three clock-gate nets of ``u_pipe`` that
span 54 um each. The router's own layer table showed no overflow on any layer. A second full
route of every net on that database, with 100 congestion iterations, kept the same marker.

The repairs differ from the second build's (45 cells more), so the marker moved with them; the
second build had none. The derivative holds back 20% of each layer's tracks in global route
(``layer_adjustment`` in ``flow/compact/settings.tcl``) instead of the base's 25%; the base keeps
25%. The settings file is an input of every stage, so the build reran from synthesis.

Run again from synthesis with 20% held back (17:00 to 17:41 UTC): the synthesis netlist and the
placement summary equal the second build's, and the tree stage's summary equals the first
attempt's. Global route: 0 overflow markers after the first route and after the repairs; usage
29.01% (M2 32.97%, M3 48.44%, M4 22.90%, M5 32.15%, M6 23.62%, M7 11.65%); 78,019 cells; setup
-0.7 ps and TNS -0.7 ps at SS, hold +6.9 ps at FF. On the global route's estimate the registers
of ``clk`` read min 216.3, mean 261.1, max 289.8 ps at SS, skew 73.5 ps (second build: max
312.2 ps); the worst slew in the tree is 124.7 ps; ``lite_clk`` mean 264.5 ps, 3.4 ps after
``clk``. Named paths at SS: tag to bank address +82.6 ps, hash loop +14.4 ps, AES rounds +5.0 ps,
NoC inputs +46.0 ps, NoC outputs +141.2 ps, counter cache in +281.1 ps and out +400.0 ps
(``runs/compact/build3/grt-clock-tree.txt``, ``grt-key-paths.txt``, ``grt-congestion.png``;
the congestion map counts capacity with the level's 20%). It went on into detailed route at
17:41 UTC.

Its detailed route (17:41 to 18:35 UTC, 54 min beside the base's rebuild) ended with 0 violations
after eight passes (37,486, 7,146, 5,766, 220, 9, 3, 3, 0). The stage's summary with the routed
parasitics: 78,019 cells, setup -119.1 ps and TNS -5,148.4 ps at SS, hold +1.9 ps at SS and
-6.5 ps at FF (second build: -132.1 ps, -13.7 ps at FF).

Post-route ECO round 1 (18:35 to 19:38 UTC): the first attempt ran to its end, with the net of
``u_seq.mac_calc[10]/SE`` routed anew from the start (``ECO_FREE_PINS``). It split 1 clock leaf,
buffered 106 slew nets, added 378 hold buffers and routed 3,085 nets again, with 0 router
violations: setup -122.8 ps at SS (TNS -4,468.7 ps), hold +25.9 ps at SS and +6.7 ps at FF; worst
load slew 265.5 ps at SS.

The second round (19:38 to 20:14 UTC) split no leaf, buffered 5 slew nets, added 18 hold
buffers and routed 131 nets again: hold +8.3 ps at FF. The fill stage's threshold swaps brought
setup at SS to +1.7 ps and hold at FF to +1.3 ps (78,529 cells, 2,256 SLVT, 2.9%); the final
database was written at 20:19 UTC (``make compact_final``, code 0). Its sign-off run and
own checks follow (``runs/compact/build3/``).

Sign-off of the third record build (``make signoff_compact SIGNOFF_ARGS=--record``, 20:25 to
20:58 UTC; ``runs/compact/build3/``): every own step passed (floorplan and scan checks, clock tree
in both modes at SS, TT and FF, scan flush of every chain, four-state reset test); the registers'
insertion at SS reads min 234.9, mean 278.1, max 302.9 ps, skew 68.0 ps (second build: max
335.5 ps, skew 92.0 ps). The sign-off run ended ``SIGNOFF FAIL``, 27 passed, only ``routing``
failed again: 33 errors, all between the ``clk`` trunk (``net21412``) and its neighbours, metal
spacing on M4 (7) and M5 (24), a corner and an end-of-line spacing on M4. The spacing at the
markers is 0.024 um, the LEF's spacing for narrow wires, over parallel runs up to 13 um: the
router placed the neighbours by neither the rule's 0.072 um nor the LEF's wide-metal spacing, and
its own checks counted 0 violations in the detailed route and in both post-route ECO rounds.
Slack, IR drop, power and every other check passed: setup +1.7 ps at SS, hold +1.3 ps at FF,
1.81% drop on each rail, 105.7 mW. So a rule's spacing does not keep the detailed router off a
wide trunk; the next change has to make the trunk's width visible to the router's spacing check
itself, or keep the trunk at a width that has no wide-metal rule. Not yet run.

Trunk spacing stage on the third record build
---------------------------------------------

Cause. On the third record build's final database, ``drt::check_drc`` (the detailed router's own
check) in a box around the ``clk`` trunk found 0 markers on the trunk as routed, and 0 with the
rule taken off the net in memory. Read from the nets file that the sign-off routing check writes,
in which the trunk's widened path segments are plain shapes, the same box gave 40 markers, and
0 spacing markers once those shapes were taken out of that file. So the router's check does not
see the width of a path segment that a rule widens, whatever the rule's spacing. Example: the M5
via stub of ``_004806_`` at x = 83.244 um, 0.024 um from the 0.12 um trunk segment at x =
83.148 um.

Stage. ``flow/compact/trunk_space.tcl`` (``make compact_route_space``, commit ``5011e43``) runs
after the second post-route ECO round: for each trunk it decodes the wire, appends each widened
segment as a plain shape of the same size to the wire, checks a box 1 um around those shapes at
8 threads, takes the wires of the signal nets in the markers that involve a trunk, and routes
them again. An attempt is one session, since a second detailed route in one session was not
reliable; make runs at most three. On the third record build (2026-12-28, 22:16 to 22:38 UTC;
``runs/compact/build3-space/space-fill.txt``): attempt 1 added 25 shapes on five trunks (``clk``
14, ``lite_clk`` 4, two upper tree nets 3 each, one 1), found 44 markers beside the trunks and
routed 18 nets again (the router converged from 238 to 0 violations in about 14 minutes, peak
about 15.5 GB); attempt 2 found 0 markers. The same stage in a second folder gave a
byte-equal result. Setup at SS after the stage: -122.9 ps (second round -122.8 ps); hold +26.3 ps
at SS and +8.6 ps at FF. The fill stage then swapped 977 cells to SLVT: setup 0.0 ps at SS by
its own reading, hold +4.6 ps at FF, 78,529 cells, 2,240 SLVT (2.9%).

Record run (``make signoff_compact SIGNOFF_ARGS=--record`` at commit ``5011e43``, 2026-12-28
22:48 to 23:18 UTC; ``runs/compact/build3-space/``): ``SIGNOFF PASS``, 28 checks passed, 6 not
applicable; ``routing`` 6 of 6 items, 0 violations. Setup +0.037 ps at SS (``laddr[1]`` to
``lrdata[13]``, ``lite_clk``), hold +4.5 ps at FF (``req_data[72]`` to ``u_pipe.s0_data[72]``),
105.7 mW, static drop 1.81% on each rail. Every own step passed; the registers' insertion at SS
reads min 231.5, mean 274.7, max 299.2 ps, skew 67.7 ps; the worst clock-pin slew at TT is
41.6 ps (limit 60 ps).

Fill margin. With setup at +0.037 ps, a rebuild that takes another placement tie could end a
fraction of a picosecond short. The derivative's settings therefore set ``fill_setup_margin`` to
2 ps (commit ``0487657``): the fill stage swaps also where setup slack at SS is below 2 ps. Run
as a trial on the same routed database (the fill stage alone, into a scratch folder): 1,099
swaps, setup +2.1 ps at SS, hold +26.3 ps at SS and +4.6 ps at FF. The record build above has no
margin; the release 1.2 run builds with it.
