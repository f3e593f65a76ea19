{
  "top": "visalia_icc",
  "files": [
    "rtl/vi_sbox_pkg.sv",
    "rtl/vi_sram_128x64.sv",
    "rtl/vi_sram_256x128.sv",
    "rtl/vi_sram_64x256.sv",
    "rtl/vi_clock_gate.sv",
    "rtl/vi_sbox_front.sv",
    "rtl/vi_sbox_back.sv",
    "rtl/vi_aes_round.sv",
    "rtl/vi_aes_key.sv",
    "rtl/vi_aes.sv",
    "rtl/vi_ghash64.sv",
    "rtl/vi_tag.sv",
    "rtl/vi_data.sv",
    "rtl/vi_req_pipe.sv",
    "rtl/vi_ctr_cache.sv",
    "rtl/vi_axi_m.sv",
    "rtl/vi_seq_crypto.sv",
    "rtl/vi_seq.sv",
    "rtl/vi_regs.sv",
    "rtl/vi_lite.sv",
    "rtl/visalia_icc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "lite_clk",
      "period_ns": 1.8868,
      "target_ns": 1.8868
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "visalia_icc_tb",
    "files": [
      "tb/vi_tb_crypto.sv",
      "tb/vi_tb_axi_memory.sv",
      "tb/vi_tb_lite_master.sv",
      "tb/vi_tb_packet_driver.sv",
      "tb/vi_tb_scoreboard.sv",
      "tb/visalia_icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/aes_vectors.hex",
      "tests/cases/hash_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=misses",
      "+test=integrity",
      "+test=bus_errors",
      "+test=flush",
      "+test=registers",
      "+test=resets",
      "+test=reset_lengths",
      "+test=stress",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/visalia_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 197, Advanced Encryption Standard",
      "Design and Implementation of Unified Hardware for 128-Bit Block Ciphers ARIA and AES (Koo, Ryu, Chang, Lee)"
    ]
  }
}
