Sign-off of release 1.2: four levels
====================================

This record gives the release 1.2 run: one ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout with an empty build folder, which built the 1.06 GHz base and the compact
derivative from RTL to GDS side by side, rebuilt the 1.10 GHz and 1.15 GHz revisions on the
base, and signed off all four levels. The derivative's record run is in
``compact/build3-space/`` and ``compact/trials.rst``; the released revisions' record runs are
in ``signoff-1.1.rst``.

The release run
---------------

One command in a clean clone of commit ``0487657`` with an empty build folder outside the
checkout::

    make signoff SIGNOFF_ARGS=--release

It started at 2026-12-29 02:32:45 UTC. Beside it ran, in the main checkout, ``make
views_compact`` and ``make compact_pictures`` on the record build (02:28 to 02:37) and, at about
03:08, four short sessions that listed every instance's orientation in four placement and
clock-tree databases (about 2 minutes). Nothing else ran.

It ended at 08:09:21 UTC (20,197 s, 5 hours 37 minutes) with make's code 0 and the line
``signoff: levels signoff_base signoff_eco signoff_eco115 signoff_compact, make rc 0, 20197 s``
(``release/make-signoff-release12.txt``). Every level's ``--release`` verdict is ``SIGNOFF
PASS``, every own step of each level passed, and ``release11_equal`` found its 12 digests equal
to release 1.1's.

Each level's steps, from the files they wrote and make's lines:

======================== ========================================== ================ =============================================
Level                    Step                                       UTC              Result
======================== ========================================== ================ =============================================
base                     ``make final``: synthesis to GDS           02:32 to 05:12   built, every stage anew
``visalia_icc``          ``signoff_run`` (``--release``)            05:12 to 05:57   ``SIGNOFF PASS``, 28 passed, 6 N/A, 2,676 s
                         ``check_final``, ``check_clock_tree``,     05:57 to 06:12   pass
                         ``scan_flush_final``, ``xprop``
                         the level                                                   ``signoff_base: 5 passed, 0 failed``
``visalia_icc_eco``      ``eco``: round 1, final stage              05:12 to 05:19   built
                         ``signoff_eco_run`` (``--release``)        05:19 to 05:57   waiting for a slot
                                                                    05:57 to 06:48   ``SIGNOFF PASS``, 29 passed, 5 N/A, 3,008 s
                         ``eco_check``, ``eco_check_final``,        06:48 to 07:05   pass
                         ``eco_check_clock_tree``,
                         ``eco_scan_flush``
                         the level                                                   ``signoff_eco: 5 passed, 0 failed``
``visalia_icc_eco115``   ``eco115``: rounds 1 and 2, final stage    05:19 to 05:32   built
                         ``eco115_check``, ``eco115_check_final``,  05:32 to 05:52   pass
                         ``eco115_check_clock_tree``,
                         ``eco115_scan_flush``
                         ``signoff_eco115_run`` (``--release``)     05:52 to 06:48   waiting for a slot
                                                                    06:48 to 07:31   ``SIGNOFF PASS``, 29 passed, 5 N/A, 2,578 s
                         the level                                                   ``signoff_eco115: 5 passed, 0 failed``
``visalia_icc_compact``  ``compact_grt``: synthesis to global       02:32 to 03:20   built, every stage anew
                         route
                         ``compact_route_space`` (one slot):        03:20 to 04:24   detailed route, 0 violations
                         detailed route, ECO round 1,               04:26 to 05:31   round 1 built
                         ECO round 2,                               05:33 to 07:08   round 2 built, one router stop (below)
                         trunk spacing stage                        07:08 to 07:31   clean in the second attempt
                         ``compact_final``: fill and final stage    07:31 to 07:37   built
                         ``compact_signoff_run`` (``--release``)    07:37 to 08:09   ``SIGNOFF PASS``, 28 passed, 6 N/A, 1,894 s
                         ``compact_check_final``,                   07:37 to 07:51   pass
                         ``compact_check_clock_tree``,
                         ``compact_scan_flush``, ``compact_xprop``
                         the level                                                   ``signoff_compact: 5 passed, 0 failed``
all four                 ``release11_equal``                        08:09            12 digests equal to release 1.1's
======================== ========================================== ================ =============================================

Stage times of the base's ``make final`` at 4 threads (detailed route 8), beside the
derivative's: synthesis 2 min, floorplan and power grid 2 min, placement 17 min, clock tree
6 min, global route 31 min, detailed route 50 min, post-route ECO 42 min (no router stop), fill
2 min, final 3 min; the final database at 05:09 and GDS at 05:12. The derivative's, in the same
hours: placement 17 min, clock tree 5 min, global route 23 min, detailed route 64 min, post-route
ECO round 1 64 min. Its second round's first attempt stopped on DRT-1231 (no access point on the ``SE`` pin of
``u_pipe.s0_data[499]``) after 46 min, and the stage's second attempt, with that pin's net
routed anew, went on from 06:22. The two detailed routes ran side by side at 8 threads each on
the machine's 15 cores.

