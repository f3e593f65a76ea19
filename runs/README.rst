Runs
====

Each row is a run that decided something. Timing is setup at SS (0.63 V, 100 C) with
placement parasitics and ideal clocks, at 943.4 ps. Hold, overflow and DRC are given only
from the stages that measure them.

=================== ======== ========= ========== ========== ====== ======== ===== ============ =====================================
Run                 Stage    Cells     WNS (ps)   TNS (ps)   Hold   Overflow DRC   Area (um2)   Record
=================== ======== ========= ========== ========== ====== ======== ===== ============ =====================================
synth-two-engines   synth    76,336    n/a        n/a        n/a    n/a      n/a   23,420       `synthesis-size.rst`
place-two-engines   place    80,371    -43.4      -36,659    n/a    n/a      n/a   core 53,709  `placement-repair.rst`
mutants-baseline    bench    n/a       n/a        n/a        n/a    n/a      n/a   n/a          `yosys-part-select.rst`
place-one-engine-1  place    72,246    -47.8      -87,386    n/a    n/a      n/a   core 51,946  `placement-repair.rst`
place-one-engine-2  place    72,268    -1.3       -4.8       n/a    n/a      n/a   core 51,946  `placement-repair.rst`
ci-clean-clone      place    72,268    -1.3       -4.8       n/a    n/a      n/a   core 51,946  `placement-repair.rst`
cts-first           cts      77,482    -41.7      -14,877    +4.7   n/a      n/a   core 51,946  `clock-tree.rst`
grt-first           grt      77,526    -117.7     -23,189    n/a    0        n/a   core 51,946  `clock-tree.rst`
full-pass-drt       drt      77,878    -78.1      -15,600    -36.2  0        1     core 51,946  `first-full-pass.rst`
full-pass-final     final    77,878    -16.1      -435       -34.5  0        1     core 51,946  `first-full-pass.rst`
signoff-first       signoff  77,878    -23.0      -1,053     -28.7  0        127   core 51,946  `signoff-first.rst`
freeze-synth        synth    68,548    n/a        n/a        n/a    n/a      n/a   22,657       `freeze-pass.rst`
freeze-place        place    71,648    +1.0       0          n/a    n/a      n/a   core 52,026  `freeze-pass.rst`
freeze-cts          cts      76,713    -1.8       -8.9       +4.3   n/a      n/a   core 52,026  `freeze-pass.rst`
freeze-grt          grt      77,224    -1.2       -1.3       +10.0  0        n/a   core 52,026  `freeze-pass.rst`
freeze-drt          drt      77,224    -74.8      -2,297     -4.1   0        0     core 52,026  `freeze-pass.rst`
freeze-eco          eco      n/a       -51.1      -1,782     -3.0   0        0     core 52,026  `freeze-pass.rst`
freeze-final        final    79,423    +2.1       0          +0.7   0        0     core 52,026  `freeze-pass.rst`
signoff-freeze      signoff  79,423    +2.1       0          +0.7   0        0     core 52,026  `signoff-freeze.rst`
closure-place       place    71,648    +1.0       0          n/a    n/a      n/a   core 52,026  `closure.rst`
closure-cts         cts      76,713    -1.8       -8.9       +4.3   n/a      n/a   core 52,026  `closure.rst`
closure-grt         grt      77,897    -7.4       -18.2      +8.1   0        n/a   core 52,026  `closure.rst`
closure-drt         drt      77,897    -52.6      -1,503     -4.8   0        0     core 52,026  `closure.rst`
closure-eco         eco      n/a       -60.6      -1,083     +9.7   0        0     core 52,026  `closure.rst`
closure-final       final    78,212    +1.6       0          +9.7   0        0     core 52,026  `closure.rst`
signoff-closure     signoff  78,212    +1.6       0          -10.9  0        0     core 52,026  `closure.rst`
closure2-eco        eco      n/a       -59.2      -1,120     +9.8   0        0     core 52,026  `closure.rst`
closure2-final      final    78,272    +2.2       0          +9.7   0        0     core 52,026  `closure.rst`
signoff-closure2    timing   78,272    +2.2       0          +9.8   n/a      n/a   core 52,026  `closure.rst`
closure3-eco        eco      n/a       -55.5      -1,236     +8.5   0        0     core 52,026  `closure.rst`
closure3-final      final    78,278    +2.5       0          +8.5   0        0     core 52,026  `closure.rst`
signoff-closure3    timing   78,278    +2.5       0          +8.5   n/a      n/a   core 52,026  `closure.rst`
closure4-final      final    78,309    +1.7       0          +9.2   0        0     core 52,026  `closure.rst`
signoff-base        signoff  78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-release.rst`
signoff-base-rel    signoff  78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-release.rst`
signoff-eco         signoff  78,278    +6.0       0          +8.5   0        0     core 52,026  `signoff-release.rst`
signoff-eco-rel     signoff  78,278    +6.0       0          +8.5   0        0     core 52,026  `signoff-release.rst`
release-final       final    78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-release.rst`
release-base        signoff  78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-release.rst`
release-eco         signoff  78,278    +6.0       0          +8.5   0        0     core 52,026  `signoff-release.rst`
rec11-base          signoff  78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
rec11-eco           signoff  78,278    +6.0       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
rec11-eco115        signoff  78,278    +5.8       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
rel11-eco115        signoff  78,278    +5.8       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
release11-final     final    78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
release11-base      signoff  78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
release11-eco       signoff  78,278    +6.0       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
release11-eco115    signoff  78,278    +5.8       0          +8.5   0        0     core 52,026  `signoff-1.1.rst`
release12-base      signoff  78,278    +2.5       0          +8.5   0        0     core 52,026  `signoff-1.2.rst`
release12-eco       signoff  78,278    +6.0       0          +8.5   0        0     core 52,026  `signoff-1.2.rst`
release12-eco115    signoff  78,278    +5.8       0          +8.5   0        0     core 52,026  `signoff-1.2.rst`
compact-A-place     place    71,547    +1.1       0          n/a    n/a      n/a   core 41,420  `compact/trials.rst`
compact-A-cts       cts      76,992    -7.7       -61.0      -12.6  n/a      n/a   core 41,420  `compact/trials.rst`
compact-A-grt       grt      78,464    -23.7      -181.9     -9.0   0        n/a   core 41,420  `compact/trials.rst`
compact-B-place     place    72,152    +4.3       0          n/a    n/a      n/a   core 41,420  `compact/trials.rst`
compact-B-cts       cts      77,630    -11.3      -29.4      -4.8   n/a      n/a   core 41,420  `compact/trials.rst`
compact-B-grt       grt      78,615    -5.3       -65.5      +9.5   0        n/a   core 41,420  `compact/trials.rst`
compact-B-drt       drt      78,615    -121.8     -20,053    -2.7   0        0     core 41,420  `compact/trials.rst`
compact-place       place    72,277    +2.8       0          n/a    n/a      n/a   core 41,420  `compact/trials.rst`
compact-cts         cts      77,534    -8.3       -16.4      +2.9   n/a      n/a   core 41,420  `compact/trials.rst`
compact-grt         grt      78,617    -3.4       -6.7       +9.7   0        n/a   core 41,420  `compact/trials.rst`
compact-drt         drt      78,617    -113.9     -5,214     -1.1   0        0     core 41,420  `compact/trials.rst`
compact-eco         eco      n/a       -112.7     -3,361     -6.8   0        0     core 41,420  `compact/trials.rst`
compact-final       final    78,993    +1.5       0          -6.8   0        0     core 41,420  `compact/trials.rst`
signoff-compact     signoff  78,993    +1.5       0          -6.8   0        0     core 41,420  `compact/build1/signoff.txt`
compact-T2-grt      grt      78,120    -1.0       -1.7       +8.7   0        n/a   core 41,420  `compact/trials.rst`
compact-T2-drt      drt      n/a       n/a        n/a        n/a    0        46747 core 41,420  `compact/trials.rst`
compact-T5-grt      grt      78,555    -16.4      -207.0     +8.3   0        n/a   core 41,420  `compact/trials.rst`
compact-T5-drt      drt      n/a       n/a        n/a        n/a    0        407   core 41,420  `compact/trials.rst`
compact-sp-grt      grt      78,701    -7.0       -20.1      +9.7   0        n/a   core 41,420  `compact/trials.rst`
compact-W-grt       grt      78,587    -5.1       -18.3      +3.0   0        n/a   core 41,420  `compact/trials.rst`
compact-s1-grt      grt      78,568    -6.4       -14.9      +8.4   0        n/a   core 41,420  `compact/trials.rst`
compact-s4-grt      grt      n/a       n/a        n/a        n/a    1        n/a   core 41,420  `compact/trials.rst`
compact-s5-grt      grt      n/a       n/a        n/a        n/a    1        n/a   core 41,420  `compact/trials.rst`
compact-s6-grt      grt      78,497    -3.9       -21.4      +9.1   1        n/a   core 41,420  `compact/trials.rst`
compact-s7-grt      grt      78,516    -6.4       -16.7      +4.9   0        n/a   core 41,420  `compact/trials.rst`
compact-r2-grt      grt      78,346    -22.6      -121.8     +0.7   0        n/a   core 41,420  `compact/trials.rst`
compact-r2-drt      drt      78,346    -132.1     -6,386     -13.7  0        0     core 41,420  `compact/trials.rst`
compact-r2-eco      eco      n/a       -142.5     -4,332     -28.1  0        0     core 41,420  `compact/trials.rst`
compact-r2-eco2     eco      n/a       -142.9     -4,788     +2.2   0        0     core 41,420  `compact/trials.rst`
compact-r2-final    final    79,057    +0.4       0          +2.2   0        0     core 41,420  `compact/trials.rst`
signoff-compact-r2  signoff  79,057    +0.4       0          +2.2   0        35    core 41,420  `compact/build2/signoff.txt`
compact-r3-grt      grt      78,391    -1.1       -3.4       +4.3   1        n/a   core 41,420  `compact/trials.rst`
compact-r3b-grt     grt      78,019    -0.7       -0.7       +6.9   0        n/a   core 41,420  `compact/build3/`
compact-r3b-drt     drt      78,019    -119.1     -5,148     -6.5   0        0     core 41,420  `compact/trials.rst`
compact-r3b-eco     eco      n/a       -122.8     -4,469     +6.7   0        0     core 41,420  `compact/trials.rst`
compact-r3b-eco2    eco      n/a       -122.8     -4,279     +8.3   0        0     core 41,420  `compact/trials.rst`
compact-r3b-final   final    78,529    +1.7       0          +1.3   0        0     core 41,420  `compact/trials.rst`
signoff-compact-r3b signoff  78,529    +1.7       0          +1.3   0        33    core 41,420  `compact/build3/signoff.txt`
compact-r3s-space   eco      n/a       -122.9     -4,250     +8.6   0        0     core 41,420  `compact/trials.rst`
compact-r3s-final   final    78,529    0.0        0          +4.6   0        0     core 41,420  `compact/trials.rst`
signoff-compact-r3s signoff  78,529    +0.04      0          +4.5   0        0     core 41,420  `compact/build3-space/`
release12-compact   signoff  78,554    +2.7       0          +3.9   0        0     core 41,420  `signoff-1.2.rst`
mend-synth          synth    68,736    n/a        n/a        n/a    n/a      n/a   22,677       `mend/base-build1.txt`
mend-place          place    71,775    +0.6       0          n/a    n/a      n/a   core 52,042  `mend/base-build1.txt`
mend-cts            cts      77,007    -4.3       -27.9      +2.8   n/a      n/a   core 52,042  `mend/base-build1.txt`
mend-grt            grt      77,686    -20.1      -125.5     +10.0  0        n/a   core 52,042  `mend/base-build1.txt`
mend-drt            drt      77,686    -36.4      -1,550     -2.4   0        0     core 52,042  `mend/base-build1.txt`
mend-eco            eco      n/a       -38.4      -1,351     -2.7   0        0     core 52,042  `mend/base-build2.txt`
mend-final          final    78,064    +2.6       0          -2.7   0        0     core 52,042  `mend/base-build2.txt`
mend-signoff        signoff  78,064    +2.6       0          -2.7   0        0     core 52,042  `mend/base-signoff.txt`
mend-cmp-final      final    78,967    +2.9       0          +3.5   0        0     core 41,420  `mend/compact.txt`
mend-cmp-signoff    signoff  78,967    +2.9       0          +3.5   0        0     core 41,420  `mend/compact.txt`
mend-eco2           eco      n/a       -38.1      -1,348     -2.8   0        0     core 52,042  `mend/base-build3.txt`
mend-hold           eco      n/a       -38.2      -1,351     +10.0  0        0     core 52,042  `mend/base-build3.txt`
mend-final3         final    78,089    +2.3       0          +10.0  0        0     core 52,042  `mend/base-build3.txt`
mend-signoff3       signoff  78,089    +2.3       0          +10.0  0        0     core 52,042  `mend/base-signoff3.txt`
mend-cmp2-space     eco      n/a       -127.0     -3,555     +3.5   0        0     core 41,420  `mend/compact2.txt`
mend-cmp2-final     final    78,967    +2.9       0          +3.5   0        0     core 41,420  `mend/compact2.txt`
mend-cmp2-signoff   signoff  78,967    +2.9       0          +3.5   0        0     core 41,420  `mend/compact2.txt`
=================== ======== ========= ========== ========== ====== ======== ===== ============ =====================================

