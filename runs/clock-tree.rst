Clock tree
==========

The first clock tree (``flow/cts.tcl`` of commit ``05e30e8``, on the placement of commit
``939e3a4``) builds an SLVT BUFx12 tree for ``clk`` with clock wires estimated on M5, clones
the clock gates by location, taps the eleven SRAM clock pins off the tree so that they arrive
before the register mean, and chains ``lite_clk`` to the ``clk`` mean for their synchronous
paths. Setup is then repaired at SS and hold at FF. ``scripts/check_clock_tree.tcl`` reads
every sink (``cts/clock_tree.txt``)::

    registers        12539 sinks, insertion min  256.7 mean  282.8 max  329.0 ps, skew  72.3 ps
    SRAM clock pins     11 sinks, insertion min  237.4 mean  249.4 max  262.9 ps, skew  25.5 ps
    SRAM mean -33.4 ps from the register mean

================================== ============== ================
Figure                             Limit          Measured
================================== ============== ================
Insertion delay at SS, worst sink  350 ps         329.0 ps
Register skew at SS                none stated    72.3 ps
SRAM arrival against register mean about -50 ps   -33.4 ps
Setup WNS at SS                    0              -41.7 ps
Setup TNS at SS                    0              -14,877 ps
Hold WNS at FF                     0              +4.7 ps
SLVT share                         25%            2.0% (1,537 cells)
================================== ============== ================

Placement parasitics are used throughout: no route exists yet. Setup lost 40 ps against the
ideal-clock placement. The worst endpoints are the sequencer state and the response register,
again fed from ``rst_n`` and the line register, which now see the real clock arrival at their
flops (``cts/worst_paths.txt``). The SRAM clock pins arrive 33 ps ahead of the register mean,
not the planned 50 ps. The check at TT and FF had not finished when this record was written.

The first global route of this tree (``runs/grt/congestion.txt``) routed 79,491 nets on M2 to
M7 with 0 overflow at 21.69% usage (M3 highest at 32.31%) and 983,444 um of wire. With
global-route parasitics the setup WNS before repair is -117.7 ps and the end-point TNS
-23,189 ps on 1,889 endpoints. Post-route repair and detailed routing had not finished when
this record was written.
