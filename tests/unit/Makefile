# Crypto unit tests (Verilator)

RTL := ../../rtl
BUILD := ../../build/crypto
CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR := verilator --binary --timing -j 4 --unroll-count 4 -Wno-fatal

AES_SOURCES := $(RTL)/vi_sbox_pkg.sv $(RTL)/vi_sbox_front.sv $(RTL)/vi_sbox_back.sv $(RTL)/vi_sbox.sv \
  $(RTL)/vi_aes_key.sv $(RTL)/vi_aes_round.sv $(RTL)/vi_aes.sv $(RTL)/vi_clock_gate.sv
GHASH_SOURCES := $(RTL)/vi_ghash64.sv $(RTL)/vi_clock_gate.sv

.PHONY: all aes ghash
all: aes ghash

# Each bench ends with "N passed, M failed"; the target fails unless M is 0
aes: $(BUILD)/aes/Vaes_tb
	$(BUILD)/aes/Vaes_tb | tee $(BUILD)/aes.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/aes.log

ghash: $(BUILD)/ghash/Vghash_tb
	$(BUILD)/ghash/Vghash_tb | tee $(BUILD)/ghash.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/ghash.log

$(BUILD)/aes/Vaes_tb: aes_tb.sv $(AES_SOURCES)
	mkdir -p $(BUILD)/aes
	$(VERILATOR) --top-module aes_tb --Mdir $(BUILD)/aes $(AES_SOURCES) $(CELLS) aes_tb.sv

$(BUILD)/ghash/Vghash_tb: ghash_tb.sv $(GHASH_SOURCES)
	mkdir -p $(BUILD)/ghash
	$(VERILATOR) --top-module ghash_tb --Mdir $(BUILD)/ghash $(GHASH_SOURCES) $(CELLS) ghash_tb.sv

# Synthesis of each unit alone and its timing before placement
LIBRARY := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIBRARIES := SIMPLE_LVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
  OA_LVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 INVBUF_RVT_SS_nldm_220122
SEQUENTIAL := SEQ_LVT_SS_nldm_220123 SEQ_RVT_SS_nldm_220123

.PHONY: timing
timing: $(AES_SOURCES) $(GHASH_SOURCES)
	mkdir -p $(BUILD)/lib
	for name in $(LIBRARIES); do gunzip -c $(LIBRARY)/asap7sc7p5t_$$name.lib.gz > $(BUILD)/lib/asap7sc7p5t_$$name.lib; done
	for name in $(SEQUENTIAL); do cp $(LIBRARY)/asap7sc7p5t_$$name.lib $(BUILD)/lib/; done
	printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > $(BUILD)/abc.constr
	yosys -q -l $(BUILD)/crypto_synth.log crypto_timing.ys
	grep -A1 'cells$$' $(BUILD)/vi_aes_stat.txt $(BUILD)/vi_ghash64_stat.txt | grep cells
	sta -no_init -exit crypto_timing.tcl 2>&1 | grep -v '^Warning 1212' | tee $(BUILD)/crypto_timing.log
	! grep -q 'BELOW\|VIOLATED\|Error' $(BUILD)/crypto_timing.log
