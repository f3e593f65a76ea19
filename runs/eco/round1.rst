ECO round 1: threshold swaps to SLVT
====================================

Round 1 takes the 1.06 GHz base to 1.10 GHz (``clk`` 909.1 ps, ``lite_clk`` 1,818.2 ps). It
swaps 1,344 cells to SLVT and adds, moves and resizes nothing. It is the only round: setup at SS
is +6.0 ps after it, so a second round would have nothing to repair.

Where it ran
------------

``make eco`` (``eco/round.tcl``, then ``eco/final.tcl``) on the closure base: the build folder of
the third closure build (``closure3``, flow of commit ``68d7388``), whose stages up to detailed
route are those of the first closure build (same input hashes). The round read the base's
``6_final.odb`` and its extracted ``6_final.spef`` at SS and FF, with ``constraints/eco/func.sdc``
read after the parasitics. It ran at 4 threads from 17:28:58 to 17:36 UTC on 2026-12-26: 1 minute
of threshold swaps, no detailed route (no net had to be routed again), and the rest reading,
extraction and writing. The base's own figures at 909.1 ps are in ``outlook-base.txt``
(``make eco_outlook``).

What the round before showed
----------------------------

At 909.1 ps the base fails setup at SS on 178 endpoints in ``func`` (WNS -30.8 ps, TNS
-1,866.6 ps). ``shift`` and every hold figure pass. The failing endpoints by unit and kind:

=========== ========== ========== ============
Unit        Endpoints  WNS (ps)   TNS (ps)
=========== ========== ========== ============
``u_seq``   92         -30.8      -919.7
``top``     50         -26.4      -607.7
``u_pipe``  35         -23.5      -327.6
``u_regs``  1          -11.6      -11.6
=========== ========== ========== ============

By kind: 124 register-to-register endpoints, 25 of the hash loop, 29 behind a macro's output.
The worst path, ``u_seq.rd_beat_kind[0]`` to ``u_seq.node[334]``, has 9 cells for 693.2 ps and
83.4 ps of wire. The hash loop (``u_ghash.second`` to ``ghash_digest[49]``) has 16 cells for
701.1 ps. Behind the tag macro (``rd_out[26]`` to ``dirty_bits[217]``, -19.1 ps) the access takes
239.8 ps and 12 cells 570.4 ps. The tag-to-bank path is met by 32.2 ps. The worst paths pass
through 1,078 standard cells: 3 SLVT, 340 LVT and 735 RVT. Cells are 70 to 75% of each failing
path and wires 5 to 12%, so a faster flavour of the same cells is the first edit: it moves no
cell and changes no wire.

What the round changed
----------------------

======================= =========== ===========
Edit                    Round 1     Total
======================= =========== ===========
Threshold swaps         1,344       1,344
Resized                 0           0
Added                   0           0
Moved                   0           0
Removed                 0           0
Nets routed again       0           0
======================= =========== ===========

The swaps are 918 RVT to SLVT and 426 LVT to SLVT, on the cells of the paths within 5 ps of
failing (237 endpoints), in one pass; the second pass found no path under that margin. The most
swapped cells are ``XNOR2xp5`` (281), ``AOI21xp5`` (107),
``OAI21xp5`` (90) and ``OAI221xp5`` (87). The cells' names carry no unit, so the swaps are not
counted by unit. Sizing, buffering, the slew step and hold repair then found nothing to do, and
legalization moved no cell (78,278 held).

The cap on instances added or moved is 3% of the frozen database's 78,278 standard cells without
fill and taps, 2,348 instances; the round used 0 of them (0%). Threshold swaps are counted apart:
they keep the footprint and the place. Sign-off's ECO-level run counts them as
``cells_resized`` = 1,344, with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``nets_rerouted`` all 0 (``signoff-release.rst``).

Figures after the round
-----------------------

Setup from the round's extracted parasitics; hold, slew and the caps from ``make eco_check``,
which times each mode and corner in a session of its own:

=================== =========== ============ ============ ============
Mode                Setup WNS   Setup TNS    Hold WNS     Hold WNS
                    SS (ps)     SS (ps)      SS (ps)      FF (ps)
=================== =========== ============ ============ ============
``func`` before     -30.8       -1,866.6     +23.4        +8.5
``func`` after      +6.0        0            +23.2        +8.5
``shift`` before    +4,988.2    0            +27.5        +10.0
``shift`` after     +4,988.2    0            +27.7        +10.0
=================== =========== ============ ============ ============

================================ ============================ ====================
Cap (``eco/check_caps.tcl``)     Measured                     Limit
================================ ============================ ====================
Instances added or moved         0                            2,348 (3% of 78,278)
SLVT share                       3,042 of 78,278 (3.9%)       35%
Clock tree                       1,292 drivers unchanged      unchanged
Clock insertion at SS            325.4 ps                     350 ps
Macros and block pins            unchanged (1,930 ports)      unchanged
Slew, capacitance, fanout        0 violations, every mode     0
                                 and corner
================================ ============================ ====================

Setup at FF is +217.0 ps in ``func``. The SLVT share went from 2.2% (1,698 cells) to 3.9%.
