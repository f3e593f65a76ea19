Visalia-ICC integration notes
=============================

Visalia-ICC is handed to chip integration as one flat block, ``visalia_icc``, of 184.626 x
292.95 um in ASAP7, in three revisions with the same pins, and as a compact derivative with the
same ports in 165.294 x 261.63 um (section "Compact derivative"). You get, for each, its layout,
an abstract, a timing model for each corner, two netlists, its parasitics, its constraints for
each mode and the order of its pins. Every view is written by ``make`` from the routed database
of its revision, so the views always describe the same layout.

Revisions
---------

================== ============================== ============================== ================================
                   1.06 GHz base                  1.10 GHz ECO revision          1.15 GHz ECO revision
================== ============================== ============================== ================================
Stepping           current stepping               next stepping                  faster bin after it
Sign-off level     ``signoff/visalia_icc.toml``   ``signoff/visalia_icc_eco``    ``signoff/visalia_icc_eco115``
                                                  ``.toml``                      ``.toml``
Core clock ``clk`` 943.4 ps                       909.1 ps                       869.5 ps
``lite_clk``       1,886.8 ps (``clk`` divided    1,818.2 ps                     1,739.0 ps
                   by two outside the block)
Setup uncertainty  28.3 ps (``clk``), 56.6 ps     27.3 ps, 54.6 ps (3%,          26.1 ps, 52.2 ps (3%,
                   (``lite_clk``): 3% of each     rounded up to 0.1 ps)          rounded up to 0.1 ps)
                   period
Hold uncertainty   8 ps                           8 ps                           8 ps
Scan shift         10 ns                          10 ns                          10 ns
Database           ``build/flow/6_final.*``,      ``build/eco/final.*``, from    ``build/eco115/final.*``, from
                   from ``make final``            ``make eco`` on the base's     ``make eco115`` on the 1.10 GHz
                                                  database                       revision's database
Constraints        ``constraints/func.sdc``,      ``constraints/eco/func.sdc``,  ``constraints/eco115/func.sdc``,
                   ``constraints/shift.sdc``      ``constraints/eco/shift.sdc``  ``constraints/eco115/shift.sdc``
Views              ``build/views/base``           ``build/views/eco``            ``build/views/eco115``
================== ============================== ============================== ================================

The base's routed database is frozen: ``make final`` builds it from the RTL, constraints and
flow scripts of commit ``c9dc9dd``, whose RTL is that of commit ``3a32188`` (a disable acts
between operations). After detailed routing, the flow runs two post-route ECO rounds and a
hold ECO stage (``flow/hold_eco.tcl``), and the fill stage reads the hold stage's result. Releases 1.0 to 1.2 were built from the RTL before that
commit, and their figures are not those below. The 1.10 GHz revision is the base's database
after the ECO round of ``eco/``, and the 1.15 GHz revision is the 1.10 GHz revision's database
after the two rounds of ``eco/eco115/``.

Figures in these notes come from the views of 2026-12-30 on the builds of the flow of commit
``c9dc9dd``: ``make views_base``, ``make views_eco`` and ``make views_eco115`` on the base and
its two ECO revisions, and ``make views_compact`` on the compact derivative (a clone of commit
``4d63b88``, whose files of the derivative are those of ``c9dc9dd``). Their records are
``runs/mend/views-base.txt``, ``runs/mend/views-eco.txt``, ``runs/mend/views-eco115.txt`` and
``runs/mend/views-compact.txt``. The base's sign-off run on the same database (``signoff run
signoff/visalia_icc.toml --record``) ended ``SIGNOFF PASS``. The comparisons between revisions
were made with ``cmp``, ``diff`` and short scripts on those views and on the final netlists, DEFs and SPEF
files of the same build. The figures change when a layout changes.

What differs between the revisions
----------------------------------

