Sign-off of release 1.1: three levels
=====================================

This record gives the sign-off runs of release 1.1: the 1.06 GHz base (``visalia_icc``), the
1.10 GHz revision (``visalia_icc_eco``) and the new 1.15 GHz revision (``visalia_icc_eco115``),
all three from one ``make signoff SIGNOFF_ARGS=--record``, and the release 1.1 run, one
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with an empty build folder, which
rebuilt and signed off all three.

The release run
---------------

One command in a clean clone of commit ``b9466ba`` with an empty build folder outside
the checkout, alone on the machine::

    make signoff SIGNOFF_ARGS=--release

It ran from 2026-12-27 12:56:27 to 16:51:52 UTC (14,125 s, 3 hours 55 minutes) and ended with
make's code 0: ``make final`` took 9,361 s, and the three levels 4,764 s after it. Each level's
steps, from the files they wrote and make's lines (``release/make-signoff-release11.txt``):

======================== ========================================== ================ =============================================
Level                    Step                                       UTC              Result
======================== ========================================== ================ =============================================
all three                ``make final``: synthesis to GDS           12:56 to 15:32   built, every stage anew
``visalia_icc``          ``signoff_run`` (``--release``)            15:32 to 16:10   ``SIGNOFF PASS``, 28 passed, 6 N/A, 2,242 s
                         ``check_final``, ``check_clock_tree``,     16:10 to 16:20   pass
                         ``scan_flush_final``, ``xprop``
                         the level                                                   ``signoff_base: 5 passed, 0 failed``
``visalia_icc_eco``      ``eco``: round 1, final stage              15:32 to 15:38   built
                         ``signoff_eco_run`` (``--release``)        15:38 to 16:18   ``SIGNOFF PASS``, 29 passed, 5 N/A, 2,396 s
                         ``eco_check``, ``eco_check_final``,        16:18 to 16:34   pass
                         ``eco_check_clock_tree``,
                         ``eco_scan_flush``
                         the level                                                   ``signoff_eco: 5 passed, 0 failed``
``visalia_icc_eco115``   ``eco115``: rounds 1 and 2, final stage    15:38 to 15:50   built
                         ``eco115_check``, ``eco115_check_final``,  15:50 to 16:04   pass
                         ``eco115_check_clock_tree``,
                         ``eco115_scan_flush``
                         ``signoff_eco115_run`` (``--release``)     16:04 to 16:10   waiting for a slot
                                                                    16:10 to 16:52   ``SIGNOFF PASS``, 29 passed, 5 N/A, 2,479 s
                         the level                                                   ``signoff_eco115: 5 passed, 0 failed``
======================== ========================================== ================ =============================================

Stage times of ``make final`` at 4 threads: synthesis 3 min, floorplan and power grid 5 min,
placement 22 min, clock tree 6 min, global route 39 min, detailed route 44 min, post-route ECO
36 min (no router stop), fill 2 min, final 2 min. Release 1.0's release run took 3 hours 10
minutes for the same stages beside a CI run and placement repeats; this one ran alone. Each
sign-off run had 7 cores (``SIGNOFF_CORES``). The machine's used memory, sampled every 30 s,
was at most 19.3 GB during ``make final``, between 8.9 and 38.9 GB with two sign-off runs and
the 1.15 GHz level's rounds and checks at work (15:33 to 16:10), and peaked at 40.9 GB of 47 GB
at 16:14, with two sign-off runs and the base's own checks; with one sign-off run (16:34 on) it
stayed under 20.7 GB.

Every level's ``--release`` verdict is ``SIGNOFF PASS``, and each ``record`` check found its 20
items within 2% of ``runs/signoff.csv``. ``lock`` is not applicable in a clone with no locked
copy of the limits beside it, so each level counts one pass fewer than in the record run; its
line is reworded in the excerpts. Each level's ``figures`` line equals that of its record run
to the last digit. The check lines are in ``release/release11-base.txt``,
``release/release11-eco.txt`` and ``release/release11-eco115.txt``.

The release build equals the record build (below, a copy of release 1.0's build with the ECO
levels added), compared file by file:

======================= ========== ========== ============= =================== ===============
Database                Netlist    DEF        Round summary SPEF                GDS
======================= ========== ========== ============= =================== ===============
Base, ``6_final``       byte-equal byte-equal n/a           equal but ``*DATE`` equal but dates
1.10 GHz round 1        byte-equal n/a        equal         equal but ``*DATE`` n/a
1.10 GHz ``final``      byte-equal byte-equal n/a           equal but ``*DATE`` equal but dates
1.15 GHz rounds 1 and 2 byte-equal n/a        equal         equal but ``*DATE`` n/a
1.15 GHz ``final``      byte-equal byte-equal n/a           equal but ``*DATE`` equal but dates
======================= ========== ========== ============= =================== ===============