The derivative's detailed route, both post-route ECO rounds and the trunk spacing stage held
one slot from 03:20 to 07:31, so the three released levels' sign-off runs shared the other and
waited for it (05:19 to 05:57 and 05:52 to 06:48).

Memory. The machine's used memory, sampled every 30 s, peaked at 43.4 GB of 47 GB at 05:18,
with the base's sign-off run, the derivative's first post-route ECO round (17.5 GB), the 1.10 GHz
round and the 1.15 GHz rounds at work. Nothing was killed.

The released revisions
----------------------

The base's synthesized netlist and global-placement database are byte-equal to release 1.1's.
Its clock-tree database held one cell in the other orientation (``_121823_``, ``OAI21xp5``,
R180 against release 1.1's MX), the tie of ``optimize_mirroring`` that ``closure.rst`` describes;
as in release 1.0's release build, the later stages undid it: the global-route and
detailed-route summaries equal release 1.1's line for line, the detailed route's SPEF equals it
but for ``*DATE``, and the final netlist and DEF are byte-equal. ``make release11_equal`` found the base's, the 1.10 GHz and the 1.15 GHz revisions' final netlists, DEFs, SPEF files (without their date) and GDS files (without dates) equal to release 1.1's: 12 digests.

The base's and the 1.10 GHz revision's ``figures`` lines equal those of release 1.1's release
run to the last digit (``release/release12-base.txt`` against ``release/release11-base.txt``,
``release/release12-eco.txt`` against ``release/release11-eco.txt``). The same holds for the 1.15 GHz revision (``release/release12-eco115.txt`` against ``release/release11-eco115.txt``); each ``record`` check found its 20 items within 2% of ``signoff.csv``.

The derivative
--------------

The derivative's synthesized netlist and global-placement database are byte-equal to those of
its record build. Its placement is not: three scan flops took the other orientation
(``u_pipe.s0_data[45]``, ``u_pipe.s1_data[51]`` and ``u_pipe.s1_data[56]``, ``SDFHx1``, MX
against R180), and the later stages then differ: after global route 77,988 cells against 78,019,
setup -2.5 ps at SS against -0.7 ps, 0 overflow; after detailed route 0 violations, setup
-113.0 ps at SS and hold -8.1 ps at FF (record build -119.1 and -6.5 ps); after the first ECO
round setup -90.2 ps, hold -1.1 ps at FF, one net with a load slew over 320 ps (407.4 ps).
The second ECO round (05:33 to 07:08 UTC, with the stop above) split no leaf, buffered 10 slew
nets, added 50 hold buffers and routed 402 nets again: worst load slew 259.8 ps, hold +10.0 ps
at FF, setup -89.8 ps at SS. The trunk spacing stage (07:08 to 07:31) added 34 shapes on five
trunks (``clk`` 23, ``lite_clk`` 4, two upper tree nets 3 each, one 1), found 58 markers beside
the trunks and routed 15 nets again in its first attempt, and found 0 in its second. The fill
stage swapped 1,096 cells to SLVT with the 2 ps margin: 78,554 cells, 2,360 SLVT (3.0%). Its own
summary after the swaps reads setup -1,000.2 ps at SS (TNS -10,012,034 ps) in the same session,
the reading that the first record build's fill stage also gave (-1,086.7 ps) and that is not
traced; the final stage's fresh session on its database reads setup +2.7 ps at SS, hold +4.6 ps
at FF; the sign-off run below reads +2.7 ps and +3.9 ps.
Its ``--release`` run (07:37 to 08:09, ``release/release12-compact.txt``) ended ``SIGNOFF PASS``,
28 passed; ``record`` found its 20 items within 2% of the record run's figures; ``routing`` 6 of
6. Against the record run (``compact/build3-space/``): setup at SS +2.7 ps against +0.037 ps
(``laddr[7]`` to ``lrdata[11]``), hold at FF +3.9 ps against +4.5 ps (``req_data[145]`` to
``u_pipe.s0_data[145]``), 105.7 mW both, static drop 1.81% on each rail both, clock-pin slew at
TT 41.6 ps both, wire length 891,600 against 890,734 um. Its own clock-tree check read the
registers' insertion at SS min 243.1, mean 277.6, max 301.0 ps, skew 57.8 ps (record build max
299.2 ps, skew 67.7 ps).