Nothing at the pins. The abstract (LEF) and the pin order are equal byte for byte in all three
revisions (``cmp``). The final DEFs of the three revisions are equal once the flavour suffix of
the cell masters (``_R``, ``_L``, ``_SL``) is left out, so the clock tree, the macros' places,
the block pins, every cell's place and every wire are unchanged. The 1.10 GHz revision swaps
1,852 standard cells of the base to their SLVT flavour (1,404 from RVT, 448 from LVT). The
1.15 GHz revision swaps 1,169 more cells of the 1.10 GHz revision to SLVT (963 from RVT, 206
from LVT); against the base, 3,021 cells differ. These counts compare the masters of each
instance in the final netlists (``build/flow/6_final.v``, ``build/eco/final.v``,
``build/eco115/final.v``) and equal the rounds' edit counts (``round1_summary.txt``); round 2
of the 1.15 GHz revision made no edit. Each swap is in place and keeps the footprint.

Each round also removes the filler cells and places them again. They come back with the same
names in the same places, and some in another flavour: 8,645 filler cells of the base are SLVT
in the 1.10 GHz revision (7,163 from RVT, 1,482 from LVT), and 8,463 more in the 1.15 GHz
revision (7,648 from RVT, 815 from LVT). The GDS top cells hold the same
references at the same places, and differ only in these masters: 10,497 references between the
base and the 1.10 GHz revision, 9,632 between the 1.10 GHz and 1.15 GHz revisions.

========================= ==================================== ====================================
View                      1.10 GHz revision against the base   1.15 GHz revision against the
                                                               1.10 GHz revision
========================= ==================================== ====================================
Layout (GDS)              The masters of the 1,852 swapped     The masters of the 1,169 swapped
                          cells and the 8,645 filler cells,    cells and the 8,463 filler cells,
                          which differ in their threshold      which differ in their threshold
                          implant                              implant
Abstract, pin order       None                                 None
Netlists                  The masters of the 1,852 swapped     The masters of the 1,169 swapped
                          instances; in ``visalia_icc_pg.v``   instances; in ``visalia_icc_pg.v``
                          also those of the 8,645 fillers      also those of the 8,463 fillers
Timing models             Some setup, hold and clock-to-       Some setup, hold and clock-to-
                          output arcs (below); the clock       output arcs (below); the clock
                          insertion figures are the same       insertion figures are the same
Parasitics                The same value on each of the        The same value on each of the
                          80,104 nets; the name map lists      80,104 nets
                          the filler cells in another order
Constraints               The periods, the setup uncertainty   The periods, the setup uncertainty
                          and the port delays that scale with  and the port delays that scale with
                          the periods                          the periods
========================= ==================================== ====================================

The SS models were compared arc by arc, with changes under 0.05 ps taken as equal. Against the
base, the 1.10 GHz revision's model changes 253 of the 875 setup arcs (227 lower, by up to
74.6 ps, and 26 higher, by at most 0.2 ps), 81 hold arcs and 9 of the 998 clock-to-output arcs
(``m_axi_wvalid`` 27 ps lower, eight others at most 0.5 ps higher). Against the 1.10 GHz
revision, the 1.15 GHz revision's model changes 8 setup arcs (7 lower, by up to 92.2 ps), 3 hold
arcs and 1 clock-to-output arc (``s_axil_rdata[12]``, at most 0.4 ps higher). The TT and FF
models were not compared arc by arc.

Port budgets
------------

Each input and output delay counts from the mean clock arrival at the block's registers, and is
a share of its clock's period. Minimum delays are 0.

========================= ============= ============ ========== ============ ============
Ports                     Share         Clock        Base (ps)  1.10 GHz     1.15 GHz
                                                                (ps)         (ps)
========================= ============= ============ ========== ============ ============
``req_*``, ``rsp_*``      40%           ``clk``      377.4      363.6        347.8
NoC master ``m_axi_*``    50%           ``clk``      471.7      454.6        434.8
``s_axil_*``, ``irq``     45%           ``lite_clk`` 849.1      818.2        782.6
``rst_n``                 40%           ``clk``      377.4      363.6        347.8
``lite_rst_n``            40%           ``lite_clk`` 754.7      727.3        695.6
Scan ports, shift mode    40% of 10 ns  both         4,000      4,000        4,000
========================= ============= ============ ========== ============ ============

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF in the constraints.