The GDS files were compared with ``scripts/gds_compare.py`` (233, 247 and 249 dated headers
left out). The flow stages' summaries, from the clock tree to the final stage, are equal line
for line. The databases (``.odb``) themselves are not byte-equal: the placement database
differs in 3 bytes (the global-placement database is byte-equal, as in release 1.0's release
run), the clock-tree database is byte-equal again, and from global route on each database
differs in 118 to 144 bytes within one short stretch of the file. What those bytes hold was not
traced; the netlists, DEFs, parasitics and GDS written from them are equal, and so are the
sign-off figures. Release 1.0's release build had equal netlists and DEFs too, with database
files that differed from the third build's in far more bytes.

After the release run, ``make -j2 views`` in the same clone (commit ``b9466ba``) wrote the three
revisions' views in 907 s, from 16:53 to 17:08 UTC, and its checks passed for each (GDS digest,
1,928 signal ports in LEF, pin order and netlist; 2,752 timing arcs and 24,805.176 um2 in each
Liberty view). Against the views built before from the record build (release 1.0's for the base
and the 1.10 GHz revision, ``views/eco115.txt`` for the 1.15 GHz revision), the LEF, the three
Liberty views, both netlists, the pin order and both SDC files of every revision are
byte-equal; the SPEF files differ only in ``*DATE`` and the GDS only in header dates.



The build
---------

The build folder holds a copy of the release 1.0 build's flow stages (a clean clone of commit
``eacd832`` with an empty build folder, ``signoff-release.rst``), whose final database equals
the frozen base. In it, at commit ``2d12f54``:

- ``make eco`` rebuilt the 1.10 GHz revision, since ``eco/round.tcl`` now takes the level's SDC
  from the environment (default ``constraints/eco/func.sdc``). Round 1's database and netlist,
  and the final database, DEF and netlist are byte-equal to release 1.0's; the final SPEF
  differs only in its ``*DATE`` line and the GDS only in the dates of its headers
  (``scripts/gds_compare.py``). The round's summary is equal line for line.
- ``make eco115`` ran the 1.15 GHz rounds (``eco115/round1.rst``, ``eco115/round2.rst``) on it.

No stage ran again during the sign-off run below: every database was up to date.

The record run
--------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``9faaee3``, from 2026-12-27 08:58:24 to
10:57:18 UTC (7,132 s for the three levels), with make's code 0. The three levels ran side by
side (``make -j 3``), and the sign-off runs shared two slots (``scripts/signoff_slot.sh``):

======================== ========================================== ================ =============================================
Level                    Step                                       UTC              Result
======================== ========================================== ================ =============================================
``visalia_icc``          ``signoff_run`` (``--record``)             08:58 to 09:59   ``SIGNOFF PASS``, 28 passed, 6 N/A, 3,608 s
                         ``check_final``, ``check_clock_tree``,     09:59 to 10:16   pass
                         ``scan_flush_final``, ``xprop``
                         the level                                                   ``signoff_base: 5 passed, 0 failed``
``visalia_icc_eco``      ``signoff_eco_run`` (``--record``)         08:58 to 09:59   ``SIGNOFF PASS``, 29 passed, 5 N/A, 3,654 s
                         ``eco_check``, ``eco_check_final``,        09:59 to 10:23   pass
                         ``eco_check_clock_tree``,
                         ``eco_scan_flush``
                         the level                                                   ``signoff_eco: 5 passed, 0 failed``
``visalia_icc_eco115``   ``eco115_check``, ``eco115_check_final``,  08:58 to 09:24   pass
                         ``eco115_check_clock_tree``,
                         ``eco115_scan_flush``
                         ``signoff_eco115_run`` (``--record``)      09:24 to 09:59   waiting for a slot
                                                                    09:59 to 10:57   ``SIGNOFF PASS``, 29 passed, 5 N/A, 3,472 s
                         the level                                                   ``signoff_eco115: 5 passed, 0 failed``
======================== ========================================== ================ =============================================

The own steps' times are from the files they wrote; make prints each level's lines only when
the level ends. Each sign-off run had 7 cores (``SIGNOFF_CORES``). The machine's used memory,
sampled every 30 s, peaked at 37.7 GB of 47 GB at 09:05, with two sign-off runs and the
1.15 GHz level's caps sessions at work; with the two sign-off runs alone (09:25 to 09:58) it lay
between 23.4 and 37.5 GB, and from 09:59 on, with one sign-off run, the other levels' own steps,
a CI run and ``make views_eco115``, between 10.0 and 25.4 GB. The largest process, a sign-off
run's own, held up to 11.7 GB during the two runs. A third run at once would have
needed about 14 to 20 GB more, which the machine does not have; hence the slots.

