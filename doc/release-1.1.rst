Visalia-ICC release 1.1
=======================

Release 1.1 adds a third revision of the connection-context cache ``visalia_icc``: the
1.15 GHz revision for the faster bin, reached by timing ECO rounds on the 1.10 GHz revision's
routed database. The 1.06 GHz base and the 1.10 GHz revision of release 1.0 stay as they are,
with the same pins, and keep signing off.

Contents
--------

============================== ===============================================================
Item                           Where
============================== ===============================================================
RTL                            ``rtl/``, one module per file; RTL freeze at commit ``6ad8f7b``
Specification                  ``doc/plan.rst`` and ``doc/interface.rst``
Reference model and benches    ``model/``, ``tb/``, ``tests/``; ``make ci`` runs the CI set
Constraints                    ``constraints/`` (base), ``constraints/eco/`` (1.10 GHz),
                               ``constraints/eco115/`` (1.15 GHz)
Flow to GDS                    ``flow/``; ``make final`` builds the base's frozen database
ECO rounds                     ``eco/``; ``make eco`` builds the 1.10 GHz database, ``make
                               eco115`` the 1.15 GHz one; round notes in ``runs/eco/`` and
                               ``runs/eco115/``
Sign-off configurations        ``signoff/visalia_icc.toml``, ``signoff/visalia_icc_eco.toml``
                               and ``signoff/visalia_icc_eco115.toml``
Hand-off views                 ``make views``: ``build/views/base``, ``build/views/eco`` and
                               ``build/views/eco115`` (``doc/integration.rst``)
Run records                    ``runs/``, with ``runs/README.rst`` as their index
============================== ===============================================================

The views are built, not committed: ``make views`` writes them from the databases that ``make``
builds from the committed files.

What is new
-----------

- The level ``visalia_icc_eco115``: ``clk`` at 869.5 ps and ``lite_clk`` at 1,739.0 ps, setup
  uncertainty 26.1 and 52.2 ps, hold 8 ps; its limits are the 1.10 GHz level's otherwise.
- Two ECO rounds on the 1.10 GHz revision (``runs/eco115/``): round 1 swaps 1,384 cells to
  SLVT on the paths that fail setup (WNS -32.4 to +5.8 ps at SS); round 2 swaps 8 of them back
  on hold paths that round 1 shortened (hold at FF +2.1 to +8.5 ps). No instance is added,
  moved or resized. SLVT share 5.6%.
- ``make signoff`` signs off the three levels side by side, with at most two sign-off runs at
  once (``scripts/signoff_slot.sh``).
- ``make views`` writes the 1.15 GHz revision's views into ``build/views/eco115``.
- CI runs ``signoff run --early`` for the new level on CI's placement.

Building
--------

``make signoff`` from a clean checkout with an empty build folder builds the base to GDS, then
runs the three levels side by side. The base and the 1.10 GHz level start their sign-off runs
first and their own checks after them; the 1.15 GHz level builds its rounds on the 1.10 GHz
revision, runs its caps and own checks, and takes the sign-off slot that the first finished
run frees. At most two sign-off runs work at once (``scripts/signoff_slot.sh``): one holds 14
to 20 GB, and the machine has 47 GB. The release run (``runs/signoff-1.1.rst``) took
14,125 s (3 hours 55 minutes) on the machine alone: 9,361 s for the final database at 4
threads, then 4,764 s for the three levels. ``make views``
then writes the three revisions' views. The tools that the build needs are listed in the
README; ``signoff`` is one of them.

Sign-off
--------

The three levels were signed off by one ``make signoff SIGNOFF_ARGS=--record`` at commit
``9faaee3``, on a build whose databases equal release 1.0's, and then by the release run, one
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit ``b9466ba`` with an empty
build folder, from 12:56 to 16:52 UTC on 2026-12-27, which rebuilt all three revisions equal to
the record build (netlists and DEFs byte-equal, SPEF and GDS but for dates) and ended with
make's code 0 (``runs/signoff-1.1.rst``):

========================== ========================== ========================== ==========================
Run                        1.06 GHz base              1.10 GHz revision          1.15 GHz revision
                           (``visalia_icc``)          (``visalia_icc_eco``)      (``visalia_icc_eco115``)
========================== ========================== ========================== ==========================
``signoff run --record``   ``SIGNOFF PASS``, 28       ``SIGNOFF PASS``, 29       ``SIGNOFF PASS``, 29
                           passed, 3,608 s            passed, 3,654 s            passed, 3,472 s
Own steps                  all passed                 all passed                 all passed
``signoff run --release``  release 1.0's: ``SIGNOFF   release 1.0's: ``SIGNOFF   ``SIGNOFF PASS``, 30
                           PASS``, 28 passed          PASS``, 29 passed          passed, 3,469 s
Release run, ``--release`` ``SIGNOFF PASS``, 28       ``SIGNOFF PASS``, 29       ``SIGNOFF PASS``, 29
                           passed, 2,242 s            passed, 2,396 s            passed, 2,479 s
========================== ========================== ========================== ==========================

Release 1.0's runs of the first two levels, ``--record``, ``--release`` and its release run,
are in ``runs/signoff-release.rst``.

Known limits
------------

The limits of release 1.0 (``doc/release-1.0.rst``) hold for every revision: the SRAM macros'
typical views and empty layouts, the one extraction corner, the timing models without derates,
no LVS deck and no antenna rules in the kit, the scan chain order, the early SRAM clock branch,
the placement flips between builds, the four surviving mutants and the cell count. Release 1.1
adds these:

================================ ==============================================================
Limit                            What it means for a user
================================ ==============================================================
Memory of ``make signoff``       The release run peaked at 40.9 GB of the machine's 47 GB, with
                                 two sign-off runs and the base's own checks at work. On a
                                 smaller machine, ``SIGNOFF_SLOTS=1`` runs one sign-off run at
                                 a time, which makes the levels take longer; that setting was
                                 not run.
Lock in a clone                  In a clone with no locked copy of the limits beside it, the
                                 ``lock`` check is not applicable, so the release run counts
                                 one pass fewer per level than the record run.
Margins at 1.15 GHz              Setup at SS is +5.8 ps, with the hash loop at +5.9 ps
                                 (``runs/eco115/outlook-final.txt``); the port skew of ``clk``
                                 is 40.0 ps against a limit of 43.5 ps, 5% of the period, which
                                 the same tree would reach at a period of 800 ps.
Hold after swaps                 Threshold swaps for setup shorten hold paths through the same
                                 cells. Round 2 restored hold at FF to +8.5 ps by swapping 8
                                 cells back; a top that times the block flat should expect the
                                 same few paths (``req_data[218]``, ``lreq`` to ``lrdata``) to
                                 be its tightest.
Power at 1.15 GHz                110.8 mW on the workload at TT, 4.6% over the base's; leakage
                                 1.56 mW at TT (2.2, 3.9 and 5.6% SLVT in the three revisions).
                                 The limits set no power bar.
================================ ==============================================================
