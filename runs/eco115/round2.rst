ECO round 2 at 1.15 GHz: threshold swaps back on hold paths
===========================================================

Round 2 restores the hold margin at FF that round 1 took. It swaps 8 cells from SLVT back to
the flavour they have in the 1.10 GHz revision and adds, moves and resizes nothing. Setup at SS
stays at +5.8 ps; hold at FF goes from +2.1 to +8.5 ps in ``func`` and from +2.6 to +10.0 ps in
``shift``, the 1.10 GHz revision's figures. It is the last round: no endpoint fails, and every
hold figure is back where the released revisions have it.

Where it ran
------------

``make eco115`` (round 2 is ``eco/eco115/round2.tcl``) on round 1's database and extracted
parasitics at SS and FF, with ``constraints/eco115/func.sdc`` read after the parasitics and the
1.10 GHz revision's database as the reference of each cell's flavour (``ECO_REF_DB``), at 4
threads, on 2026-12-27 from 08:44:37 to 08:47:38 UTC: 3 seconds of swaps, the rest reading,
extraction and writing.

What the round before showed
----------------------------

After round 1, 13 endpoints in ``func`` have less than 8.5 ps of hold slack at FF
(``round1.rst``): ``req_data[218]`` to ``u_pipe.s0_data[218]`` (+2.1 ps), 9 paths from
``lreq`` to ``lrdata`` bits (+2.6 to +8.4 ps), two from ``u_pipe.g_entry[1].entry_data`` to
``u_pipe.s0_data`` (+6.1 and +7.5 ps) and ``aes_key[3]`` to the AES engine's ``stored_key[3]``
(+6.6 ps). Each runs through cells that round 1 swapped to SLVT because they also lie on long
setup paths. A hold buffer would add an instance and route nets again; a slower flavour of
those cells adds nothing, as long as setup allows it.

What the round changed
----------------------

For each endpoint under 8.5 ps at FF, worst first, the round takes the SLVT cells of its hold
path whose flavour in the reference differs, and swaps each to the reference's flavour, then to
LVT where that was RVT; it keeps a swap only while setup WNS at SS stays at 5.0 ps or more, and
stops at an endpoint once its hold reaches 8.5 ps. All 8 swaps tried were kept:

================ ============== ============== ========================================
Cell             Master         Flavour        Hold path
================ ============== ============== ========================================
``_083487_``     ``OAI21xp5``   SLVT to RVT    ``req_data[218]`` to ``s0_data[218]``
``_083486_``     ``OAI21xp5``   SLVT to RVT    ``req_data[218]`` to ``s0_data[218]``
``_103948_``     ``O2A1O1Ixp5`` SLVT to RVT    ``lreq`` to ``lrdata[25]``
``_068793_``     ``AND2x2``     SLVT to LVT    ``lreq`` to ``lrdata`` bits
``_068792_``     ``INVxp67``    SLVT to RVT    ``lreq`` to ``lrdata`` bits
``_083539_``     ``OAI221xp5``  SLVT to RVT    ``entry_data[211]`` to ``s0_data[211]``
``_101136_``     ``OR3x1``      SLVT to RVT    ``aes_key[3]`` to ``stored_key[3]``
``_083968_``     ``OAI221xp5``  SLVT to RVT    ``entry_data[157]`` to ``s0_data[157]``
================ ============== ============== ========================================

A first version of the script tried LVT before the reference's flavour. It kept 10 swaps to LVT
and left ``req_data[218]`` at +5.4 ps, since LVT gives less delay than RVT. The reference's
flavour first restores more hold with fewer swaps, and setup allowed all of them.

======================= =========== ====================== =====================
Edit                    Round 2     Total of the 1.15 GHz  Against the frozen
                                    rounds                 base (both ECO levels)
======================= =========== ====================== =====================
Threshold swaps         8           1,392                  2,720
Resized                 0           0                      0
Added                   0           0                      0
Moved                   0           0                      0
Removed                 0           0                      0
Nets routed again       0           0                      0
======================= =========== ====================== =====================

The last column is the caps check's count of cells whose flavour differs from the frozen base's:
the 8 cells of this round are back to their 1.10 GHz flavour, which for each of them is also
the frozen base's, so the count fell from 2,728 to 2,720. Against the 1.10 GHz revision, 1,376 cells
differ (1,101 RVT and 275 LVT now SLVT).

Figures after the round
-----------------------

Setup from the round's extracted parasitics; hold, slew and the caps from ``make eco115_check``
on the level's final database, which is round 2's:

=================== =========== ============ ============ ============
Mode                Setup WNS   Setup TNS    Hold WNS     Hold WNS
                    SS (ps)     SS (ps)      SS (ps)      FF (ps)
=================== =========== ============ ============ ============
``func`` before     +5.8        0            +23.2        +2.1
``func`` after      +5.8        0            +23.2        +8.5
``shift`` before    +4,988.2    0            +27.7        +2.6
``shift`` after     +4,988.2    0            +27.7        +10.0
=================== =========== ============ ============ ============

================================ ============================ ====================
Cap (``eco/check_caps.tcl``)     Measured                     Limit
================================ ============================ ====================
Instances added or moved         0 over both ECO levels       2,348 (3% of 78,278)
SLVT share                       4,418 of 78,278 (5.6%)       35%
Clock tree                       1,292 drivers unchanged      unchanged
Clock insertion at SS            325.4 ps                     350 ps
Macros and block pins            unchanged (1,930 ports)      unchanged
Slew, capacitance, fanout        0 violations, every mode     0
                                 and corner
================================ ============================ ====================

Setup at FF is +196.7 ps in ``func``. The SLVT share is 5.6% (4,418 cells), from 3.9% in the
1.10 GHz revision and 2.2% in the base.

After both rounds, ``make eco115_outlook`` on the level's final database
(``outlook-final.txt``) finds no failing endpoint in either mode. The hash loop
(``u_ghash.second`` to ``ghash_digest[23]``) is the closest of the paths that pipelining
cannot shorten, at +5.9 ps: 15 cells for 633.7 ps and 23.3 ps of wire. The tag-to-bank path is
met by 101.1 ps (``rd_out[28]`` to bank 5 ``we_in``).