The base's and the 1.10 GHz level's figures are those of their release 1.0 records to the last
digit: ``runs/signoff.csv`` kept its 36 rows for them unchanged, and gained 18 rows for
``visalia_icc_eco115``. ``lock`` now passes at every level (3 of 3 items), since the project's
copy of the locked limits is compared with the locked one; in release 1.0's record runs it was
not applicable. The check lines of the 1.15 GHz level's run are in ``release/eco115-record.txt``,
and the step lines of all three in ``release/make-signoff-record.txt``.

The 1.15 GHz level's release bars
---------------------------------

On the same build, ``signoff run signoff/visalia_icc_eco115.toml -j 7 --release`` at commit
``dbfc1d2``, from 11:08 to 12:06 UTC (3,469 s), beside a CI run until 11:48, ended
``SIGNOFF PASS`` (30 passed, 4 N/A): its ``record`` check found all 20 items within 2% of the
rows that the record run wrote, and its ``figures`` line equals the record run's. The check
lines are in ``release/eco115-release.txt``. This is the level alone; the release run above
signed off all three from a clean checkout.

The 1.15 GHz level
------------------

The level's ``frozen`` check passed against the 1.10 GHz revision as its start: logic, ports,
pins, pin order, outline and clock tree unchanged, with ``cells_resized`` = 1,376 (the cells
whose flavour differs from the 1.10 GHz revision's), ``cells_added``, ``cells_removed``,
``cells_moved`` and ``nets_rerouted`` all 0. ``equiv`` proved its netlist equal to the 1.10 GHz
revision's. Its ``power`` workload ran the core clock at 869.5 ps.

Figures
~~~~~~~

========================================= ======================== ======================== ========================
Figure                                    ``visalia_icc``          ``visalia_icc_eco``      ``visalia_icc_eco115``
========================================= ======================== ======================== ========================
Core clock period                         943.4 ps                 909.1 ps                 869.5 ps
Setup slack, func, SS / TT / FF (ps)      +2.5 / +161.1 / +233.1   +6.0 / +144.9 / +217.0   +5.8 / +131.8 / +196.7
Hold slack, SS / TT / FF, both modes (ps) +23.2 / +16.5 / +8.5     +23.2 / +16.5 / +8.5     +23.2 / +16.5 / +8.5
Setup slack, shift, SS                    +4,988.2 ps              +4,988.2 ps              +4,988.2 ps
Worst setup path at SS                    ``s1_kind`` to           ``s1_kind`` to           AES ``busy`` to
                                          ``plru_bits``            ``plru_bits``            ``u_back.data_in[11]``
Port skew, ``clk``, SS (limit)            40.0 ps (47.2)           40.0 ps (45.5)           40.0 ps (43.5)
Clock-pin slew at TT                      47.7 ps (limit 60)       47.7 ps                  47.7 ps
Worst data slew at SS (limit 320 ps)      269.1 ps                 269.1 ps                 269.2 ps
Static IR drop, VDD / VSS (limit 3%)      1.83% / 1.81%            1.87% / 1.85%            1.92% / 1.90%
Power, workload at TT                     106.0 mW                 108.1 mW                 110.8 mW
Leakage at TT                             1.536 mW                 1.549 mW                 1.563 mW
Macro power                               80.8 mW                  81.9 mW                  83.4 mW
SLVT share                                2.2%                     3.9%                     5.6%
Placed cells                              78,278                   78,278                   78,278
Hit latency, hit burst                    5 and 68 cycles          5 and 68 cycles          5 and 68 cycles
========================================= ======================== ======================== ========================

The power grows with the clock, since the workload runs at each level's period; most of it is
the macros' assumed power per access. Leakage at TT grows by 0.9% from the 1.10 GHz revision for
1.7 points more SLVT. The drop grows by 0.05 points on each rail. The port skew of ``clk`` is
the same tree's 40.0 ps at every level; its limit, a share of the period, leaves 3.5 ps at
1.15 GHz.

CI
--

``make ci`` through ``.ci/run``, in a clean clone of commit ``ff7b6f1`` with an empty build
folder and an empty ``HOME``, from 10:09 to 10:54 UTC (2,721 s), beside the 1.15 GHz level's
sign-off run and ``make views_eco115``: 11 of 11 steps passed, ``early_eco115`` among them.
