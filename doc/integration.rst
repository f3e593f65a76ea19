Visalia-ICC integration notes
=============================

Visalia-ICC is handed to chip integration as one flat block, ``visalia_icc``, of 184.572 x
292.95 um in ASAP7. You get its layout, an abstract, a timing model for each corner, two
netlists, its parasitics, its constraints for each mode and the order of its pins. Every view
is written by ``make`` from the routed database of the final stage, so the views always
describe the same layout.

Figures in these notes come from one run of ``make views`` on the routed database of commit
``64029bf``, the run at RTL freeze (see the run record *Pass to GDS at RTL freeze*). That
database holds the RTL of commit ``6ad8f7b`` after the post-route ECO and fill stages. The
figures change when the layout changes.

Views
-----

================ ==================================== ================================================
View             File under ``build/views``           How it is built
================ ==================================== ================================================
Layout           ``gds/visalia_icc.gds`` and          Copy of the GDS that the final stage streamed,
                 ``visalia_icc.gds.sha256``           with its SHA-256 checksum
Abstract         ``lef/visalia_icc.lef``              ``write_abstract_lef -bloat_occupied_layers``
Timing model     ``lib/visalia_icc_ss.lib``,          ``write_timing_model``, one OpenROAD session
                 ``_tt.lib``, ``_ff.lib``             for each corner
Netlist          ``netlist/visalia_icc.v``            ``write_verilog`` without filler and tap cells
Netlist for LVS  ``netlist/visalia_icc_pg.v``         ``write_verilog -include_pwr_gnd``, every cell
Parasitics       ``spef/visalia_icc_ss.spef``,        The final stage's extraction, one file for each
                 ``_tt.spef``, ``_ff.spef``           corner
Constraints      ``sdc/visalia_icc_func.sdc``,        ``write_sdc`` after ``constraints/func.sdc`` or
                 ``visalia_icc_shift.sdc``            ``shift.sdc`` is read on the routed block
Pin order        ``pins/visalia_icc_pins.csv``        ``scripts/pin_order.tcl``, by query of the
                                                      block's terminals
================ ==================================== ================================================

Building the views
------------------

Run ``make views`` from the repository's root, and then ``make views_check``. Each view also
has its own target (``views_gds``, ``views_lef``, ``views_netlist``, ``views_liberty``,
``views_spef``, ``views_sdc`` and ``views_pins``). The views follow the final database, so make
rebuilds the flow first where its inputs have changed.

Two variables move the views:

=================== ================= ====================================================
Variable            Default           Meaning
=================== ================= ====================================================
``VIEWS_DB_DIR``    ``$(FLOW_DIR)``   Folder of ``6_final.odb``, ``6_final.gds`` and
                                      ``6_final.spef``
``VIEWS_DIR``       ``build/views``   Folder of the views, their logs (``logs/``) and the
                                      SDC copy for the timing models (``work/``)
=================== ================= ====================================================

A target fails when its input is missing or when OpenROAD stops or prints an error. The
OpenROAD sessions run one at a time on 4 threads, so do not call the targets with ``-j``.
The whole set took 13 minutes beside a sign-off run on the build machine, including the
unpacking of the cell libraries into an empty ``FLOW_DIR``. ``views_check`` lists
every file with its size, verifies the GDS checksum, and fails unless the LEF, the pin order
and the netlist have the same number of signal ports.

Layout
------

The GDS is the routed DEF merged with the cells' layouts, with ``visalia_icc`` as its top cell.
The kit's SRAM macros (``fakeram_256x128``, ``fakeram7_128x64`` and ``fakeram7_64x256``) have
no layout, so their cells in the GDS are empty. Compare the checksum file after every copy.

Abstract
--------

