Pass to GDS at RTL freeze
=========================

``make final`` rebuilt every stage from synthesis on the RTL of commit ``6ad8f7b`` (RTL freeze)
with the flow of commit ``64029bf``. It changed five things against the first pass
(``first-full-pass.rst``), each taken from the first complete sign-off run
(``signoff-first.rst``):

- every register but the port handshake flops resets from the registered reset flag;
- 4.32 um between the counter-cache macros, and at most six cut rows in the M5 to M8 via stacks;
- scan port buffers named without brackets;
- clock-tree leaf clusters at most 30 um across, and slew repair at global route 25% under the
  limit;
- a post-route ECO stage (``flow/eco.tcl``) with slew and hold buffers, routed again, ahead of the
  threshold swaps of the fill stage, which now leave the clock tree alone.

Timing is at SS for setup and at SS and FF for hold, from estimates through global route and from
the extracted SPEF after it (``freeze/stages.txt``):

=============== ============= ============= ============= ============= ========== ========= =========
Stage           Cells         Setup WNS     Setup TNS     Hold WNS SS   Hold WNS   Overflow  Router
                              SS (ps)       SS (ps)       (ps)          FF (ps)              markers
=============== ============= ============= ============= ============= ========== ========= =========
4_place         71,648        +1.0          0             n/a           n/a        n/a       n/a
5_cts           76,713        -1.8          -8.9          +17.8         +4.3       n/a       n/a
6_grt           77,224        -1.2          -1.3          +25.1         +10.0      0         n/a
7_drt           77,224        -74.8         -2,297        -2.4          -4.1       0         0
8_eco           n/a           -51.1         -1,782        +19.0         -3.0       0         0
8_fill, final   79,423        +2.1          0             +19.0         +0.7       0         0
=============== ============= ============= ============= ============= ========== ========= =========

The reset change took the placed WNS from -1.3 ps with 108 SLVT cells to +1.0 ps with 2, and
the worst path after the tree from -41.7 to -1.8 ps. Global route read 74 ps less than
extraction at the worst endpoint (``u_seq.node[212]``, through an ``OAI221xp5`` that drives
6.1 fF with a 300 ps edge), as in the first pass.

The ECO buffered the loads of 91 nets that read over 260 ps of slew, and added 2,108 hold
buffers at a 15 ps margin, which is more than the 2.4 ps miss needed: the margin covers the
2,082 endpoints within 15 ps. With legalization it rerouted 15,614 nets in 50 minutes, to 0
router markers. One load pin still reads over the slew limit (``_098055_/B``, 331.7 ps). The
fill stage then swapped 793 cells to SLVT on 214 failing setup paths and one to RVT. A first
version of that stage also swapped clock-tree buffers that lay on the launch side of hold
paths. It took SS hold from +19.0 to -14.4 ps, because those buffers also clock other
registers late (``cmd_line[238]`` at 367 ps against 299 ps for its chain neighbour). The clock
tree is now left out of the swaps.

The clock tree on the final database, extracted (``make check_clock_tree``,
``freeze/clock_tree.txt``):

====== ======================== ============== ========== ====================== ===================
Corner Register insertion (ps)  Skew (ps)      SRAM pins  lite_clk mean (ps)     Worst tree slew
====== ======================== ============== ========== ====================== ===================
SS     249.9 to 310.8           60.9           -50.9 ps   291.7 (clk 291.2)      90.4 ps
TT     198.9 to 248.6           49.6           -43.3 ps   218.0 (clk 231.8)      81.7 ps
FF     171.6 to 215.5           43.9           -39.7 ps   175.6 (clk 199.8)      81.9 ps
====== ======================== ============== ========== ====================== ===================

Insertion at SS is 39 ps under the 350 ps limit, against 10.9 ps in the first pass. The SRAM
clock pins now arrive 50.9 ps ahead of the register mean at SS, as planned.

The final database holds 79,423 standard cells, 2,074 of them SLVT (2.6%), at 48.5% utilization
of the 180.252 x 288.630 um core (``make check_final``: 0 failed). The pictures are
``freeze/layout.png``, ``freeze/density.png`` and ``freeze/congestion.png`` (``make pictures``).
The complete sign-off run on this database is ``signoff-freeze.rst``.
