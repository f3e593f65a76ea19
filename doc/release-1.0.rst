Visalia-ICC release 1.0
=======================

Release 1.0 delivers the connection-context cache ``visalia_icc`` as one flat ASAP7 block in two
revisions with the same pins: the 1.06 GHz base for the current stepping, and the 1.10 GHz
revision for the next stepping, reached by a timing ECO on the base's frozen routed database.

Contents
--------

============================== ===============================================================
Item                           Where
============================== ===============================================================
RTL                            ``rtl/``, one module per file; RTL freeze at commit ``6ad8f7b``
Specification                  ``doc/plan.rst`` and ``doc/interface.rst``
Reference model and benches    ``model/``, ``tb/``, ``tests/``; ``make ci`` runs the CI set
Constraints                    ``constraints/`` (base), ``constraints/eco/`` (1.10 GHz)
Flow to GDS                    ``flow/``; ``make final`` builds the base's frozen database
ECO rounds                     ``eco/``; ``make eco`` builds the 1.10 GHz database; round notes
                               in ``runs/eco/``
Sign-off configurations        ``signoff/visalia_icc.toml`` and ``signoff/visalia_icc_eco.toml``
Hand-off views                 ``make views``: ``build/views/base`` and ``build/views/eco``
                               (``doc/integration.rst``)
Run records                    ``runs/``, with ``runs/README.rst`` as their index
============================== ===============================================================

The views are built, not committed: ``make views`` writes them from the databases that ``make``
builds from the committed files. The README gives the sign-off verdicts of both revisions, with
the commit and the runs that they come from.

Building
--------

``make signoff`` from a clean checkout with an empty build folder builds the base to GDS, then
runs both levels side by side: the project's own checks on the base and ``signoff run`` on
``visalia_icc``; and the ECO rounds, their caps, the own checks on the ECO revision and ``signoff
run`` on ``visalia_icc_eco``. From an empty folder this took 4 hours 49 minutes in the release
run. ``make views`` then writes both revisions' views. The tools that the build needs are listed in the README; ``signoff`` is one of them.

Sign-off
--------

Both levels were signed off on one build, the frozen base and its ECO round 1, and then again
by the release run, one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``eacd832`` with an empty build folder, which rebuilt both databases equal to those (netlist and
DEF byte-equal, SPEF and GDS but for their dates). The runs are in ``runs/signoff-release.rst``:

========================== ========================================== ==========================================
Run                        1.06 GHz base (``visalia_icc``)            1.10 GHz revision (``visalia_icc_eco``)
========================== ========================================== ==========================================
``signoff run --record``   ``SIGNOFF PASS``, 27 passed, 3,643 s       ``SIGNOFF PASS``, 28 passed, 3,962 s
``signoff run --release``  ``SIGNOFF PASS``, 28 passed, 3,701 s       ``SIGNOFF PASS``, 29 passed, 2,787 s
Own steps                  all passed                                 all passed
Release run, ``--release`` ``SIGNOFF PASS``, 28 passed, 3,631 s       ``SIGNOFF PASS``, 29 passed, 4,094 s
Release run, own steps     all passed                                 all passed
========================== ========================================== ==========================================

The first three rows ran as separate make calls on the third closure build; the release run is
one command, from 2026-12-26 22:31 to 2026-12-27 03:20 UTC.

Known limits
------------

================================ ==============================================================
Limit                            What it means for a user
================================ ==============================================================
SRAM macros                      The kit's ``fakeram`` macros have typical timing views only and
                                 no layout: their cells in the GDS are empty, their delays are
                                 the same at every corner (derated by 10% in sign-off), and
                                 their power is the figure that the limits assume.
One extraction corner            The kit has one set of RC rules, so the SPEF of each corner is
                                 the same extraction.
Timing models without derates    The Liberty models are nominal: a top adds the 5% on-chip
                                 variation itself (``doc/integration.rst``).
No LVS deck, no antenna rules    The kit has neither. Sign-off's LVS traces the GDS's metal
                                 and vias to the cells' pins; antennas are not judged.
Scan chain order                 Chains are stitched by place; most hops cross gated clock
                                 branches, which costs hold buffers on the scan inputs. The
                                 order was not optimised.
Early SRAM clock branch          The SRAM clock pins are fed about 50 ps ahead of the register
                                 mean by design. At ``u_ctr_cache.u_sram_low`` the lead was
                                 larger on the first closure build (clock pin at 187.9 ps,
                                 registers at 207 to 220 ps), so its ``wd_in`` pins have little
                                 hold room. The clock-tree stage keeps it as built.
Placement repeat                 In some builds one or two placed cells take the mirrored
                                 orientation (ties of ``optimize_mirroring``). The release build's
                                 later stages undid them and it equals the frozen base; the fourth
                                 build kept one and is equivalent, not equal. What decides the
                                 flips is not traced.
Mutants                          Four survivors (2, 21, 26 and 107) are argued in the record of
                                 the RTL-freeze sign-off run as not visible at the ports.
Cell count                       68,548 cells synthesized against the specification's estimate of
                                 about 52,000, corrected at trial synthesis (``runs/synthesis-size.rst``).
================================ ==============================================================