Views
-----

Each revision's views lie in a folder of their own, ``build/views/base``, ``build/views/eco``
and ``build/views/eco115``, with the same file names:

================ ==================================== ================================================
View             File under the revision's folder     How it is built
================ ==================================== ================================================
Layout           ``gds/visalia_icc.gds`` and          Copy of the GDS of the revision's final
                 ``visalia_icc.gds.sha256``           database, with its SHA-256 checksum
Abstract         ``lef/visalia_icc.lef``              ``write_abstract_lef -bloat_occupied_layers``
Timing model     ``lib/visalia_icc_ss.lib``,          ``write_timing_model``, one OpenROAD session
                 ``_tt.lib``, ``_ff.lib``             for each corner
Netlist          ``netlist/visalia_icc.v``            ``write_verilog`` without filler and tap cells
Netlist for LVS  ``netlist/visalia_icc_pg.v``         ``write_verilog -include_pwr_gnd``, every cell
Parasitics       ``spef/visalia_icc_ss.spef``,        The final database's extraction, one file for
                 ``_tt.spef``, ``_ff.spef``           each corner
Constraints      ``sdc/visalia_icc_func.sdc``,        ``write_sdc`` after the revision's ``func.sdc``
                 ``visalia_icc_shift.sdc``            or ``shift.sdc`` is read on the routed block
Pin order        ``pins/visalia_icc_pins.csv``        ``scripts/pin_order.tcl``, by query of the
                                                      block's terminals
================ ==================================== ================================================

Building the views
------------------

Run ``make views`` from the repository's root: it builds the base's views (``views_base``), the
1.10 GHz revision's (``views_eco``) and the 1.15 GHz revision's (``views_eco115``), and checks
each set. ``make views_check`` checks the three sets again. The views follow the final
databases, so make builds the flow, and for the ECO revisions their rounds, first where their
inputs have changed. Each revision's targets call ``views_one`` and ``views_one_check``
(``flow/views.mk``) with these variables:

=================== ================================ ====================================================
Variable            Base / 1.10 GHz / 1.15 GHz       Meaning
=================== ================================ ====================================================
``VIEWS_DB``        ``build/flow/6_final`` /         The final database without its suffix (``.odb``,
                    ``build/eco/final`` /            ``.gds``, ``.spef``)
                    ``build/eco115/final``
``VIEWS_SDC_DIR``   ``constraints`` /                Folder of the revision's ``func.sdc`` and
                    ``constraints/eco`` /            ``shift.sdc``
                    ``constraints/eco115``
``VIEWS_DIR``       ``build/views/base`` /           Folder of the views, their logs (``logs/``) and the
                    ``build/views/eco`` /            SDC copy for the timing models (``work/``)
                    ``build/views/eco115``
=================== ================================ ====================================================

A target fails when its input is missing or when OpenROAD stops or prints an error. The
OpenROAD sessions run one at a time on 4 threads, so do not call the targets with ``-j``.
Each revision's set took 9.2 to 9.9 minutes beside sign-off runs on the build machine, and the
compact derivative's 9.6 minutes. ``views_one_check`` lists every file with its size, verifies the GDS checksum, and fails unless
the LEF, the pin order and the netlist have the same number of signal ports (1,928 in every
revision). The file lists and the logs' summary lines of the sets are in
``runs/mend/views-base.txt``, ``runs/mend/views-eco.txt``, ``runs/mend/views-eco115.txt`` and
``runs/mend/views-compact.txt``.

Layout
------

The GDS is the routed DEF merged with the cells' layouts, with ``visalia_icc`` as its top cell.
The kit's SRAM macros (``fakeram_256x128``, ``fakeram7_128x64`` and ``fakeram7_64x256``) have
no layout, so their cells in the GDS are empty. Compare the checksum file after every copy.

