Timing outlook at 1.10 GHz
==========================

The 1.10 GHz stepping is reached by timing ECO rounds on the frozen 1.06 GHz database. This
record times the base at the new clock and plans the rounds. It was taken three times: on a
stand-in (the database of the pass at RTL freeze, ``freeze-pass.rst``), on the first closure
build, and on the closure base that the rounds start from (the last section before the plan).

Constraints
-----------

``constraints/eco/func.sdc`` and ``constraints/eco/shift.sdc`` are the base's files with the
title line, the core period (``clk`` 909.1 ps, so ``lite_clk`` 1,818.2 ps) and the rounding of
the setup uncertainty changed. ``make eco_sdc`` fails if any other line differs. Setup
uncertainty is 3% of each period rounded up to 0.1 ps: 27.3 and 54.6 ps. The limits ask for at
least 0.0273 and 0.0545 ns; the exact 3% of 909.1 ps, 27.273 ps, failed sign-off's ``sdc`` check
against 0.0273 ns in a trial run, hence the rounding. Hold uncertainty is 8 ps. Port delays keep
their shares (40% packet pipeline, 50% NoC, 45% of the ``lite_clk`` period for AXI4-Lite), so
they scale with the periods. Shift stays at 10 ns. The limits are in
``signoff/visalia_icc_eco.limits.toml``.

Timing of the stand-in at 909.1 ps
----------------------------------

``eco/outlook.tcl`` read the stand-in's database and its extracted SPEF at SS and FF, one session
for each mode, with ``scan_en`` held as sign-off holds it.

============== ============ ============ ========= ============ =========== =========
Mode           Setup WNS    Setup TNS    Failing   Hold WNS     Hold WNS    Failing
               SS (ps)      SS (ps)      endpoints SS (ps)      FF (ps)     (hold)
============== ============ ============ ========= ============ =========== =========
func           -31.2        -1,521.8     161       +19.0        +0.7        0
shift          +4,969.1     0            0         +10.8        +5.1        0
============== ============ ============ ========= ============ =========== =========

Setup at FF is met by 208.9 ps. The failing endpoints by unit (the first part of the endpoint's
instance name; ``top`` is the registers of the top module, such as ``cmd_line`` and ``aes_key``):

========== ========== ========== ============
Unit       Endpoints  WNS (ps)   TNS (ps)
========== ========== ========== ============
``u_seq``  69         -31.2      -834.2
``u_pipe`` 67         -20.5      -465.8
``top``    24         -27.3      -221.2
``u_regs`` 1          -0.5       -0.5
========== ========== ========== ============

