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

.PHONY: pipe

# Build and run; the bench ends with "N passed, M failed" and fails the target on any failure
pipe: $(PIPE_BUILD)/sim/Vpipe_tb
	$(PIPE_BUILD)/sim/Vpipe_tb | tee $(PIPE_BUILD)/pipe.log
	grep -q "^[0-9]* passed, 0 failed" $(PIPE_BUILD)/pipe.log

# SPECIFYIGN and TIMESCALEMOD come from the kit's cell model (for the clock gate);
# INITIALDLY from the bench driving the unit's inputs with nonblocking assignments
$(PIPE_BUILD)/sim/Vpipe_tb: $(PIPE_SOURCES)
	verilator --binary --timing -j 4 -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module pipe_tb -Mdir $(PIPE_BUILD)/sim -o Vpipe_tb $(PIPE_SOURCES) $(PIPE_CELLS)