The LEF is a ``CLASS BLOCK`` macro of 184.572 x 292.95 um. Every routing layer that the block
uses is obstructed over the whole block, so you must not route across it. Signals and clocks
are routed on M1 to M7 inside the block, and its grid has straps on M5, M8 and M9.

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
South    128    M5 86, M7 42     ``s_axil_*``, ``irq``, clocks, resets and scan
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

Each model is built from ``constraints/func.sdc`` with the clocks propagated and the final
stage's parasitics. ``set_driving_cell`` is removed from a copy of the SDC first, because
``write_timing_model`` adds the clock port's driver to every arc. At SS that driver added
15.8 to 16.0 ps to every clock to output arc at 5.76 fF, and 13.0 to 16.0 ps to the clock
insertion of the rising edge. Your own driver of ``clk`` and ``lite_clk`` is then timed
at the top.

The arcs are nominal. ``write_timing_model`` leaves out the SDC's derates (5% on cells and
nets, 10% on the SRAMs), so apply your own derates to the block's instance. Each arc has one
table, taken from the latest path. A timing session at FF without derates, with 5.76 fF on
the port, gave ``rsp_valid`` 301.5 ps from ``clk`` on its latest path and 291.2 ps on its
earliest, so allow for that spread when you check hold at the top.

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
``area`` is 24,918.6 um2, the sum of the cells' and macros' Liberty areas. Take the outline
from the LEF.

The clock insertion as the models give it, for the rising edge. The earliest and latest
figures are the first and last arrival at the registers' clock pins, without derates.

============ ======== ================ ================
Clock        Corner   Earliest (ps)    Latest (ps)
============ ======== ================ ================
``clk``      SS       215.9            301.5
``clk``      TT       170.7            242.9
``clk``      FF       146.2            212.1
``lite_clk`` SS       268.3            284.8
``lite_clk`` TT       200.8            214.3
``lite_clk`` FF       162.1            174.1
============ ======== ================ ================

Balance your tree against these figures. The clock to output of ``rsp_valid`` shows how far
the corners differ, at a load of 5.76 fF:

======== =========== ===========
Corner   Rise (ps)   Fall (ps)
======== =========== ===========
SS       497.3       482.6
TT       369.4       366.4
FF       299.6       300.1
======== =========== ===========

Parasitics
----------

The ASAP7 kit has one set of extraction rules (``rcx_patterns.rules``, one process corner).
The three SPEF files are therefore the same extraction, under the name of each corner.
The 16 scan port buffers and their nets are named without brackets (``scan_in_0_buffer``,
``scan_out_0_buffer``), so OpenSTA matches every instance and net of the SPEF. The five
sessions that read it for these views (three timing models and two SDC files) printed no
``STA-1648`` or ``STA-1650`` warning.

Constraints by mode
-------------------

The constraints are written by ``write_sdc`` after the committed SDC is read on the routed
block with all three corners and their parasitics. Every value is resolved, one port bit per
line. Port delays count from the mean clock arrival at the registers, so each input and
output delay carries ``-reference_pin`` on the clock pin of the register nearest that mean at
every corner. The driving cell and the load of each port are kept as written.

================== ============ ============ ======================================
File               Clock        Period       Mean arrival at SS, TT, FF (ps)
================== ============ ============ ======================================
``_func.sdc``      ``clk``      943.4 ps     291.2, 231.8, 199.8
``_func.sdc``      ``lite_clk`` 1,886.8 ps   291.7, 218.0, 175.6
``_shift.sdc``     ``clk``      10,000 ps    296.2, 236.6, 204.5
``_shift.sdc``     ``lite_clk`` 10,000 ps    291.7, 218.0, 175.6
================== ============ ============ ======================================

Netlists
--------

``visalia_icc.v`` holds every logic cell, the eleven SRAMs and the tie cells, and leaves out
the filler and tap cells. Use it with the timing models and the SPEF. ``visalia_icc_pg.v``
adds the ``VDD`` and ``VSS`` ports and connections and keeps every cell of the layout, so
that you can compare it with the GDS.
