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

# Synthesis of vi_seq with its children and its timing before placement
LIBRARY := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIBRARIES := SIMPLE_LVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
  OA_LVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 INVBUF_RVT_SS_nldm_220122
SEQUENTIAL := SEQ_LVT_SS_nldm_220123 SEQ_RVT_SS_nldm_220123

timing: $(CRYPTO_SOURCES) $(SEQ_SOURCES)
	mkdir -p $(BUILD)/lib
	for name in $(LIBRARIES); do gunzip -c $(LIBRARY)/asap7sc7p5t_$$name.lib.gz > $(BUILD)/lib/asap7sc7p5t_$$name.lib; done
	for name in $(SEQUENTIAL); do cp $(LIBRARY)/asap7sc7p5t_$$name.lib $(BUILD)/lib/; done
	cp $(LIBRARY)/fakeram7_64x256.lib $(BUILD)/lib/
	printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > $(BUILD)/abc.constr
	yosys -q -l $(BUILD)/seq_synth.log seq_timing.ys
	grep -A1 'cells$$' $(BUILD)/vi_seq_stat.txt | grep cells
	sta -no_init -exit seq_timing.tcl 2>&1 | grep -v '^Warning 1212' | tee $(BUILD)/seq_timing.log
	! grep -q 'VIOLATED\|Error' $(BUILD)/seq_timing.log