The ``mend-*`` rows are the builds of the RTL with the disable mend (``mend/``): the base's stages
up to detailed route from its first build, the first post-route ECO round from its second, and
the second round (``mend-eco2``), the hold ECO stage (``mend-hold``, commit ``c9dc9dd``) and later
from its third; ``mend-final`` and ``mend-signoff`` are the second build's, which missed hold at FF
on one scan stitch. The derivative's rows (``mend-cmp-*``) are its build of 2026-12-29 and
(``mend-cmp2-*``) its post-route stages built again on 2026-12-30. Their Hold is the worst hold,
at FF. The ECO revisions of the third build are in ``mend/eco.txt`` and ``mend/eco115.txt``.

The ``compact-*`` rows are the compact derivative's trials (``compact/trials.rst``). They give
each stage's own timing: placement parasitics and ideal clocks at placement, propagated clocks
after the tree, the global route's estimate after global route. Their Hold is the worst hold at
FF, and their area is the compact core. The rows T2 to W and s1 to s7 of 2026-12-28 are the
clock-tree runs; a detailed route stopped before its end gives the violations of its last pass
(T2: the first pass). A global route stopped on an overflow marker gives its marker count (s4 and
s5 after the first pass, s6 and r3 after the repairs). The rows r2 are the second record build,
whose ``signoff-compact-r2`` run failed only its routing check; its DRC column gives the routing
check's 35 errors (r3b: 33). r3 is the third record build with the trunk spacing fixed, r3b the same with 20% of the tracks
held back in global route. r3s is r3b with the trunk spacing stage after the second post-route
ECO round (commit ``5011e43``): ``compact-r3s-space`` is that stage's result, and
``signoff-compact-r3s`` the record run on its final database, which ended ``SIGNOFF PASS``
(setup +0.037 ps at SS).

