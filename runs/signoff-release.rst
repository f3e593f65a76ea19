Sign-off of release 1.0: the 1.06 GHz base and the 1.10 GHz revision
=====================================================================

This record gives the release run, one ``make signoff`` that rebuilt both revisions from a clean
checkout, and before it the record and release runs of both levels on the third closure build,
which is the frozen base, and ECO round 1 on it.

The release run
---------------

One command in a clean clone of commit ``eacd832`` (RTL of ``6ad8f7b``, flow of ``68d7388``)
with an empty build folder outside the checkout, beside one CI run (22:32 to 23:12) and four
repeats of the placement's last steps (two at a time, 4 threads each, 23:03 to 23:47), and
alone on the machine after that::

    make signoff SIGNOFF_ARGS=--release

It ran from 2026-12-26 22:31 to 2026-12-27 03:20 UTC (17,337 s) and ended with make's
code 0. ``make signoff`` builds the base to GDS, then runs the two levels side by side
(``make -j 2 signoff_base signoff_eco``), each its steps in order:

=================== =================================== ================ ==================================================
Level               Step                                UTC              Result
=================== =================================== ================ ==================================================
both                ``make final``: synthesis to GDS    22:31 to 01:41   built, every stage anew
``visalia_icc``     ``check_final``                     01:41 to 01:55   pass
                    ``check_clock_tree``                                 pass
                    ``scan_flush_final``                                 pass
                    ``xprop``                                            pass
                    ``signoff_run`` (``--release``)     01:55 to 02:56   ``SIGNOFF PASS``, 28 passed, 6 N/A, 3,631 s
                    the level                                            ``signoff_base: 5 passed, 0 failed``
``visalia_icc_eco`` ``eco``: round 1, final stage       01:41 to 01:50   built
                    ``eco_check``                       01:50 to 02:11   pass
                    ``eco_check_final``                                  pass
                    ``eco_check_clock_tree``                             pass
                    ``eco_scan_flush``                                   pass
                    ``signoff_eco_run`` (``--release``) 02:11 to 03:20   ``SIGNOFF PASS``, 29 passed, 5 N/A, 4,094 s
                    the level                                            ``signoff_eco: 5 passed, 0 failed``
=================== =================================== ================ ==================================================

Stage times of ``make final`` at 4 threads: synthesis 2 min, floorplan and power grid 2 min,
placement 22 min, clock tree 6 min, global route 40 min, detailed route 56 min, post-route ECO
54 min (7 before routing, 47 in the router, no router stop), fill 4 min, final 4 min. Each
sign-off run had 7 cores (``SIGNOFF_CORES``). The machine's used memory peaked at 37.3 GB of
47 GB (sampled every 30 s), with both sign-off runs at work.

The release build equals the frozen base. Its final netlist and DEF are byte-equal to the third
build's, its SPEF differs only in the ``*DATE`` line, and its GDS only in the dates of its 233
library and structure headers (``scripts/gds_compare.py``). The same holds for the ECO
revision's final netlist, DEF, SPEF and GDS against ECO round 1 of the third build, and the
round summary is equal line for line. So the figures of both release runs equal those of the
runs below: the base's ``figures`` line is the same to the last digit
(``release/make-signoff-base.txt`` against ``release/base-release.txt``), and so is the ECO
level's (``release/make-signoff-eco.txt`` against ``release/eco-release.txt``). Those two files
hold the check lines of the release run; ``lock`` is not applicable in a clone, as below, and
its line is reworded there.

After the release run, ``make -j2 views`` in the same clone (at commit ``091101e``, whose only
change is to ``make views``) wrote both revisions' views in 812 s, from 03:30 to 03:44 UTC,
and its checks passed (GDS digest, 1,928 signal ports in LEF, pin order and netlist, for each
revision). Each view equals the one that the third build gave (``doc/integration.rst``): LEF,
netlists, the Liberty of SS, TT and FF, SDC of both modes and the pin order byte for byte, the
SPEF but for its date line, and the GDS but for its header dates.

The runs on the third closure build
-----------------------------------

Every run was ``signoff run`` as ``make signoff_run`` or ``make signoff_eco_run`` calls it, in a
clone of this repository at commit ``e7287ac`` (RTL of ``6ad8f7b``, flow of ``68d7388``), on
2026-12-26, at the machine's cores.

The build
~~~~~~~~~

The build folder began empty in a clean clone: ``make final`` of the first closure build ran
synthesis to detailed route there at flow commit ``7755325``. Those stages' inputs are the same
at ``68d7388``, as their content hashes show, so make kept them. ``make final`` at ``68d7388``
then redid the post-route ECO (with the clock leaf split), fill and final stages in a copy of
that folder (``closure.rst``, third build). ``make eco`` then ran round 1 (``eco/round1.rst``).
A fourth build, ``make final`` alone in a clean clone with an empty folder, is compared in
``closure.rst``; no sign-off run was made on it.

