# Sequencer unit bench and unit synthesis
# Run from tests/unit/seq: make bench (both engine counts), make timing

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/seq
CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

CRYPTO_SOURCES := $(RTL)/vi_sbox_pkg.sv $(RTL)/vi_sbox_front.sv $(RTL)/vi_sbox_back.sv $(RTL)/vi_sbox.sv \
  $(RTL)/vi_aes_key.sv $(RTL)/vi_aes_round.sv $(RTL)/vi_aes.sv $(RTL)/vi_ghash64.sv
SEQ_SOURCES := $(RTL)/vi_sram_64x256.sv $(RTL)/vi_clock_gate.sv $(RTL)/vi_ctr_cache.sv $(RTL)/vi_axi_m.sv \
  $(RTL)/vi_seq_crypto.sv $(RTL)/vi_seq.sv
BENCH_SOURCES := vi_seq_tb_pkg.sv $(CRYPTO_SOURCES) $(CELLS) $(ROOT)/tb/models/fakeram7_64x256.sv \
  $(SEQ_SOURCES) vi_seq_tb.sv
VERILATOR := verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench1 bench2 timing

bench: bench2 bench1

# Each run ends with "N passed, M failed"; the target fails unless M is 0
bench1 bench2: bench%: $(BUILD)/e%/Vvi_seq_tb
	$(BUILD)/e$*/Vvi_seq_tb | tee $(BUILD)/bench_e$*.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/bench_e$*.log

$(BUILD)/e%/Vvi_seq_tb: $(BENCH_SOURCES)
	mkdir -p $(BUILD)/e$*
	$(VERILATOR) -GAES_ENGINES=$* --top-module vi_seq_tb --Mdir $(BUILD)/e$* -o Vvi_seq_tb $(BENCH_SOURCES)
