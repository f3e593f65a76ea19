Visalia-ICC release 1.2
=======================

Release 1.2 adds the compact derivative of the connection-context cache ``visalia_icc`` (level
``visalia_icc_compact``): the same RTL, synthesis netlist, constraints, clocks, modes, ports and
pin sides in 80% of the die, 165.294 x 261.63 um (43,246 um2), for a smaller slot, signed off
at 1.06 GHz against every base target. The three revisions of release 1.1 (the 1.06 GHz base,
the 1.10 GHz and the 1.15 GHz revisions) stay as they are and keep signing off.

Contents
--------

============================== ===============================================================
Item                           Where
============================== ===============================================================
RTL                            ``rtl/``, one module per file; RTL freeze at commit ``6ad8f7b``
Specification                  ``doc/plan.rst`` (section "Compact floorplan" for the
                               derivative) and ``doc/interface.rst``
Reference model and benches    ``model/``, ``tb/``, ``tests/``; ``make ci`` runs the CI set
Constraints                    ``constraints/`` (base and derivative), ``constraints/eco/``
                               (1.10 GHz), ``constraints/eco115/`` (1.15 GHz)
Flow to GDS                    ``flow/``; ``make final`` builds the base's frozen database;
                               ``flow/compact/`` holds the derivative's floorplan, power grid,
                               clock-tree and trunk spacing scripts, its settings and its make
                               file; ``make compact_final`` builds it into ``build/compact``
ECO rounds                     ``eco/``; ``make eco`` builds the 1.10 GHz database, ``make
                               eco115`` the 1.15 GHz one
Sign-off configurations        ``signoff/visalia_icc.toml``, ``signoff/visalia_icc_eco.toml``,
                               ``signoff/visalia_icc_eco115.toml`` and
                               ``signoff/visalia_icc_compact.toml``
Hand-off views                 ``make views``: ``build/views/base``, ``build/views/eco``,
                               ``build/views/eco115`` and ``build/views/compact``
                               (``doc/integration.rst``)
Run records                    ``runs/``, with ``runs/README.rst`` as their index; the
                               derivative's in ``runs/compact/``
============================== ===============================================================

The views are built, not committed: ``make views`` writes them from the databases that ``make``
builds from the committed files.

What is new
-----------

- The level ``visalia_icc_compact``, whose limits are the base's with the die at most
  43,250 um2.
- The derivative's floorplan (``flow/compact/floorplan.tcl``): the data store as released,
  flush north; both counter-cache macros flush south in the south-east corner, their pins
  facing one 25.2 um channel; the NoC pins on the east edge above them. Its sizes are derived
  in the specification, section "Compact floorplan".
- Its power grid (``flow/compact/pdn.tcl``), the base's scheme fitted to the smaller core.
- Its clock-tree script (``flow/compact/cts.tcl``): the two trunks at the kit's second legal
  width (0.12 um on M4 and M5, 0.16 um on M6 and M7), a model rule during the stage so that
  the SRAM branches and ``lite_clk`` balance against the wide trunk, and double spacing on the
  upper tree.
- A second post-route ECO round (``make compact_route_eco2``) for hold after the first round's
  route, and the trunk spacing stage (``flow/compact/trunk_space.tcl``, ``make
  compact_route_space``): the detailed router's check does not see the width of a path segment
  that a rule widens, so the stage writes those segments as plain shapes, checks a box around
  them and routes the signal nets in its markers again.
- The derivative's settings (``flow/compact/settings.tcl``): global placement at 50% target
  density, 20% of each layer's tracks held back in global route, and a fill stage that swaps
  cells to SLVT up to 2 ps of setup slack at SS.
- The shared scripts read these settings through ``FLOW_SETTINGS``, ``ECO_DB`` and the
  floorplan, power-grid and clock-tree script variables; unset, each keeps the base's
  behaviour. ``make release11_equal`` compares the three released revisions' final views with
  release 1.1's digests.
- ``make signoff`` signs off four levels; the derivative's detailed route, post-route ECO
  rounds and trunk spacing stage hold one slot together, its sign-off run takes one, and its
  own checks run beside its sign-off run.
- ``make views`` writes the derivative's views into ``build/views/compact``;
  ``doc/integration.rst`` says what differs from the base (outline, pins, clock latency, port
  timing, power).
- CI builds the derivative through placement beside the base, and runs its floorplan check
  with three bad inputs, ``signoff run --early`` on its placement and its placement check.

Building
--------