Abstract
--------

The LEF is a ``CLASS BLOCK`` macro of 184.626 x 292.95 um (54,086 um2). Every routing layer
that the block uses is obstructed over the whole block, so you must not route across it.
Signals and clocks are routed on M1 to M7 inside the block, and its grid has straps on M5, M8
and M9.

======== ============================================================================
Layer    Content of the abstract
======== ============================================================================
M1-M3    Obstruction over the block
M4-M7    Obstruction over the block, and the signal pins at the edges
M8       Obstruction over the block, since its straps are not pins
M9       ``VDD`` and ``VSS`` pins only, without an obstruction
======== ============================================================================

The threshold implant layers (``LVTN`` to ``SLVTP``) are obstructed over the block as well.

The supply pins are nine straps of each net, 1.6 um wide, from y = 2.151 to 290.799 um.
``VSS`` straps start at x = 3.36 um and ``VDD`` straps at x = 6.56 um, each net at a pitch of
21.6 um. Your M9 grid must land on these straps with the same net. The build opens M9 only
where a query of the database finds nothing on it but the supply pins, and the log prints
the obstructed layers.

Pin order
---------

The pin order is a CSV file with one row for each signal port. ``VDD`` and ``VSS`` are left
out, since they are the straps above.

============== ==================================================================
Column         Content
============== ==================================================================
``edge``       ``west``, ``east``, ``south`` or ``north``
``index``      Position along the edge, from 1
``name``       Port name, one bit per row (``rsp_data[0]``)
``direction``  ``input`` or ``output``
``layer``      Metal layer of the pin
``x_um``       x of the pin's centre, in um from the block's origin
``y_um``       y of the pin's centre, in um from the block's origin
============== ==================================================================

Rows are grouped by edge in the order west, east, south, north. Along the west and east edges
the index counts from south to north, and along the south and north edges from west to east.

======== ====== ================ =============================================
Edge     Pins   Pins by layer    Ports
======== ====== ================ =============================================
West     1,070  M4 1,070         Packet pipeline, ``req_*`` and ``rsp_*``
East     730    M4 451, M6 279   NoC master, ``m_axi_*``
South    128    M5 85, M7 43     ``s_axil_*``, ``irq``, clocks, resets and scan
North    0
======== ====== ================ =============================================

The 1,928 rows equal the 1,928 signal pins of the LEF and the 1,928 port bits of the netlist.

Timing models
-------------

There is one Liberty file for each corner, and each is written in a session that has only
that corner's cell libraries loaded. With several corners in one session, the fast model would
take the slow corner's clock-to-output. The SRAM macros have typical views only, so their
delays are the same at every corner and the models' figures around them are estimates.

======== ============== =========== ==================================================
Corner   File           Conditions  Cell libraries
======== ============== =========== ==================================================
SS       ``_ss.lib``    0.63 V      ASAP7 ``*_SS_*`` NLDM, LVT, RVT and SLVT
                        100 C
TT       ``_tt.lib``    0.70 V      ASAP7 ``*_TT_*`` NLDM, LVT, RVT and SLVT
                        25 C
FF       ``_ff.lib``    0.77 V      ASAP7 ``*_FF_*`` NLDM, LVT, RVT and SLVT
                        0 C
======== ============== =========== ==================================================

Each model is built from the revision's ``func.sdc`` with the clocks propagated and the final
database's parasitics, read before the SDC as in sign-off. ``set_driving_cell`` is removed from a
copy of the SDC first, because ``write_timing_model`` adds the clock port's driver to every arc
(about 16 ps at SS on the views of the RTL-freeze database). Your own driver of ``clk`` and
``lite_clk`` is then timed at the top.

On-chip variation
-----------------

