Output of 'make eco_outlook' on the closure base (flow of commit 68d7388, build folder begun from the first closure build's detailed route), 2026-12-26 17:22 UTC

mode func, database build/flow/6_final.odb
SS setup: WNS -30.8 ps, TNS -1866.6 ps, 178 failing endpoints
  unit top              50 endpoints, WNS   -26.4 ps, TNS     -607.7 ps
  unit u_pipe           35 endpoints, WNS   -23.5 ps, TNS     -327.6 ps
  unit u_regs            1 endpoints, WNS   -11.6 ps, TNS      -11.6 ps
  unit u_seq            92 endpoints, WNS   -30.8 ps, TNS     -919.7 ps
  kind reg_to_reg        124 endpoints
  kind hash_loop          25 endpoints
  kind macro_output       29 endpoints
  cells on failing paths: 1078 (SLVT 3, LVT 340, RVT 735), macros 1
  worst          slack  -30.8: u_seq.rd_beat_kind[0]$_SDFF_PP0_/QN -> u_seq.node[334]$_SDFFE_PP0P_/D
    launch clock 316.2, access 75.0, 9 cells 693.2, wires 83.4, setup 25.6, capture clock 274.6
  worst          slack  -30.5: u_seq.u_ctr_cache.update_slot[2]$_SDFF_PP0_/QN -> u_seq.u_ctr_cache.tag_counts[10][3]$_SDFFCE_PN0P_/D
    launch clock 319.8, access 95.1, 13 cells 706.2, wires 32.9, setup 32.8, capture clock 260.6
  worst          slack  -28.5: u_seq.u_ctr_cache.update_slot[2]$_SDFF_PP0_/QN -> u_seq.u_ctr_cache.tag_counts[20][3]$_SDFFCE_PN0P_/D
    launch clock 319.8, access 95.1, 13 cells 704.6, wires 32.8, setup 32.5, capture clock 260.6
  worst          slack  -28.1: u_seq.hash_state[4]$_DFF_P_/QN -> u_seq.ghash_digest[40]$_SDFF_PP0_/D
    launch clock 347.4, access 66.8, 16 cells 673.8, wires 53.3, setup 33.6, capture clock 258.7
  worst          slack  -27.1: u_seq.u_ctr_cache.update_slot[2]$_SDFF_PP0_/QN -> u_seq.u_ctr_cache.tag_counts[15][3]$_SDFFCE_PN0P_/D
    launch clock 319.8, access 95.1, 13 cells 706.6, wires 33.1, setup 30.8, capture clock 262.7
  worst          slack  -26.8: u_seq.u_ghash.second$_SDFF_PP0_/QN -> u_seq.ghash_digest[49]$_SDFF_PP0_/D
    launch clock 339.0, access 74.4, 16 cells 701.1, wires 42.3, setup 24.5, capture clock 266.4
  worst          slack  -26.4: u_pipe.queue_head[1]$_SDFFE_PP0P_/QN -> cmd_line[267]$_SDFFE_PP0P_/D
    launch clock 316.1, access 91.5, 13 cells 643.8, wires 95.1, setup 33.7, capture clock 265.7
  worst          slack  -25.4: u_seq.u_ghash.second$_SDFF_PP0_/QN -> u_seq.ghash_digest[30]$_SDFF_PP0_/D
    launch clock 339.0, access 74.4, 15 cells 649.7, wires 80.2, setup 33.7, capture clock 263.7
  worst          slack  -25.2: u_seq.u_ghash.second$_SDFF_PP0_/QN -> u_seq.ghash_digest[33]$_SDFF_PP0_/D
    launch clock 339.0, access 74.5, 14 cells 650.2, wires 87.0, setup 26.5, capture clock 263.9
  worst          slack  -24.9: u_seq.rd_beat_index$_SDFF_PP0_/QN -> cmd_line[120]$_SDFFE_PP0P_/D
    launch clock 321.9, access 109.3, 7 cells 508.4, wires 206.8, setup 32.6, capture clock 266.1
  reg_to_reg     slack  -30.8: u_seq.rd_beat_kind[0]$_SDFF_PP0_/QN -> u_seq.node[334]$_SDFFE_PP0P_/D
    launch clock 316.2, access 75.0, 9 cells 693.2, wires 83.4, setup 25.6, capture clock 274.6
  hash_loop      slack  -26.8: u_seq.u_ghash.second$_SDFF_PP0_/QN -> u_seq.ghash_digest[49]$_SDFF_PP0_/D
    launch clock 339.0, access 74.4, 16 cells 701.1, wires 42.3, setup 24.5, capture clock 266.4
  macro_output   slack  -19.1: u_pipe.u_tag.u_tag_sram.u_macro/rd_out[26] -> u_pipe.u_tag.dirty_bits[217]$_SDFFE_PP0P_/D
    launch clock 258.9, access 239.8, 12 cells 570.4, wires 79.9, setup 29.6, capture clock 271.2
SS hold: WNS 23.4 ps, TNS 0.0 ps, 0 failing endpoints
FF setup: WNS 217.3 ps, TNS 0.0 ps, 0 failing endpoints
FF hold: WNS 8.5 ps, TNS 0.0 ps, 0 failing endpoints
  tag_to_bank SS slack   32.2: u_pipe.u_tag.u_tag_sram.u_macro/rd_out[49] -> u_pipe.u_data.g_bank[7].u_sram.u_macro/we_in
    launch clock 258.9, access 239.8, 10 cells 498.8, wires 41.8, setup 50.0, capture clock 222.2
  hash_loop SS   slack  -26.8: u_seq.u_ghash.second$_SDFF_PP0_/QN -> u_seq.ghash_digest[49]$_SDFF_PP0_/D
    launch clock 339.0, access 74.4, 16 cells 701.1, wires 42.3, setup 24.5, capture clock 266.4
standard cells 78278, SLVT 1698 (2.2%)
mode shift, database build/flow/6_final.odb
SS setup: WNS 4988.2 ps, TNS 0.0 ps, 0 failing endpoints
SS hold: WNS 27.5 ps, TNS 0.0 ps, 0 failing endpoints
FF setup: WNS 5335.0 ps, TNS 0.0 ps, 0 failing endpoints
FF hold: WNS 10.0 ps, TNS 0.0 ps, 0 failing endpoints
  tag_to_bank SS slack 8850.4: u_pipe.u_tag.u_tag_sram.u_macro/rd_out[49] -> u_pipe.u_data.g_bank[7].u_sram.u_macro/we_in
    launch clock 258.9, access 239.8, 10 cells 498.8, wires 41.8, setup 50.0, capture clock 222.2
  hash_loop: no path in mode shift
standard cells 78278, SLVT 1698 (2.2%)
