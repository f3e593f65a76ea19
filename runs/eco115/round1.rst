ECO round 1 at 1.15 GHz: threshold swaps to SLVT
================================================

Round 1 takes the 1.10 GHz revision to 1.15 GHz (``clk`` 869.5 ps, ``lite_clk`` 1,739.0 ps).
It swaps 1,384 cells to SLVT and adds, moves and resizes nothing. Setup at SS is +5.8 ps after
it. It left hold at FF at +2.1 ps, which round 2 (``round2.rst``) brings back to +8.5 ps.

Where it ran
------------

``make eco115`` (round 1 is ``eco/round.tcl``, the 1.10 GHz level's round script, with
``ECO_SDC=constraints/eco115/func.sdc``) in a build folder that holds the release 1.0 build's
flow stages. ``make eco`` first rebuilt the 1.10 GHz revision there, since the ECO scripts now
take the level's SDC from the environment: its round 1 database and netlist and its final
database, DEF and netlist are byte-equal to release 1.0's, its SPEF differs only in ``*DATE``,
and its GDS only in the dates of its headers (``scripts/gds_compare.py``). Round 1 then read
that revision's ``final.odb`` and extracted ``final.spef`` at SS and FF, with the SDC read
after the parasitics, at 4 threads, on 2026-12-27 from 08:20:00 to 08:24:55 UTC: 1.5 minutes
of threshold swaps, no detailed route, and the rest reading, extraction and writing.

What the round before showed
----------------------------

At 869.5 ps the 1.10 GHz revision fails setup at SS on 275 endpoints in ``func`` (WNS
-32.4 ps, TNS -3,369.5 ps); ``shift`` and every hold figure pass (``../eco115-outlook.rst``).
The worst path, ``u_pipe.s1_kind[2]`` to ``u_pipe.u_tag.plru_bits[362]``, has 14 cells for
695.0 ps and 83.8 ps of wire; the hash loop (``u_ghash.second`` to ``ghash_digest[31]``) 13
cells for 654.9 ps. The worst paths pass through 1,180 standard cells, 34 of them SLVT, 249 LVT
and 897 RVT. Cells are 74 to 85% of each failing data path, so a faster flavour of the same
cells is the first edit: it moves no cell and changes no wire.

What the round changed
----------------------

The round held 14,429 cells as they are: the clock tree's cells, registers, clock gates and
macros. One pass swapped the cells of the paths within 5 ps of failing (354 endpoints) to
SLVT; the second pass found no path under that margin. Sizing, buffering, the slew step and hold
repair then found nothing to do, and legalization moved no cell (78,278 held).

======================= =========== ====================== =====================
Edit                    Round 1     Total of the 1.15 GHz  Against the frozen
                                    rounds after round 1   base (both ECO levels)
======================= =========== ====================== =====================
Threshold swaps         1,384       1,384                  2,728
Resized                 0           0                      0
Added                   0           0                      0
Moved                   0           0                      0
Removed                 0           0                      0
Nets routed again       0           0                      0
======================= =========== ====================== =====================

The swaps are 1,108 RVT to SLVT and 276 LVT to SLVT. The most swapped cells are ``AOI21xp5``
(226), ``OAI21xp5`` (214), ``XNOR2xp5`` (155), ``OAI221xp5`` (82), ``BUFx2`` (76) and
``AND2x2`` (68). The counts come from the netlists of the 1.10 GHz revision and of round 1.
The last column is the caps check's count against the frozen base: 2,728 cells have another
flavour than there (1,344 from the 1.10 GHz round, 1,384 from this one).

Figures after the round
-----------------------

Setup from the round's extracted parasitics; hold and slew from ``make eco115_check`` on the
round's database (``eco/check_caps.tcl``, one session for each mode and corner):

=================== =========== ============ ============ ============
Mode                Setup WNS   Setup TNS    Hold WNS     Hold WNS
                    SS (ps)     SS (ps)      SS (ps)      FF (ps)
=================== =========== ============ ============ ============
``func`` before     -32.4       -3,369.5     +23.4        +8.5
``func`` after      +5.8        0            +23.2        +2.1
``shift`` before    +4,988.2    0            +27.5        +10.0
``shift`` after     +4,988.2    0            +27.7        +2.6
=================== =========== ============ ============ ============

Hold still passes at every corner, but at FF it fell by 6.4 ps in ``func`` and 7.4 ps in
``shift``. 13 endpoints in ``func`` are now under the 1.10 GHz revision's worst (8.5 ps). The
worst, ``req_data[218]`` to ``u_pipe.s0_data[218]`` (+2.1 ps), runs through two ``OAI21xp5``
that the round swapped to SLVT; the next, ``lreq`` to ``lrdata[25]``, ``lrdata[0]`` and
``lrdata[9]`` (+2.6 to +3.1 ps), through an ``O2A1O1Ixp5``, an ``AND2x2`` and an ``INVxp67``,
all three swapped in this round. These cells lie on long setup paths too, which is why they were
swapped. Round 2 takes them back.

The SLVT share went from 3.9% (3,042 cells) to 5.7% (4,426 cells). Setup at FF is +196.7 ps in
``func``.