By kind, 39 endpoints are the hash (``u_seq.u_ghash`` to ``u_seq.ghash_digest``), 120 are other
register-to-register paths, and 2 start at the tag macro's output and end at the dirty bits
(-3.8 ps). The tag-to-bank path (tag macro ``rd_out`` to a bank's ``we_in``) is met by 43.5 ps at
SS. No port path fails.

The worst paths to the 161 failing endpoints pass through 837 standard cells and one macro. 3 of
the 837 cells are SLVT, 351 LVT and 483 RVT. The design has 79,423 standard cells without fill
and taps, 2,074 of them (2.6%) SLVT.

The worst paths are made of cells. Their make-up at SS, in ps:

==================================== ======= ======= ========== ====== ====== =======
Path                                 Launch  Clock   Cells      Wires  Setup  Capture
                                     clock   to Q                             clock
==================================== ======= ======= ========== ====== ====== =======
hash, ``second`` to ``ghash_digest`` 319.7   80.9    679.1 (15) 63.2   33.4   257.1
``queue_head`` to ``cmd_line``       322.5   91.8    651.3 (13) 78.1   33.4   261.7
AES ``busy`` to ``u_back.data_in``   317.9   77.7    655.1 (13) 80.3   33.9   252.6
tag macro to ``dirty_bits``          254.5   239.8   570.2 (12) 74.7   29.3   276.6
tag macro to bank ``we_in`` (met)    254.5   239.8   492.4 (10) 40.0   50.0   221.0
==================================== ======= ======= ========== ====== ====== =======

Cells take 70 to 75% of each failing path, at about 45 ps a cell, and wires 5 to 9%. For the
tag macro the access is its clock-to-output, 239.8 ps. The launch clock arrives 55 to 70 ps later
than the capture clock, since the capture registers sit on gated branches. A faster cell flavour
on these paths is therefore the first lever, and it needs no new instance.

Timing of the first closure build at 909.1 ps
---------------------------------------------

``make eco_outlook`` ran on the first closure build (``closure.rst``, flow of commit
``7755325``) with its extracted SPEF. The build is not the frozen base: it failed sign-off on
port hold and clock-pin slew. The outlook script then still read the SDC before the parasitics,
so its port paths count from another reference register than sign-off's (21 ps later at FF);
register-to-register figures are not affected.

============== ============ ============ ========= ============ =========== =========
Mode           Setup WNS    Setup TNS    Failing   Hold WNS     Hold WNS    Failing
               SS (ps)      SS (ps)      endpoints SS (ps)      FF (ps)     (hold)
============== ============ ============ ========= ============ =========== =========
func           -31.7        -2,202.2     211       +26.8        +9.7        0
shift          +4,988.6     0            0         +8.8         -13.5       35 (ports)
============== ============ ============ ========= ============ =========== =========

========== ========== ========== ============
Unit       Endpoints  WNS (ps)   TNS (ps)
========== ========== ========== ============
``u_seq``  125        -30.9      -1,234.7
``top``    50         -31.7      -619.0
``u_pipe`` 34         -23.5      -326.4
``u_regs`` 2          -11.3      -22.1
========== ========== ========== ============

By kind: 156 register-to-register endpoints, 25 of the hash loop, 29 behind a macro's output
and 1 port path (``m_axi_bvalid``, -7.3 ps). The cells on the worst paths to the 211 endpoints
number 1,126: 3 SLVT, 345 LVT and 778 RVT. The design has 78,212 standard cells, 1,682 (2.2%)
SLVT. The tag-to-bank path is met by 32.1 ps at SS. The worst path, ``queue_head[1]`` to
``cmd_line[267]``, has 13 cells for 644.4 ps and 99.9 ps of wire, launched at 316.1 ps and
captured at 265.7 ps. Against the stand-in, the failing set grew from 161 to 211 endpoints at
about the same WNS; the plan of rounds below stands, with Vt swaps on about 1,100 cells first.

First round on the stand-in
---------------------------

``eco/round.tcl`` ran once on the stand-in at 909.1 ps with 4 threads, in 27 minutes, 15 of them
in detailed route. Its timing is from two-corner sessions with ``scan_en`` left free, as in the
flow's own repair:

======================= ============ ============ ============ ============
Step                    Setup WNS    Setup TNS    Hold WNS     Hold WNS
                        SS (ps)      SS (ps)      SS (ps)      FF (ps)
======================= ============ ============ ============ ============
Start                   -31.2        -1,521.8     +19.0        +0.7
After the SLVT swaps    +5.1         0            +19.0        +0.8
Extracted, routed       +5.1         0            +19.1        +0.6
======================= ============ ============ ============ ============

============================== =========
Edit                           Instances
============================== =========
Threshold swaps to SLVT        1,143
Resized                        0
Added (slew buffers)           4
Moved                          0
Nets routed again              31
============================== =========

The swaps alone closed setup, so sizing and buffering found nothing to do, and no hold endpoint
failed. The slew step buffered the loads of 4 nets that read over 300 ps, among them the
base's open slew pin (``_098055_/B``, 331.7 ps at SS). The router left 0 violations. SLVT is now
3,217 of 79,427 cells (4.1%).

``make eco_check`` passed on the round's database: 4 instances added or moved (at most 2,382),
SLVT 4.1% (at most 35%), the 1,290 drivers of clock nets unchanged, macros and block pins
unchanged, clock insertion at most 310.8 ps at SS (at most 350), and 0 slew, capacitance and
fanout violations. Hold in its one-corner sessions read +14.0 ps (SS) and +0.6 ps (FF) in
``func``, +10.8 and +11.4 ps in ``shift``. On the stand-in itself the same check fails on the
slew pin, and on a copy with one bank macro moved by 0.54 um it also fails the macro check.

``signoff run signoff/visalia_icc_eco.toml --only timing`` on the round's final database (with
the first uncertainty limit) passed ``slack``, ``clocks``, ``electrical``, ``parasitics``,
``corners``, ``constrained`` and ``exceptions``, and failed ``sdc`` on that limit alone. It took
19 minutes. Its figures:

