First pass to GDS
=================

The back-end stages (``flow/cts.tcl``, ``grt.tcl``, ``drt.tcl``, ``fill.tcl``, ``final.tcl``)
ran once on the placement of commit ``939e3a4`` and wrote ``build/flow/6_final.odb`` and
``6_final.gds``. Timing is at SS and FF with the extracted SPEF of the routed database
(``final/timing.txt``).

=============== ============================ ============== ============= ==========================
Stage           Setup WNS / TNS at SS        Hold WNS at FF Overflow/DRC  Other
=============== ============================ ============== ============= ==========================
5_cts           -41.7 ps / -14.9 ns          +4.7 ps        n/a           3,467 hold buffers
6_grt           -30.3 ps / -9.38 ns          +9.3 ps        0 overflow    21.7% usage, 0 antennas
7_drt           -78.1 ps / -15.6 ns          -36.2 ps       1 marker      847,454 um of wire
8_fill, final   -16.1 ps / -0.435 ns         -34.5 ps       1 marker      SLVT 4,392 cells (5.6%)
=============== ============================ ============== ============= ==========================

The global-route estimate read the worst path 83 ps faster than extraction did, with total
wire capacitance within 1%. Post-route repair with buffers crashed, so the fill stage only
swaps thresholds on the routed parasitics (2,763 cells to SLVT on failing setup paths, 48 to
RVT on failing hold paths), which needs no new wires.

The clock tree on the extracted layout (``final/clock_tree.txt``)::

    registers        12539 sinks, insertion min  254.8 mean  285.2 max  339.1 ps, skew  84.3 ps
    SRAM mean -35.5 ps from the register mean

Insertion at SS meets the 350 ps limit by 10.9 ps. It is the midpoint of early and late
arrival, so the 5% derates cancel; the late arrival alone reaches about 356 ps.

What is left:

- Setup: 63 endpoints miss at SS (``rsp_data``, ``op_line``, ``u_tag.saved_row``,
  ``s1_id``), worst -16.1 ps.
- Hold: 19 endpoints miss, worst -34.5 ps at FF. Two start at ``scan_in``, whose port buffer
  nets are not matched by ``read_spef`` (STA-1650) and so read no wire delay. The others are
  ``u_pipe.s0_data`` inputs, up to -10.4 ps. A larger hold margin at global route (about
  25 ps) or hold buffers in the ECO stage are the next steps.
- One router marker (``final/drc.txt``): M4 metal spacing between
  ``u_seq.u_ctr_cache.sram_low_rdata[0]`` and the upper counter-cache macro. The two macros
  are stacked with no gap; the floorplan needs a gap or halo between them.
- The tool's sign-off run has not been made on this database, and the gate cloning of the
  clock tree has not been through the equivalence check.

The congestion picture of the global route is ``grt/congestion.png`` (usage per 4.56 um bin,
macros in grey; most logic bins at 20% to 40%, worst 83%), made by
``scripts/congestion_heatmap.tcl`` and ``scripts/congestion_picture.py``. The routed
placement is ``final/layout.png``.