The cells of a placement run include the scan flops, port and repair buffers and taps. The
area of a synthesis run is cells plus macros. ``place-one-engine-2`` is commit ``939e3a4``.
Its pictures and report excerpts are in ``place/``:

================================= ==========================================================
File                              Content
================================= ==========================================================
``place/layout.png``              Macros (dark) and standard cells coloured by unit
``place/density.png``             Standard-cell area per 5 um bin, from under 20% (pale) to
                                  over 80% (dark red)
``place/worst_paths.txt``         Summary and the ten worst endpoints of each clock
``place/key_paths.txt``           The S2 tag-to-bank path, the hash loop, the AES stages and
                                  the response register
``place/synth_cells.txt``         Cells by unit at synthesis
``place/scan_chains.txt``         The eight chains after stitching
================================= ==========================================================

``ci-clean-clone`` is ``make ci`` in a fresh clone with an empty build folder: the placement
repeated the figures of ``place-one-engine-2`` exactly. Hold is the worst hold slack at FF.
The clock tree run and its excerpts are in ``cts/``. The first global route has 0 overflow at 21.7% usage (``grt/congestion.txt``,
``grt/congestion.png``); its WNS is before post-route repair. The first pass to GDS is in
``first-full-pass.rst`` and ``final/``. Its timing is from the extracted layout. The first
complete sign-off run on it is ``signoff-first.rst``: its row gives the sign-off figures at SS
(setup) and FF (hold), and its DRC count is the markers of the decks in 114 of 570 windows plus
the router's one.

