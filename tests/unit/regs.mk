# Register interface unit bench
# Run from the repository root: make -f tests/unit/regs.mk

BUILD      := build/regs
PLATFORM   := /opt/orfs/flow/platforms/asap7
# The kit's behavioural model of the clock-gate cell, read in place
CELL_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LITE_RTL   ?= rtl/vi_lite.sv
REGS_RTL   ?= rtl/vi_regs.sv
RTL        := $(LITE_RTL) $(REGS_RTL) rtl/vi_clock_gate.sv
BENCH      := tests/unit/regs_tb.sv
SEED       ?= 1
SIM        ?= $(BUILD)/sim

# Warnings of the kit's cell model file are waived for that file only
WAIVER     := $(BUILD)/cell_model.vlt

.PHONY: test clean

# Run with random initial state, then pass only on a summary line with no failure
test: $(SIM)/Vregs_tb
	$(SIM)/Vregs_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(SIM)/regs_tb.log
	@tail -n 1 $(SIM)/regs_tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

$(WAIVER):
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(CELL_MODEL)"\n' > $@

# Lint the units with every warning, then build the bench
$(SIM)/Vregs_tb: $(RTL) $(BENCH) $(WAIVER)
	mkdir -p $(SIM)
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module vi_regs $(WAIVER) $(REGS_RTL) rtl/vi_clock_gate.sv $(CELL_MODEL)
	verilator --lint-only -Wall --top-module vi_lite $(LITE_RTL)
	verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  --top-module regs_tb --Mdir $(SIM) -o Vregs_tb $(WAIVER) $(BENCH) $(RTL) $(CELL_MODEL)

clean:
	rm -rf $(BUILD)/sim $(WAIVER)
