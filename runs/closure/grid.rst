Power grid trials
=================

The complete sign-off run at RTL freeze (``runs/signoff-freeze.rst``) measured a static drop of
4.28% on VDD and 3.87% on VSS against the limit of 3%. The drop maps of that run are
``drop_VDD_freeze.png`` and ``drop_VSS_freeze.png`` (``scripts/drop_map.py``: worst drop in each
2.16 um bin, shades in steps of 0.5% of 0.7 V from pale yellow under 0.5% to dark red at 3% and
over; macros grey).

What the map of the freeze run shows
------------------------------------

- The drop rises along each M5 strap between two M8 straps. On the column at x = 175 um it is
  8 mV next to the M8 straps at y = 137 and 158 um and 23.5 mV half-way between them. An M5 strap
  is 0.12 um wide (3.9 ohm/um at 0.463 ohm a square), and ran 21.6 um between feeds.
- East of the last M5 strap (x = 175.4 um) the cells draw through the M1 and M2 rails alone.
  The worst pin, ``input215`` at (182.2, 146.6) um, read 29.9 mV.
- The tag SRAM (``u_pipe.u_tag.u_tag_sram.u_macro``, 4.98 mW at the workload) read 26 mV at its
  pin. It is 21.6 um tall, so one M8 strap pair crossed it.
- Rows that end at a macro, 10 um or more from the nearest M5 strap, read up to 16.7 mV on VSS.

How the trials were judged
--------------------------

``scripts/grid_try.tcl`` rebuilds the grid on the routed database of the freeze run with the
settings under trial, gives each instance its power from the sign-off run's instance table
(``power/instances.tsv``) plus the macro power of the specification (5.0, 3.0 and 2.0 mW for the
three SRAM masters, 106.0 mW in all), sets the kit's layer and cut resistances, and solves the
drop with ``analyze_power_grid``, fed over the M9 block pins. On the freeze grid it gives 4.28%
and 3.87%, the sign-off run's figures.

========================================================== ========== ==========
Grid (M5 straps; M8 straps; everything else as at freeze)   VDD drop   VSS drop
========================================================== ========== ==========
Freeze: M5 10.8 um pitch from 0.3 um; M8 21.6 um            4.28%      3.87%
M5 10.8 um from 3.7 um (core edges 3.7 and 3.75 um away)    3.08%      not run
M5 10.8 um from 3.7 um; M8 10.8 um                          1.91%      2.38%
M5 10.8 um from 3.7 um; M8 10.8 um; macro M5 at 2.7 um      1.92%      not run
M5 5.4 um from 1.0 um; M8 10.8 um (chosen)                  1.83%      1.81%
========================================================== ========== ==========

- Centring the 10.8 um pitch moved the worst point into the macro channels: the rows that end at
  the data banks at x = 49 um were then 10.7 um from a strap (VSS 2.38%).
- A 5.4 um pitch puts a strap within 1.05 um of each core edge and in every macro channel.
- Denser M5 straps over the macros did not help: the drop at the tag SRAM comes through the
  M8 crossing, not along its M5 straps.
- M8 carries no signal wires in this block (signal layers M2 to M7), so halving its pitch costs
  no routing track. The 5.4 um M5 pitch takes about 7% of the M5 tracks and puts an M2 to M5 via
  stack on every rail at each strap.
- With the chosen grid the worst pin on both rails is the tag SRAM's, 12.8 mV (1.83%). The next
  are the data banks at 5.7 mV.

These figures come from the trial script on the freeze database, not from sign-off. The
sign-off figures of the rebuilt grid are in ``runs/closure.rst``.
