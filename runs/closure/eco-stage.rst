Post-route ECO stage: slew growth and hold buffers
==================================================

These findings come from the databases of the pass at RTL freeze (``freeze-pass.rst``):
``7_drt.odb`` with ``7_drt.spef`` before the stage, ``8_eco.odb`` with ``8_eco.spef`` after it, and
the complete sign-off run of that pass (``signoff-freeze.rst``). Slews and hold slacks are the
flow's own (OpenROAD STA, ``constraints/func.sdc``, SS and FF), except where sign-off is named.

Slew growth through the stage
-----------------------------

Sign-off's one open slew pin, ``_098055_/B``, sits on ``net19462``, a BUFx5 (``place19493``)
driving four loads. The driver did not change, and its input slew stayed at 96.4 and 96.2 ps. The
net was routed anew:

============== ========= ===== ========== ========= ======= ============== ===============
``net19462``   length    vias  on M7      R         C       wire delay     slew at B (SS)
============== ========= ===== ========== ========= ======= ============== ===============
after routing  162.5 um  52    107.5 um   3.11 kOhm 34.4 fF 33.6 ps        158.4 ps
after the ECO  234.9 um  102   4.0 um     5.98 kOhm 42.9 fF 101.7 ps       331.7 ps
============== ========= ===== ========== ========= ======= ============== ===============

The cause was the stage's legalization. The 2,108 hold buffers made it shift 2,969 cells; load
``_098055_`` moved 0.054 um. The stage then removed the wires of every net of every changed or
moved cell: 15,614 nets, 565 of them clock nets, where 11,073 had pins that changed.

34 nets grew by more than half through the stage, with the same driver cell and load count:

======================================================= =====
Why the net grew                                        Nets
======================================================= =====
a cell on the net shifted 0.05 to 0.86 um; net rerouted 20
ripped up by the router's clean-up passes, no cell       10
change (resistance up 32 to 146%)
same route, more coupling from new wires beside it       3
another input of one of its loads moved to a slew        1
buffer, so the whole net was rerouted
======================================================= =====

Hold buffers
------------

The endpoints under the 15 ps margin after detailed routing, at FF, and the 2,108 buffers of the
freeze stage, each traced from its driver to its endpoint:

=============================================== ========= ========= ======= ==========================================
Class                                           under     under     buffers cause
                                                15 ps     10 ps
=============================================== ========= ========= ======= ==========================================
scan SI from the chain's previous register      1,912     166       1,919   chain order: 1,570 of the 1,912 hops cross
                                                                            to another gated clock; launch and capture
                                                                            are a median 1.7 um apart
input port with a 0 ps minimum input delay      46        24        41      the specification's minimum of 0, and the
                                                                            flow reading ports 7.5 ps high (below)
SRAM pins                                       17        2         0       ``wd_in`` of ``u_ctr_cache.u_sram_low``:
                                                                            its clock pin 187.9 ps against 207 to
                                                                            220 ps at the registers
register to register                            107       28        148     122 at a register output, 26 after logic
=============================================== ========= ========= ======= ==========================================

Only six endpoints were under 3 ps, and one was negative: ``rsp_data[247]/SI`` at -4.1 ps.

Flow against sign-off at FF
---------------------------

The flow's STA on ``6_final.odb`` with ``6_final.spef`` (whose body equals sign-off's FF
extraction) was compared with sign-off's FF slacks on its 300 worst hold endpoints (0.74 to
15.19 ps):

- 282 register-launched endpoints: difference 0.00 ps.
- 18 port-launched endpoints: 15 read 7.47 ps higher in the flow, 3 read 4.5 to 5.5 ps higher.
- Over all 23,341 endpoints: inputs of the ``clk`` domain read 7.5 ps higher in the flow, its
  outputs 7.5 ps lower, ``lite_clk`` ports within 1.7 ps.

Port delays count from the mean clock arrival at the registers. The flow takes that arrival with
both corners loaded, sign-off at FF alone; this is the likely cause, and it was not traced
further.

What the stage does now
-----------------------

============================================== =================================================
Change in ``flow/eco.tcl``                     Reason
============================================== =================================================
placement estimates before the routed SPEF     a net that a buffer cuts is estimated again; before,
                                               it kept its old routed load (an SI arrival read
                                               11.6 ps early, a slew buffer's 18.9 ps)
hold margin 10 ps, was 15                      7.5 ps measured on port paths above, 2.5 ps guard
cells that keep their master and place are     only new and resized cells move (was 2,969 moved)
held during legalization, rewired ones too
only nets of new or moved cells and nets that  a rewired cell kept its other nets routed (was
gained or lost a pin are routed again          15,614 nets)
nets of the cells beside a new cell in its row a new cell can take a neighbour pin's last access
are routed again                               point
a pin that the router finds without an access  the router stopped with DRT-1231 on the SE pin of
point has its net routed again, and the router an untouched flop on the rebuilt grid (below)
runs again
a report of nets whose slew grew by half       the list above, on every build
============================================== =================================================

On the freeze ``7_drt.odb`` the first four changes gave 221 hold buffers (was 2,108), 661 nets
routed again, 20 cells moved, 0 router violations, FF hold +8.8 ps in the flow (was -3.0 ps),
``_098055_/B`` at 158.9 ps, no net over 320 ps and no net grown by half. Setup at SS after the
stage read -59.0 ps, against -51.1 ps in the freeze stage; the worst path runs through a slew
buffer whose 61-load input net was routed again with 10% more resistance. The fill stage's Vt
swaps close setup after this stage in both builds.

The cause in the chain order (scan hops across gated clocks) and the early clock of
``u_ctr_cache.u_sram_low`` remain. Both are in the placement and clock-tree stages, and neither
was changed in this pass; with the 10 ps margin they cost fewer than 200 buffers.
