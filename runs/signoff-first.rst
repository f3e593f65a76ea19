First complete sign-off run
===========================

``signoff run signoff/visalia_icc.toml`` ran once, whole, on the first final database
(``first-full-pass.rst``), in both modes and at SS, TT and FF. It took 58 minutes. The verdict
was ``SIGNOFF FAIL``: 10 checks passed, 8 failed and 12 stayed open. Every check line and
failing item is in ``signoff-first/verdict.txt``.

The eight failed checks (``gatesim``, ``equiv``, ``placement``, ``macros``, ``grid``,
``antenna``, ``lvs``, ``corners``) failed on one item each: a row in ``signoff/pending`` under
which nothing failed. Their own items all passed, LVS included. The open checks, their
figures and what each led to:

=============== ===================================================== ==============================================
Check           Failing item (figure)                                 Cause and the change that followed
=============== ===================================================== ==============================================
slack           setup func SS -23.0 ps, 136 endpoints, all from       ``rst_n`` reached 12,581 flops after a 40%
                ``rst_n``; hold -38.0 ps at SS, -28.7 ps at FF, from  input delay. Commit ``6ad8f7b``: every register
                ``scan_in[2]``                                        but the port handshake flops resets from the
                                                                      registered flag. The scan-input hold paths read
                                                                      no wire (next row), and the flow had no hold
                                                                      repair after routing: the fill stage now
                                                                      repairs slew and hold and routes the change.
parasitics      32 of 79,887 nets without parasitics                  The port buffers of the scan ports were named
power, ir       run stopped: ``scan_out\[3\]_buffer`` not found       ``scan_out[3]_buffer``, which the extraction
                                                                      escaped. Commit ``a4dffbe`` names them without
                                                                      brackets.
drc             M6.W.2: 110 markers; V7.M7.EN.1: 16 (114 of 570       The M5 to M8 via stacks under the 1.6 um M8
                windows)                                              straps had 1.5 um M6 landings. Commit
                                                                      ``485e222``: at most six cut rows (0.42 um).
routing         1 M4 spacing marker at the stacked counter-cache      Commit ``1eeb702``: 4.32 um between the two
                macros                                                macros.
clocks          clock-pin slew 75.6 ps at TT (limit 60), 23 pins;     A 37 x 40 um leaf of the line register's gated
                port skew 53.9 ps (limit 47.2), 6 registers           tree. Commit ``77c399b``: leaf clusters at most
                                                                      30 um across.
electrical      slew over 320 ps at 351 pins (SS), worst 512.6 ps     Repair at global route used the estimate only.
                                                                      Commit ``77c399b``: slew margin of 25%; the fill
                                                                      stage repairs slew again on the extracted
                                                                      parasitics.
crossings       11,026 crossings between ``clk`` and ``lite_clk``     The two clocks come from one source with aligned
                without an entry                                      edges: ``related_clocks`` in the configuration
                                                                      (commit ``8a8d6aa``).
structure       44 constant outputs, 9 unread inputs                  The fixed AXI4 fields and the ignored response
                                                                      IDs and ``rlast``, listed with the interface's
                                                                      reasons (commit ``8a8d6aa``).
rtl             29 outputs and 86 registers differ from the RTL       The RTL changed during the run (commit
                                                                      ``6ad8f7b``, 13 minutes after the start). The
                                                                      check ran after that, on the old netlist.
record          no row in ``runs/signoff.csv``                        The next complete run is recorded.
=============== ===================================================== ==============================================

Figures of the run: synthesized cells 67,972, core area 51,946 um2, die 53,989 um2, standard-cell
area 10,455 um2, wire length 847,450 um, 56,252 timed endpoints, two exceptions. The bench,
coverage and mutants ran on the RTL before commit ``6ad8f7b``. A run of ``structure`` and
``crossings`` alone, with the configuration of commit ``8a8d6aa`` on the same database, passed
both.
