Sign-off run at RTL freeze
==========================

``signoff run signoff/visalia_icc.toml --record`` ran whole on the database of the pass at RTL
freeze (``freeze-pass.rst``), in both modes and at SS, TT and FF. It took 44 minutes and wrote
``runs/signoff.csv``. Every check line and failing item is in ``signoff-freeze/verdict.txt``.

The verdict was ``SIGNOFF FAIL``: 23 checks passed, one was open (``electrical``) and four
failed. Three of the four (``slack``, ``clocks``, ``drc``) failed only on their rows in
``signoff/pending``, written before the run from the first pass: every item of theirs passed,
and the rows are gone. The fourth, ``ir``, failed on the drop, which had no row. A run of
``ir`` and ``electrical`` alone with the new rows (``--only``, output in
``signoff-freeze/pending.txt``) shows both open, and the verdict ``SIGNOFF PARTIAL`` that ``--only`` gives.

Two items are open:

============ ======================================== =================================================
Check        Failing item (figure)                    Cause
============ ======================================== =================================================
ir           drop 4.28% on VDD (29.9 mV) and 3.87%    The last M5 strap of the 10.8 um pitch lies 7 um
             on VSS (27.1 mV), limit 3%, worst at     inside the east core edge, so the cells beyond it,
             x = 182.1 um, y = 146.6 um               among them hold and port buffers, are fed by the
                                                      M1 and M2 rails alone. The grid needs straps
                                                      within a half pitch of each core edge, which
                                                      reruns the flow from the power grid.
electrical   ``_098055_/B`` 331.7 ps of slew at SS    A 4-load net (``net19462``) that a BUFx5 drives
             in both modes (limit 320 ps)             across 110 um. It read 158 ps after detailed
                                                      route and 331.7 ps after the ECO, with the same
                                                      cells on it, so the ECO's reroute or the edge at
                                                      its driver's input made it. It is not yet traced.
============ ======================================== =================================================

Figures of the run (``runs/signoff.csv`` and the run's report):

======================================= ===================================================
Figure                                  Value
======================================= ===================================================
Setup slack, func, SS / TT / FF         +2.1 / +165.2 / +236.4 ps, TNS 0
Hold slack, func, SS / TT / FF          +11.6 / +12.0 / +0.7 ps, TNS 0
Setup slack, shift, SS / TT / FF        +4,966.9 / +5,202.0 / +5,332.0 ps
Hold slack, shift, SS / TT / FF         +11.6 / +12.0 / +0.7 ps
Clock latency, skew, port skew          291.7 ps, 60.9 ps, 40.1 ps (limit 47.2)
Clock-pin slew at TT                    58.9 ps (limit 60)
Power at the workload                   106.0 mW, of which 80.8 mW macros, 8.4 mW clock
Cells                                   68,537 synthesized (62,461 logic), 79,423 placed
Areas                                   core 52,026 um2, die 54,070 um2, cells 10,534 um2,
                                        macros 14,709 um2
Wire                                    841,617 um, 957,026 vias, 0 router violations
DRC                                     0 judged markers; 42,688 markers in 15 rules that
                                        stock blocks break too, which are not judged
Coverage and mutants                    99.7% lines, 98.4% branches; 90% of all mutants,
                                        95% of control mutants
======================================= ===================================================

Four mutants survived, none of them visible at the ports, so none points to a gap in the bench:

====== ================================================ ===============================================
Mutant Change                                           Why the ports cannot show it
====== ================================================ ===============================================
2      reset value of ``u_seq.u_ctr_cache.slot``        ``slot`` is written before any read
21     write address of ``u_seq.u_axi_m.read_two``      each entry is written when its read is
                                                        accepted, before it is used
26     ``walk_parent_root`` stuck at 1 at a level-1     every way into the walk step writes it first
       hit
107    ``state_write`` of the tag state stuck at 1      it writes the set's current state back through
                                                        the same-set bypass, which costs only power
====== ================================================ ===============================================

What the run did not cover, from its notes: the DRC deck ran on 114 of the die's 570 windows,
drawn at random. LVS traced the GDS's metal and vias to the cells' pins, since the kit has no
LVS deck, and took the SRAMs as their LEF pins. The SRAM timing views are typical only, so
paths through them are estimates, as are the power and drop of the SRAMs, which come from the
specification's figures. Activity comes from a simulation without cell delays. Equivalence
compared the netlists with ``scan_en`` at 0.
