Timing outlook at 1.15 GHz
==========================

The 1.15 GHz stepping (level ``visalia_icc_eco115``) is reached by timing ECO rounds on the
1.10 GHz revision's routed database. This record times that revision at the new clock and plans
the rounds from it.

Constraints
-----------

``constraints/eco115/func.sdc`` and ``constraints/eco115/shift.sdc`` are the base's files with
the title line, the core period (``clk`` 869.5 ps, so ``lite_clk`` 1,739.0 ps) and the rounding
of the setup uncertainty changed, the same edits as ``constraints/eco/``. ``make eco115_sdc``
fails if any other line differs. Setup uncertainty is 3% of each period rounded up to 0.1 ps:
26.1 and 52.2 ps, the limits' 0.0261 and 0.0522 ns. Hold uncertainty is 8 ps. Port delays keep
their shares of the periods. Shift stays at 10 ns. The limits are in
``signoff/visalia_icc_eco115.limits.toml``. ``make eco115_sdc`` passed on the committed files and
failed, in a scratch clone, on each of three bad copies: hold uncertainty 7 ps in ``func.sdc``,
a period of 870.0 ps, and port shares of 41% in ``shift.sdc``.

Where it ran
------------

``make eco115_outlook`` (``eco/outlook.tcl`` with ``ECO_SDC_DIR=constraints/eco115``) on the
1.10 GHz revision as ``make eco`` builds it (``build/eco/final.odb`` and its extracted
``final.spef``), one session for each mode, both corners loaded, the SDC read after the
parasitics. That revision was rebuilt in this build folder with the ECO scripts of this level's
commit and is equal to release 1.0's (``eco115/round1.rst``). The script's output is in
``eco115/outlook-eco.txt``.

Timing of the 1.10 GHz revision at 869.5 ps
-------------------------------------------

============== ============ ============ ========= ============ =========== =========
Mode           Setup WNS    Setup TNS    Failing   Hold WNS     Hold WNS    Failing
               SS (ps)      SS (ps)      endpoints SS (ps)      FF (ps)     (hold)
============== ============ ============ ========= ============ =========== =========
func           -32.4        -3,369.5     275       +23.4        +8.5        0
shift          +4,988.2     0            0         +27.5        +10.0       0
============== ============ ============ ========= ============ =========== =========

Setup at FF is met by 197.0 ps in ``func``. The failing endpoints by unit (the first part of
the endpoint's instance name; ``top`` is the registers of the top module, such as ``cmd_line``):

========== ========== ========== ============
Unit       Endpoints  WNS (ps)   TNS (ps)
========== ========== ========== ============
``u_pipe`` 109        -32.4      -1,632.6
``u_seq``  94         -31.7      -944.5
``top``    67         -30.0      -751.6
``u_regs`` 5          -14.3      -40.8
========== ========== ========== ============

By kind: 238 register-to-register endpoints, 18 of the hash loop (``u_seq.u_ghash`` to
``u_seq.ghash_digest``), 11 behind a macro's output, 7 at a macro's input and 1 port path
(``m_axi_bvalid`` to ``u_seq.u_axi_m.wr_resp_error``, -0.7 ps). The tag-to-bank path (tag
macro ``rd_out`` to a bank's ``ce_in``) is met by 18.3 ps at SS.

The worst paths to the 275 failing endpoints pass through 1,180 standard cells and one macro:
34 of the cells are SLVT already, 249 LVT and 897 RVT. The design has 78,278 standard cells
without fill and taps, 3,042 of them (3.9%) SLVT, all from the 1.10 GHz round.

Make-up of the worst path of each kind at SS, in ps (cells with their count):

======================================== ======= ======= ========== ====== ====== ======= =======
Path                                     Launch  Access  Cells      Wires  Setup  Capture Slack
                                         clock                                    clock
======================================== ======= ======= ========== ====== ====== ======= =======
``u_pipe.s1_kind[2]`` to ``plru_bits``   303.2   85.1    695.0 (14) 83.8   18.3   295.6   -32.4
hash, ``second`` to ``ghash_digest[31]`` 339.0   74.8    654.9 (13) 42.9   33.3   263.6   -31.7
tag macro to ``dirty_bits[178]``         258.9   239.8   572.7 (11) 40.6   30.0   269.3   -22.9
``follows`` to bank 7 ``addr_in[0]``     303.6   120.8   571.9 (9)  39.8   50.0   222.2   -14.3
port ``m_axi_bvalid``                    747.7   0       330.6 (6)  23.4   18.2   275.8   -0.7
tag macro to bank 7 ``ce_in`` (met)      258.9   239.8   492.8 (12) 23.3   50.0   222.2   +18.3
======================================== ======= ======= ========== ====== ====== ======= =======

For a register the access is its clock-to-output; for the tag macro, its clock-to-output of
239.8 ps; for the port, the input delay counts in the launch column. Of the data path (access,
cells and wires) cells are 74 to 85%, at 50 to 64 ps a cell, and wires 5 to 10%. Of the cells
on the failing paths 97% are LVT or RVT.

Plan
----

1. Round 1: the 1.10 GHz level's round script (``eco/round.tcl``) with this level's
   constraints: threshold swaps to SLVT on the cells of every path within 5 ps of failing, then
   sizing and buffering where paths still fail, then the slew step and hold repair. The swaps
   need no new instance and no new wire. 1,146 of the 1,180 cells are not yet SLVT, and in
   the 1.10 GHz round 1,344 such swaps recovered 36.8 ps of WNS, so swaps alone are expected to
   recover the 32.4 ps. The SLVT share may grow to 35%; the round stops swapping at 32%.
2. Watch hold at FF after the swaps: the cells swapped on long paths also lie on short ones.
   A second round, if needed, swaps such cells back to a slower flavour where setup allows,
   before any hold buffer is added.
3. Sizing and buffering, which move cells and route nets again, only where swaps cannot reach:
   a path whose cells are all SLVT already.