The arcs are nominal. Sign-off times the block with derates of 5% on cells and nets, early and
late, and 10% on the SRAM macros, which have a typical view only; ``write_timing_model`` leaves
every derate out of the models. A top that uses the models must add them itself, on the block's
instance, for example::

    set_timing_derate -early -cell_delay 0.95 [get_cells u_icc]
    set_timing_derate -late -cell_delay 1.05 [get_cells u_icc]

Each arc has one table, taken from the latest path, so the earliest path into a port can be
faster than the model's figure. Check hold at the top with that spread in mind, or time the
block flat from its netlist and SPEF (below), where the SDC's derates apply path by path.

Each model holds the same arcs at every corner:

================================= ======= ====================================================
Arc                               Count   Pins
================================= ======= ====================================================
Clock to output (``rising_edge``) 998     Every output but the 44 that tie cells drive
Setup and hold                    875     874 inputs, ``rst_n`` to both clocks. Every input
                                  each    but the clocks, ``scan_en`` and the nine that no
                                          logic reads (``m_axi_bid``, ``m_axi_rid``,
                                          ``m_axi_rlast``)
Clock insertion                   4       ``min_clock_tree_path`` and ``max_clock_tree_path``
                                          of ``clk`` and ``lite_clk``
================================= ======= ====================================================

``scan_en`` is held at 0 by the functional
constraints, so the models describe functional mode only. Time scan shift on the netlist with
the shift constraints. The models list ``VDD`` and ``VSS`` as inputs without arcs. Their
``area`` is 24,781.0 um2 in all three revisions, the sum of the cells' and macros' Liberty areas. Take the outline
from the LEF.

The clock insertion as the models give it, for the rising edge, is the same in all three
revisions, since the ECO revisions keep the tree. The earliest and latest figures are the first and last
arrival at the registers' clock pins, without derates.

============ ======== ================ ================
Clock        Corner   Earliest (ps)    Latest (ps)
============ ======== ================ ================
``clk``      SS       231.4            310.3
``clk``      TT       185.0            253.4
``clk``      FF       160.1            223.1
``lite_clk`` SS       278.9            291.5
``lite_clk`` TT       207.3            216.4
``lite_clk`` FF       165.8            172.6
============ ======== ================ ================

Balance your tree against these figures.

Parasitics
----------

The ASAP7 kit has one set of extraction rules (``rcx_patterns.rules``, one process corner).
The three SPEF files are therefore the same extraction, under the name of each corner.
The 16 scan port buffers and their nets are named without brackets (``scan_in_0_buffer``,
``scan_out_0_buffer``), so OpenSTA matches every instance and net of the SPEF. The fifteen
sessions that read it for the three revisions' views (three timing models and two SDC files
each) printed no ``STA-1648`` or ``STA-1650`` warning. Each file has 80,104 nets. With the
``*DATE`` line left out, the name map resolved and the flavour suffix of the cell masters left
out, the three revisions' files are equal, so every net has the same resistors and capacitors.
The 1.15 GHz revision's file differs from the 1.10 GHz revision's only in its date line and in
the flavour suffix of the swapped cells' masters. The 1.10 GHz revision's file differs from the
base's also in the order in which its name map lists the filler cells.

Constraints by mode
-------------------

The constraints are written by ``write_sdc`` after the revision's SDC is read on its routed
block with all three corners and their parasitics. Every value is resolved, one port bit per
line. Port delays count from the mean clock arrival at the registers, so each input and
output delay carries ``-reference_pin`` on the clock pin of the register nearest that mean at
every corner. The driving cell and the load of each port are kept as written. The mean
arrivals are the same in all three revisions, since the tree is the same:

================== ============ ============================= ================================
File               Clock        Period (base / 1.10 GHz /     Mean arrival at SS, TT, FF (ps)
                                1.15 GHz)
================== ============ ============================= ================================
``_func.sdc``      ``clk``      943.4 / 909.1 / 869.5 ps      300.0, 240.5, 208.3
``_func.sdc``      ``lite_clk`` 1,886.8 / 1,818.2 /           300.9, 222.2, 176.5
                                1,739.0 ps
