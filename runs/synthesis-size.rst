Synthesis size and the AES engine count
=======================================

The first synthesis of the whole RTL, with two AES engines, gave 76,336 cells flat and
23,420 um2 of cells and macros (``build/flow/reports/1_synth_stat.txt`` of that run). The plan
estimated about 37,000 and the requirement about 52,000. The plan allows one or two engines
and the setting nearest 52,000 is chosen. One engine is 7,685 cells, so ``AES_ENGINES`` was set
to 1 (commit ``14439c6``).

With one engine the flat netlist has 67,983 cells, of which 12,633 are flops and 5,994 are
buffers (``place/synth_cells.txt``). It is still 31% above 52,000. The units that exceed the
plan most are listed below, with their cells when each is mapped on its own.

================ ========= ========= ============================================================
Unit             Cells     Plan      Cause
================ ========= ========= ============================================================
``vi_req_pipe``  11,637    2,000     512-bit data in S0 to S2, four 512-bit queue entries
``vi_tag``       9,211     3,000     1,024 valid and dirty flops, 384 PLRU flops, 128-way state
                                     reads and the 512-slot dirty encoder
``vi_ctr_cache`` 13,202    5,000     64 tags of 27 bits, the 64-way search and the node buffer
================ ========= ========= ============================================================

No logic was added to reach a size and no function was cut. A fill whose leaf is cached now
takes two AES passes. The bench measures ``fill_crypto_cycles`` 80 with one engine and 48 with
two (``make -f tb/bench.mk engines``), where the figure counts from the context read request
to the response and includes the read beats, the hash, the install and the replay.