The pass at RTL freeze (RTL of commit ``6ad8f7b``, flow of commit ``64029bf``) is
``freeze-pass.rst``, with its excerpts and pictures in ``freeze/``; its sign-off run is
``signoff-freeze.rst``. From the detailed route on, its timing is from the flow's own extraction.

The closure build (flow of commit ``7755325``, a clean clone with an empty build folder) is
``closure.rst``, with its excerpts, pictures and drop maps in ``closure/``; its power-grid trials
are ``closure/grid.rst`` and the findings on the post-route ECO stage ``closure/eco-stage.rst``.
Its hold in the stage rows is the flow's own, which read the SDC before the parasitics and so
missed sign-off's port hold (``signoff-closure``, -10.9 ps at FF).
The second closure build (``closure2-*``, flow of commit ``a4e7819``) redid the post-route ECO,
fill and final stages of the first with the SDC read after the parasitics; ``signoff-closure2``
is ``signoff run --only timing`` on it.

The third closure build (``closure3-*``, flow of commit ``68d7388``) redid the post-route ECO,
fill and final stages of the first with the clock leaf split; ``signoff-closure3`` is
``signoff run --only timing`` on it (clock-pin slew 47.7 ps at TT). It is the base that the ECO
rounds start from. ``closure4-final`` is ``make final`` in a clean clone with an empty build
folder (the repeat). ``signoff-base`` and ``signoff-eco`` are the complete ``--record`` runs of
both levels on the third build and its ECO round 1, ``signoff-base-rel`` and
``signoff-eco-rel`` their ``--release`` runs; the ECO rows are timed at 909.1 ps. Their check lines are in ``release/``.
``release-*`` is the release run: one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit ``eacd832`` with an empty build folder, whose final databases equal the third build's
and its ECO round's (``closure.rst``, section on the repeat). ``rec11-*`` are the three levels'
``--record`` runs in one ``make signoff SIGNOFF_ARGS=--record`` at commit ``9faaee3``, on a copy
of the release build with the 1.10 GHz revision rebuilt equal and the 1.15 GHz rounds added;
the 1.15 GHz row is timed at 869.5 ps. Their check and step lines are in ``release/``
(``eco115-record.txt``, ``make-signoff-record.txt``). ``rel11-eco115`` is the 1.15 GHz level's
``--release`` run alone on the same build (``eco115-release.txt``). ``release11-*`` is the
release 1.1 run: one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``b9466ba`` with an empty build folder, whose final netlists, DEFs, SPEFs (but ``*DATE``) and
GDS files (but dates) equal those of the ``rec11-*`` build for all three revisions
(``signoff-1.1.rst``, section on the release run); the ``release11-eco`` row is timed at
909.1 ps and the ``release11-eco115`` row at 869.5 ps. Their check and step lines are in
``release/`` (``release11-*.txt``, ``make-signoff-release11.txt``). ``release12-*`` is the release 1.2
run: one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit ``0487657`` with an
empty build folder, which rebuilt the three released revisions equal to release 1.1 and built
the compact derivative anew (``signoff-1.2.rst``); its check and step lines are in
``release/`` (``release12-*.txt``, ``make-signoff-release12.txt``).