=================================== =========================================
Figure                              Value
=================================== =========================================
Setup slack, func, SS / TT / FF     +5.1 / +146.7 / +217.9 ps
Hold slack, func, SS / TT / FF      +11.1 / +10.2 / +0.6 ps
Setup slack, shift, SS / TT / FF    +4,966.9 / +5,202.0 / +5,332.0 ps
Clock latency, skew, port skew      291.7 ps, 60.9 ps, 40.1 ps (limit 45.5)
Clock-pin slew at TT                58.9 ps (limit 60)
=================================== =========================================

A first try of the round swapped the cells after incremental global route had started. The
global router then took the wires off the 2,475 nets of the swapped cells, and with no detailed
route to follow, the extracted hold at FF read -23.3 ps. The round now swaps before that step and
stops if any net is left without wires after detailed route.

Timing of the closure base at 909.1 ps
--------------------------------------

``make eco_outlook`` ran on the closure base (``closure.rst``, third build, flow of commit
``68d7388``) with the flow's extracted SPEF, the SDC read after the parasitics. The output is
``eco/outlook-base.txt``.

============== ============ ============ ========= ============ =========== =========
Mode           Setup WNS    Setup TNS    Failing   Hold WNS     Hold WNS    Failing
               SS (ps)      SS (ps)      endpoints SS (ps)      FF (ps)     (hold)
============== ============ ============ ========= ============ =========== =========
func           -30.8        -1,866.6     178       +23.4        +8.5        0
shift          +4,988.2     0            0         +27.5        +10.0       0
============== ============ ============ ========= ============ =========== =========

========== ========== ========== ============
Unit       Endpoints  WNS (ps)   TNS (ps)
========== ========== ========== ============
``u_seq``  92         -30.8      -919.7
``top``    50         -26.4      -607.7
``u_pipe`` 35         -23.5      -327.6
``u_regs`` 1          -11.6      -11.6
========== ========== ========== ============

By kind: 124 register-to-register endpoints, 25 of the hash loop and 29 behind a macro's
output; no port path fails, and the shift mode's port hold, which failed on the first closure
build's outlook, now passes (+10.0 ps at FF). The worst paths pass through 1,078 standard cells:
3 SLVT, 340 LVT and 735 RVT. The design has 78,278 standard cells, 1,698 (2.2%) SLVT. The
tag-to-bank path is met by 32.2 ps at SS.

================================================ ======= ======= ========== ====== ====== =======
Path                                             Launch  Clock   Cells      Wires  Setup  Capture
                                                 clock   to Q                             clock
================================================ ======= ======= ========== ====== ====== =======
``rd_beat_kind[0]`` to ``node[334]`` (-30.8)     316.2   75.0    693.2 (9)  83.4   25.6   274.6
``update_slot[2]`` to ``tag_counts`` (-30.5)     319.8   95.1    706.2 (13) 32.9   32.8   260.6
hash, ``second`` to ``ghash_digest[49]`` (-26.8) 339.0   74.4    701.1 (16) 42.3   24.5   266.4
tag macro to ``dirty_bits[217]`` (-19.1)         258.9   239.8   570.4 (12) 79.9   29.6   271.2
tag macro to bank ``we_in`` (met, +32.2)         258.9   239.8   498.8 (10) 41.8   50.0   222.2
================================================ ======= ======= ========== ====== ====== =======

The make-up is that of the earlier outlooks: cells, not wires, and a launch clock 40 to 80 ps
later than the capture clock on the gated branches. The plan below stands.

Plan of rounds
--------------

Each round is ``eco/round.tcl``: threshold swaps to SLVT on the paths within 5 ps of failing,
then sizing, then buffering, then slew buffers and hold repair, legalization with unchanged cells
locked, and routing of the changed nets only. ``eco/check_caps.tcl`` then holds the caps against
the frozen database.

========= ================================================== ====================================
Round     Work                                               Instances added or moved (estimate)
========= ================================================== ====================================
1         SLVT swaps on the failing paths; slew buffers      under 10 (4 on the stand-in)
2, if     sizing, then buffering, on what round 1 leaves;    up to 300
needed    hold buffers where legalization moved cells
========= ================================================== ====================================

On the stand-in the cap was 3% of 79,423 standard cells without fill and taps, 2,382 instances
added or moved. On the closure base it is 3% of 78,278, 2,348 instances.

Round 1 on the closure base swapped 1,344 cells to SLVT and added, moved and resized none:
setup at SS went from -30.8 to +6.0 ps, so round 2 was not needed (``eco/round1.rst``).