``_shift.sdc``     ``clk``      10,000 ps                     301.9, 242.4, 210.3
``_shift.sdc``     ``lite_clk`` 10,000 ps                     300.9, 222.2, 176.5
================== ============ ============================= ================================

Reading the views at the top
----------------------------

For a top that uses the block as a macro, with the revision's folder in ``V``::

    read_lef V/lef/visalia_icc.lef
    read_liberty -corner ss V/lib/visalia_icc_ss.lib   ;# and _tt, _ff for the other corners
    read_verilog top.v                                  ;# instantiates visalia_icc

For flat timing, read the block's netlist instead of its model, and its parasitics under the
instance's path::

    read_verilog V/netlist/visalia_icc.v
    read_spef -path u_icc V/spef/visalia_icc_ss.spef

Take the block's port budgets from ``V/sdc/visalia_icc_func.sdc``; time scan shift with
``V/sdc/visalia_icc_shift.sdc``. Merge ``V/gds/visalia_icc.gds`` after checking its checksum, and
compare ``V/netlist/visalia_icc_pg.v`` with the GDS in your LVS.

Netlists
--------

``visalia_icc.v`` holds every logic cell, the eleven SRAMs and the tie cells, and leaves out
the filler and tap cells. Use it with the timing models and the SPEF. ``visalia_icc_pg.v``
adds the ``VDD`` and ``VSS`` ports and connections and keeps every cell of the layout, so
that you can compare it with the GDS.

Compact derivative
------------------

The compact derivative (level ``visalia_icc_compact``) is the same block for a
smaller slot: the same RTL, synthesis netlist, constraints, clocks, modes, ports and pin sides,
in 80% of the die. It is a fourth set of views, built by ``make views_compact`` from
the derivative's final database (``build/compact/6_final.*``) with the base's
``constraints/func.sdc`` and ``constraints/shift.sdc``, into ``build/views/compact``. Its files,
formats and the ways to read them are those of the sections above; the module is still
``visalia_icc``, so a top instantiates it the same way and picks the set by its folder. What
differs:

============================ =================================== ===================================
Item                         1.06 GHz base                       Compact derivative
============================ =================================== ===================================
Outline (LEF ``SIZE``)       184.626 x 292.95 um, 54,086 um2     165.294 x 261.63 um, 43,246 um2
Core                         180.306 x 288.630 um                160.974 x 257.310 um
Clock period                 943.4 ps                            943.4 ps (the same SDC)
M9 supply pins               nine straps of each net, 1.6 um     eight straps of each net, 1.6 um
                             wide, y = 2.151 to 290.799 um       wide, y = 2.151 to 259.479 um
                             ``VSS`` from x = 3.36 um, ``VDD``   ``VSS`` from x = 3.36 um, ``VDD``
                             from x = 6.56 um, pitch 21.6 um     from x = 6.56 um, pitch 21.6 um
Clock tree                   ``flow/cts.tcl``                    ``flow/compact/cts.tcl``: the trunks
                                                                 0.12 um on M4/M5 and 0.16 um on
                                                                 M6/M7, spaced 0.072 um
============================ =================================== ===================================

Pins. The 1,928 signal ports keep their edges; their positions follow the smaller outline and
the new arrangement, and only 2 keep their place. On the west edge every port keeps its layer
and its order. On the east edge 400 ports are on the other of M4 and M6 and 477 changed their
order; on the south edge 39 changed layer and 120 their order. The count on each layer is nearly
the base's:

======== ====== =================== =================== =====================================
Edge     Pins   Base: layers        Compact: layers     Compact: span along the edge
======== ====== =================== =================== =====================================
West     1,070  M4 1,070            M4 1,070            y = 67.356 to 257.388 um (base 4.332
                                                        to 288.732 um)