ECO rounds at 1.10 GHz
----------------------

Setup at SS and hold at SS and FF, in ps, from each round's own timing; edits against the
frozen base; the cap on instances added or moved is 3% of its 78,278 standard cells (2,348).

========== ====== ========= ========= ========= ========= ========= ============== ============ ========== ===========================
Round      Mode   Setup WNS Setup TNS Hold SS   Hold FF   Vt swaps  Resized/added/ Cap used     SLVT       Record
                                                                    moved
========== ====== ========= ========= ========= ========= ========= ============== ============ ========== ===========================
base       func   -30.8     -1,866.6  +23.4     +8.5      0         0 / 0 / 0      0%           2.2%       `eco/outlook-base.txt`
base       shift  +4,988.2  0         +27.5     +10.0     0         0 / 0 / 0      0%           2.2%       `eco/outlook-base.txt`
round1     func   +6.0      0         +23.2     +8.5      1,344     0 / 0 / 0      0%           3.9%       `eco/round1.rst`
round1     shift  +4,988.2  0         +27.7     +10.0     1,344     0 / 0 / 0      0%           3.9%       `eco/round1.rst`
========== ====== ========= ========= ========= ========= ========= ============== ============ ========== ===========================

The totals equal round 1's, since it is the only round.

ECO rounds at 1.15 GHz
----------------------