The project's own steps
~~~~~~~~~~~~~~~~~~~~~~~

The steps of ``make signoff`` other than the sign-off runs, on the same folder, each a make call,
from 19:05 to 19:49 UTC beside the base's record run:

======================== ====== ====== ===========================================================
Step                     Result Time   Content
======================== ====== ====== ===========================================================
``check_final``          pass   61 s   floorplan rules on the final database
``check_clock_tree``     pass   878 s  insertion, skew and slew at SS, TT and FF in both modes
                                       (``closure3/clock_tree.txt``): worst register 325.4 ps at SS
``scan_flush_final``     pass   71 s   8 chains, 12,633 scan flops of the final netlist flushed
``xprop``                pass   1 s    four-state run after reset on the RTL
``eco``                  pass   3 s    the ECO database was up to date (round 1, 17:29 to 17:36)
``eco_check``            pass   351 s  the ECO caps (``eco/round1.rst``)
``eco_check_final``      pass   83 s   floorplan rules on the ECO database
``eco_check_clock_tree`` pass   820 s  the tree at SS, TT and FF in both modes, at 909.1 ps
``eco_scan_flush``       pass   80 s   8 chains of the ECO netlist flushed
======================== ====== ====== ===========================================================

The sign-off runs
~~~~~~~~~~~~~~~~~

========================== ============= ================= ======= ==================================
Level                      Flags         UTC               Wall    Verdict
========================== ============= ================= ======= ==================================
``visalia_icc``            ``--record``  19:06 to 20:07    3,643 s ``SIGNOFF PASS``, 27 passed, 7 N/A
``visalia_icc_eco``        ``--record``  19:53 to 20:59    3,962 s ``SIGNOFF PASS``, 28 passed, 6 N/A
``visalia_icc``            ``--release`` 20:07 to 21:09    3,701 s ``SIGNOFF PASS``, 28 passed, 6 N/A
``visalia_icc_eco``        ``--release`` 21:03 to 21:50    2,787 s ``SIGNOFF PASS``, 29 passed, 5 N/A
========================== ============= ================= ======= ==================================

The check lines are in ``release/``. ``signoff`` refuses ``--record`` and ``--release`` in one
run, so each level has a record run and then a release run. The not-applicable checks: ``lock``
(the clone has no locked copy beside it; CI's run of ``lock`` in ``make ci`` compares the
project's copy), ``frozen`` on the base (it freezes nothing), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view), ``levels`` (no hardened block), ``faults`` (none
listed), and ``record`` in a record run (it writes ``runs/signoff.csv``). The ECO level's
``frozen`` check passed: logic, ports, pins, pin order, outline and clock tree as the base's,
with ``equiv`` proving the ECO netlist equal to the frozen one. Its ``power`` workload runs the
core clock at 909.1 ps.

A first ECO-level record run, started beside the base's record run and the fourth build's
post-route ECO stage, was killed by the kernel for memory after 600 s; it was started again
once that stage had ended.

Figures
~~~~~~~

====================================== ======================== ========================
Figure                                 ``visalia_icc``          ``visalia_icc_eco``
====================================== ======================== ========================
Core clock period                      943.4 ps                 909.1 ps
Setup slack, func, SS / TT / FF        +2.5 / +161.1 / +233.1   +6.0 / +144.9 / +217.0
                                       ps                       ps
Hold slack, SS / TT / FF (both modes)  +23.2 / +16.5 / +8.5 ps  +23.2 / +16.5 / +8.5 ps
Setup slack, shift, SS                 +4,988.2 ps              +4,988.2 ps
Clock-pin slew at TT                   47.7 ps (limit 60)       47.7 ps (limit 60)
Port skew, ``clk``, SS                 40.0 ps (limit 47.2)     40.0 ps (limit 45.5)
Static IR drop, VDD / VSS              1.83% / 1.81%            1.87% / 1.85%
                                       (limit 3%)
Power (workload, TT)                   106.0 mW                 108.1 mW
Wire length                            841,881 um               841,881 um
Placed cells                           78,278                   78,278 (1,344 resized)
Hit latency, hit burst                 5 and 68 cycles          5 and 68 cycles
Lines, branches covered                99.7%, 98.4%             99.7%, 98.4%
Mutants caught (all, control)          90%, 95%                 90%, 95%
====================================== ======================== ========================

The two levels read the same figures where the ECO changes nothing: hold, the clock tree and the
wires. The ECO raises power by 2.1 mW (2.0%), nearly all of it from the faster clock (leakage
rose from 1.54 to 1.55 mW), and the worst drop by 0.04 points on each rail.