East     730    M4 451, M6 279      M4 451, M6 279      y = 53.964 to 143.504 um (base 105.084
                                                        to 156.24 um)
South    128    M5 85, M7 43        M5 76, M7 52        x = 4.188 to 67.452 um (base 4.188 to
                                                        136.332 um)
North    0
======== ====== =================== =================== =====================================

Place the block from the derivative's pin order (``pins/visalia_icc_pins.csv``), not from the
base's. On the east edge the NoC pins sit above the counter-cache macros, which fill the
south-east corner; on the west edge the packet pins sit above the south-west logic. The pin
figures compare the two pin order files of the views of 2026-12-30, port by port.

Timing models. Each corner's model has 2,752 arcs, as the base's, and an ``area`` of
24,867.1 um2 (base 24,781.0 um2; the derivative has other repair and hold buffers).

Clock latency. The derivative's tree is its own, so its insertion differs from the base's; balance
your tree against these figures, not the base's (rising edge, first and last arrival at the
registers' clock pins, no derates):

============ ======== ============================ ============================
Clock        Corner   Earliest (ps), compact/base  Latest (ps), compact/base
============ ======== ============================ ============================
``clk``      SS       204.5 / 231.4                307.5 / 310.3
``clk``      TT       165.7 / 185.0                251.8 / 253.4
``clk``      FF       144.5 / 160.1                222.2 / 223.1
``lite_clk`` SS       230.3 / 278.9                244.7 / 291.5
``lite_clk`` TT       171.5 / 207.3                183.2 / 216.4
``lite_clk`` FF       137.6 / 165.8                147.8 / 172.6
============ ======== ============================ ============================

Port timing. The port budgets are the base's, since the SDC is the same; the written SDC counts
them from the mean clock arrival at the registers, as above, so only the reference arrivals move:

================== ============ ================================ ================================
File               Clock        Base: mean arrival SS, TT, FF    Compact: mean arrival SS, TT, FF
                                (ps)                             (ps)
================== ============ ================================ ================================
``_func.sdc``      ``clk``      300.0, 240.5, 208.3              269.5, 216.5, 188.0
``_func.sdc``      ``lite_clk`` 300.9, 222.2, 176.5              252.4, 187.6, 150.1
``_shift.sdc``     ``clk``      301.9, 242.4, 210.3              264.9, 213.7, 186.4
``_shift.sdc``     ``lite_clk`` 300.9, 222.2, 176.5              252.4, 187.6, 150.1
================== ============ ================================ ================================

In the derivative ``lite_clk`` arrives about 17 ps before ``clk`` at SS (base: 0.9 ps after).
Its hold margin is smaller than the base's. The derivative's sign-off run on this build gives
setup at SS +2.9 ps and hold at FF +3.5 ps, and the base's +2.3 ps and +10.0 ps. The flow's
final report of the derivative (``build/compact/reports/6_final_summary.txt``) puts its worst
setup path at ``u_seq.node[17]``. The derivative's fill stage swaps cells to SLVT up to 2 ps of
setup slack at SS (``fill_setup_margin``). In this build it swapped 773 cells on the paths to
172 endpoints (``build/compact/logs/8_fill.log``).

Power. The macros are the same eleven SRAMs and dissipate the same power in 80% of the area; the
grid is the base's scheme with the M5 straps fitted to the smaller core (31 at 5.299 um, from
the power grid stage's log). The derivative's sign-off run measured 105.6 mW on the workload at
TT (base 105.9 mW) and a static drop of 1.81% on ``VDD`` and 1.81% on ``VSS`` (base 1.83% and
1.81%; limit 3%).

Figures in this section come from ``make views_compact`` on the derivative's build of the
mended RTL (2026-12-30, ``runs/mend/views-compact.txt``) and from that build's sign-off run
(``signoff run signoff/visalia_icc_compact.toml --record``), which ended ``SIGNOFF PASS`` on
the same GDS. The base's figures are from ``runs/mend/views-base.txt`` and the base's sign-off
run.
