Placement timing
================

The first placement with two engines ended at WNS -43.4 ps and TNS -36.7 ns (80,371 cells,
47.4% of a 183.2 x 293.2 um core). With one engine and one round of setup repair the placed
design ended at WNS -47.8 ps and TNS -87.4 ns (72,246 cells). The worst endpoints were the
sequencer state, the response register and the counter-cache tags::

    u_seq.state[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  890.93  938.69  -47.76 (VIOLATED)
    rsp_data[392]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  878.68  923.83  -45.15 (VIOLATED)
    u_seq.ghash_digest[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  891.77  936.05  -44.28 (VIOLATED)

One repair round left most endpoints short by a few picoseconds, so the place stage now
repeats setup repair until a round gains nothing (four rounds: -83, -48, -36, -7.7, -5.7 ps),
allows SLVT after the first round, and repairs once more after legalization (commit
``939e3a4``). The result is WNS -1.3 ps and TNS -4.8 ps, with 108 SLVT cells (0.1%) and 47.5%
utilization of a 180.144 x 288.360 um core (``place/worst_paths.txt``).

================== =========== ===========
Figure             Before      After
================== =========== ===========
WNS at SS          -47.8 ps    -1.3 ps
TNS at SS          -87,386 ps  -4.8 ps
SLVT cells         5           108
Utilization        47.4%       47.5%
================== =========== ===========

Every remaining failing path starts at ``rst_n``. Its input delay is 40% of the period and it
drives the synchronous reset of about 12,600 flops, so the reset tree has about 510 ps. The
named paths have margin (``place/key_paths.txt``): the S2 tag-to-bank path +156 ps, the hash
loop +12.9 ps, the AES stages +68 ps.

The density picture shows the cells packed into the channels between the bank pairs and in
the central channel, at 60% to 80% of a bin, with the north-east quarter empty. Whether the
channels route is not known until a global route is run. Hold, the FF corner and the clock
tree were not run.