The 1.15 GHz level's rounds (``eco115/``) start from the 1.10 GHz revision, timed at 869.5 ps.
Setup at SS from each round's own timing; hold at SS and FF from ``make eco115_check`` on the
round's database (one session for each mode and corner; the start row from
``make eco115_outlook``). Vt swaps are those of the round; the cap counts instances added or
moved against the frozen base over both ECO levels.

=========== ====== ========= ========= ========= ========= ========= ============== ============ ========== ===========================
Round       Mode   Setup WNS Setup TNS Hold SS   Hold FF   Vt swaps  Resized/added/ Cap used     SLVT       Record
                                                                     moved
=========== ====== ========= ========= ========= ========= ========= ============== ============ ========== ===========================
eco (start) func   -32.4     -3,369.5  +23.4     +8.5      0         0 / 0 / 0      0%           3.9%       `eco115-outlook.rst`
eco (start) shift  +4,988.2  0         +27.5     +10.0     0         0 / 0 / 0      0%           3.9%       `eco115-outlook.rst`
round1      func   +5.8      0         +23.2     +2.1      1,384     0 / 0 / 0      0%           5.7%       `eco115/round1.rst`
round1      shift  +4,988.2  0         +27.7     +2.6      1,384     0 / 0 / 0      0%           5.7%       `eco115/round1.rst`
round2      func   +5.8      0         +23.2     +8.5      8         0 / 0 / 0      0%           5.6%       `eco115/round2.rst`
round2      shift  +4,988.2  0         +27.7     +10.0     8         0 / 0 / 0      0%           5.6%       `eco115/round2.rst`
=========== ====== ========= ========= ========= ========= ========= ============== ============ ========== ===========================

In total the two rounds swapped 1,392 cells (1,376 differ from the 1.10 GHz revision) and
added, moved or resized none: 0 of the 2,348 instances that the cap allows, over both ECO
levels. Round 2 is the last round; its database is the level's final database.

CI
--

``make ci`` ran in a clean clone of commit ``09ab3aa`` with an empty build folder and an empty
``HOME``, through ``.ci/run``, on 2026-12-26 from 16:15 to 16:51 UTC (2,157 s): 9 of 9 steps
passed (model, units, bench_signoff, xprop, place, place_repeat, early, check_place,
scan_flush). The step ``early_eco`` came later (commit ``376ed7e``) and was not in that run.
It ran again, the same way, in a clean clone of commit ``eacd832`` on 2026-12-26 from 22:32 to
23:12 UTC (2,399 s) beside the release build: 10 of 10 steps passed, ``early_eco`` among them.
With the step ``early_eco115`` added, it ran in a clean clone of commit ``ff7b6f1`` on
2026-12-27 from 10:09 to 10:54 UTC (2,721 s) beside a sign-off run and ``make views_eco115``:
11 of 11 steps passed. A second clean clone of the same commit, beside one sign-off run only,
took 2,724 s from 11:02 to 11:48 UTC, 11 of 11 passed; its output has a time on each line. The
new step took 108 s there (11:45:01 to 11:46:49). Against the run at ``eacd832`` (2,399 s,
beside the release build's ``make final`` at 4 threads), the same steps took 217 s longer in
sum under the heavier load, most of it in placement (23.6 minutes from the power grid's log to
the placement's, against 20.9), judged from the times of their log files.

With the compact derivative's steps added (its placement beside the base's in the step
``place``, then ``compact_floorplan``, ``compact_early`` and ``compact_check_place``), it ran in a
clean clone of commit ``f9ccbcc`` with an empty build folder and an empty ``HOME``, through
``.ci/run``, on 2026-12-27 from 21:42 to 22:16 UTC (2,044 s), beside the compact record build's
post-route stages and a rebuild of the base: 14 of 14 steps passed. The step ``place``, which
placed both, took 1,180 s (21:49:06 to 22:08:46); ``place_repeat`` found the base's placement
equal to the reference record; the three compact steps took 29, 87 and 10 s.
