# Request pipeline unit bench

PIPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PIPE_BUILD := $(PIPE_ROOT)/build/pipe
PIPE_CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

PIPE_SOURCES := \
  $(PIPE_ROOT)/rtl/vi_req_pipe.sv \
  $(PIPE_ROOT)/rtl/vi_tag.sv \
  $(PIPE_ROOT)/rtl/vi_data.sv \
  $(PIPE_ROOT)/rtl/vi_sram_128x64.sv \
  $(PIPE_ROOT)/rtl/vi_sram_256x128.sv \
  $(PIPE_ROOT)/rtl/vi_clock_gate.sv \
  $(PIPE_ROOT)/tb/models/fakeram7_128x64.sv \
  $(PIPE_ROOT)/tb/models/fakeram_256x128.sv \
  $(PIPE_ROOT)/tests/unit/pipe_tb.sv

.PHONY: pipe pipe-timing

# Build and run; the bench ends with "N passed, M failed" and fails the target on any failure
pipe: $(PIPE_BUILD)/sim/Vpipe_tb
	$(PIPE_BUILD)/sim/Vpipe_tb | tee $(PIPE_BUILD)/pipe.log
	grep -q "^[0-9]* passed, 0 failed" $(PIPE_BUILD)/pipe.log

# SPECIFYIGN and TIMESCALEMOD come from the kit's cell model (for the clock gate);
# INITIALDLY from the bench driving the unit's inputs with nonblocking assignments
$(PIPE_BUILD)/sim/Vpipe_tb: $(PIPE_SOURCES)
	mkdir -p $(PIPE_BUILD)/sim
	verilator --binary --timing -j 4 -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module pipe_tb -Mdir $(PIPE_BUILD)/sim -o Vpipe_tb $(PIPE_SOURCES) $(PIPE_CELLS)

# Unit synthesis and timing at SS; fails if the tag-to-bank path (S2) misses after placement
PIPE_LIBRARY := /opt/orfs/flow/platforms/asap7/lib/NLDM
PIPE_CELL_LIBS := AO_LVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 INVBUF_RVT_SS_nldm_220122 \
  OA_LVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
PIPE_SEQ_LIBS := SEQ_LVT_SS_nldm_220123 SEQ_RVT_SS_nldm_220123

# ABC keeps merged Liberty files in $$TMPDIR under a key that ignores the file order,
# so the run gets a cache of its own
pipe-timing:
	mkdir -p $(PIPE_BUILD)/lib $(PIPE_BUILD)/tmp
	for name in $(PIPE_CELL_LIBS); do gunzip -c $(PIPE_LIBRARY)/asap7sc7p5t_$$name.lib.gz > $(PIPE_BUILD)/lib/asap7sc7p5t_$$name.lib; done
	for name in $(PIPE_SEQ_LIBS); do cp $(PIPE_LIBRARY)/asap7sc7p5t_$$name.lib $(PIPE_BUILD)/lib/; done
	cp $(PIPE_LIBRARY)/fakeram7_128x64.lib $(PIPE_LIBRARY)/fakeram_256x128.lib $(PIPE_BUILD)/lib/
	cd $(PIPE_ROOT) && TMPDIR=$(PIPE_BUILD)/tmp yosys -q -l $(PIPE_BUILD)/pipe_synth.log -c tests/unit/pipe_synth.tcl
	grep -E '^=== |cells$$' $(PIPE_BUILD)/pipe_units.txt
	cd $(PIPE_ROOT) && openroad -exit -no_init tests/unit/pipe_timing.tcl 2>&1 | grep -v 'STA-1212' | tee $(PIPE_BUILD)/pipe_timing.log | grep '^pipe_timing\|^worst\|^tns\|^Design area'
	grep -q 'slack (MET)' $(PIPE_BUILD)/pipe_s2_placed.txt