``make signoff`` from a clean checkout with an empty build folder builds the base and the
derivative to GDS side by side, then signs off the four levels: the base and the 1.10 GHz
level, the 1.15 GHz level after its rounds and own checks, and the derivative after its two
post-route ECO rounds and its trunk spacing stage, with its own checks beside its sign-off run.
At most two jobs of 14 to 20 GB work at once (``SIGNOFF_SLOTS``, ``scripts/signoff_slot.sh``):
each sign-off run takes a slot, and the derivative's detailed route, post-route ECO rounds and
trunk spacing stage hold one slot together. After the levels, ``make release11_equal`` compares
the three released revisions with release 1.1. The release run (``runs/signoff-1.2.rst``) took
20,197 s (5 hours 37 minutes) on the machine, with used memory at most 43.4 GB of 47 GB. ``make views`` then writes the
four sets of views. The tools that the build needs are listed in the README; ``signoff`` is one
of them.

Sign-off
--------

The derivative was signed off by ``make signoff_compact SIGNOFF_ARGS=--record`` at commit
``5011e43`` on its third record build with the trunk spacing stage
(``runs/compact/build3-space/``); the three released levels keep release 1.1's record runs
(``runs/signoff-1.1.rst``). The release run, one ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit ``0487657`` with an empty build folder, rebuilt and signed off all four
(``runs/signoff-1.2.rst``):

=========================== ========================== ========================== ========================== ==========================
Run                         1.06 GHz base              1.10 GHz revision          1.15 GHz revision          Compact derivative
                            (``visalia_icc``)          (``visalia_icc_eco``)      (``visalia_icc_eco115``)   (``visalia_icc_compact``)
=========================== ========================== ========================== ========================== ==========================
``signoff run --record``    release 1.1's:             release 1.1's:             release 1.1's:             ``SIGNOFF PASS``, 28
                            ``SIGNOFF PASS``, 28       ``SIGNOFF PASS``, 29       ``SIGNOFF PASS``, 29       passed, 1,793 s
                            passed                     passed                     passed
Own steps                   all passed                 all passed                 all passed                 all passed
Release run, ``--release``  ``SIGNOFF PASS``, 28       ``SIGNOFF PASS``, 29       ``SIGNOFF PASS``, 29       ``SIGNOFF PASS``, 28
                            passed, 2,676 s            passed, 3,008 s            passed, 2,578 s            passed, 1,894 s
=========================== ========================== ========================== ========================== ==========================

Known limits
------------

The limits of releases 1.0 and 1.1 (``doc/release-1.0.rst``, ``doc/release-1.1.rst``) hold for
every revision and for the derivative: the SRAM macros' typical views and empty layouts, the
one extraction corner, the timing models without derates, no LVS deck and no antenna rules in
the kit, the scan chain order, the placement flips between builds, the four surviving mutants
and the cell count. Release 1.2 adds these:

================================ ==============================================================
Limit                            What it means for a user
================================ ==============================================================
Disable during traffic           In releases 1.0 to 1.2 a disable clears the keys and root at
                                 the ``CTRL`` write while the operation in progress and the
                                 queued requests go on (``doc/design_review.rst``, row RT-1).
                                 With these releases, software must disable only after
                                 ``FLUSH_DONE``, or with ``STATUS.IDLE`` at 1 and ``req_valid``
                                 held at 0. The RTL of commit 3a32188 and later acts between
                                 operations.
Derivative's setup margin        The record build's setup at SS is +0.037 ps, on a ``lite_clk``
                                 path (``laddr[1]`` to ``lrdata[13]``). The release build's fill
                                 stage swaps cells to SLVT up to 2 ps of setup slack; its
                                 sign-off gives +2.7 ps. Hold at FF is +4.5 ps on the record
                                 build, +3.9 ps on the release build (base +8.5 ps).
Derivative's builds differ       The derivative's placement takes other ties of
                                 ``optimize_mirroring`` in another build: the release build
                                 placed three scan flops in the other orientation than the
                                 record build and then routed differently. Both are signed off;
                                 their figures differ (``runs/signoff-1.2.rst``). The views of
                                 this release are those of the build that ``make`` makes; the
                                 figures in ``doc/integration.rst`` come from the record build.
Trunk spacing stage              The detailed router's check does not see the width of a path
                                 segment that a non-default rule widens. The stage adds those
                                 segments as plain shapes before it routes the nets beside them
                                 again; the router's own DRC after the derivative's detailed
                                 route and ECO rounds does not count wide-metal spacing to a
                                 trunk, and only the stage's check and the sign-off routing
                                 check do.
Pins of the derivative           The 1,928 ports keep their edges, not their positions; a top
                                 places the derivative from its own pin order.
Clock arrival                    In the derivative ``lite_clk`` reaches its registers about
                                 18 ps before ``clk`` at SS (base 1.9 ps after).
Memory of ``make signoff``       The release run's used memory peaked at 43.4 GB of 47 GB. On a
                                 smaller machine, ``SIGNOFF_SLOTS=1`` runs one heavy job at a
                                 time; that setting was not run.
Unit regions                     The placer did not follow the planned unit assignment of the
                                 compact floorplan (the hash in the south-west, the AES engine in
                                 the central channel); densities stayed under the cap, so no
                                 fences were added.
================================ ==============================================================
