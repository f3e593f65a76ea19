# Scan flush and four-state reset tests, from the project root:
#   make -f tests/test.mk scan_flush [NETLIST=netlist.v]
#   make -f tests/test.mk xprop

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Keep the including makefile's default goal
TEST_SAVED_GOAL := $(.DEFAULT_GOAL)

TEST_BUILD ?= build/tests
TEST_KIT_CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell
TEST_OPENROAD := openroad -no_init -no_splash -exit
TEST_SRAM_MODELS := $(wildcard tb/models/*.sv)

.PHONY: scan_flush xprop

# Scan flush: the placed netlist unless another is named; eight chains, as the interface gives
SCAN_PLACE_DB ?= $(or $(FLOW_DIR),build/flow)/4_place.odb
NETLIST ?= $(TEST_BUILD)/scan/4_place.v
SCAN_BUILD := $(TEST_BUILD)/scan
SCAN_CHAINS := 0 1 2 3 4 5 6 7

$(TEST_BUILD)/scan/4_place.v: $(SCAN_PLACE_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "Writing the netlist of $<"
	@PLACE_DB=$< NETLIST_OUT=$@ $(TEST_OPENROAD) tests/scan/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/write_netlist.log; rm -f $@; exit 1; }

# One chain alone on its shift cone. The kit has RVT models only: other thresholds map to them, and
# every scan flop to the wrapper with a delayed output.
scan_chain_%:
	@echo "chain $*: simulating its shift cone"
	@{ NETLIST=$(NETLIST) CONE_CHAIN=$* CONE_OUT=$(SCAN_BUILD)/cone$*.v $(TEST_OPENROAD) tests/scan/trace_chains.tcl \
	  && sed -E -e 's/^(\s*)SDFHx[1-4]_ASAP7_75t_(L|SL|R)(\s)/\1scan_flop_delay\3/' \
	    -e 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL)(\s)/\1_ASAP7_75t_R\3/' $(SCAN_BUILD)/cone$*.v > $(SCAN_BUILD)/cone$*_sim.v \
	  && iverilog -g2012 -o $(SCAN_BUILD)/cone$*.vvp -s scan_flush_tb tests/scan/scan_flush_tb.sv tests/scan/scan_flop_delay.sv \
	    $(SCAN_BUILD)/cone$*_sim.v $(TEST_SRAM_MODELS) $(TEST_KIT_CELLS)/asap7sc7p5t_*.v \
	  && vvp -n $(SCAN_BUILD)/cone$*.vvp +chain=$* +chains=$(SCAN_BUILD)/chains.txt; } > $(SCAN_BUILD)/chain$*.log 2>&1; \
	  grep -E '^chain $*: .*(PASS|FAIL)' $(SCAN_BUILD)/chain$*.log > $(SCAN_BUILD)/chain$*.result \
	  || echo "chain $*: FAIL (no result, see $(SCAN_BUILD)/chain$*.log)" > $(SCAN_BUILD)/chain$*.result; \
	  cat $(SCAN_BUILD)/chain$*.result

# Trace every chain, then run the chains four at a time; a missing result counts as a failure
scan_flush: $(NETLIST) tests/scan/trace_chains.tcl tests/scan/scan_flush_tb.sv tests/scan/scan_flop_delay.sv
	@mkdir -p $(SCAN_BUILD)
	@rm -f $(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/chain*.result
	@echo "Tracing the chains of $(NETLIST)"
	@NETLIST=$(NETLIST) CHAINS_OUT=$(SCAN_BUILD)/chains.txt $(TEST_OPENROAD) tests/scan/trace_chains.tcl \
	  > $(SCAN_BUILD)/trace.log 2>&1 || { tail -20 $(SCAN_BUILD)/trace.log; exit 1; }
	@grep -E '^(Netlist|Chain|Not on|every)' $(SCAN_BUILD)/trace.log
	@$(MAKE) --no-print-directory -f tests/test.mk -j 4 NETLIST=$(NETLIST) TEST_BUILD=$(TEST_BUILD) \
	  $(addprefix scan_chain_,$(SCAN_CHAINS))
	@echo "Results"
	@cat $(foreach chain,$(SCAN_CHAINS),$(SCAN_BUILD)/chain$(chain).result) > $(SCAN_BUILD)/results.txt
	@grep '^every scan flop' $(SCAN_BUILD)/trace.log >> $(SCAN_BUILD)/results.txt
	@test "$$(wc -l < $(SCAN_BUILD)/chains.txt)" -eq $(words $(SCAN_CHAINS)) \
	  || echo "chain count: $$(wc -l < $(SCAN_BUILD)/chains.txt) in the netlist, $(words $(SCAN_CHAINS)) simulated, FAIL" \
	  >> $(SCAN_BUILD)/results.txt
	@cat $(SCAN_BUILD)/results.txt
	@passed=$$(grep -c 'PASS$$' $(SCAN_BUILD)/results.txt); failed=$$(grep -c FAIL $(SCAN_BUILD)/results.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $$(($(words $(SCAN_CHAINS)) + 1))

# Four-state reset test on the RTL of design.json. Icarus notes that do not stop the compile are left
# out of the report: the kit's ifnone paths and the sensitivity of always_* blocks to whole vectors.
XPROP_BUILD := $(TEST_BUILD)/xprop
XPROP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_ARGS ?=

xprop: tests/xprop/xprop_tb.sv
	@mkdir -p $(XPROP_BUILD)
	@echo "Compiling the RTL with Icarus"
	@iverilog -g2012 -o $(XPROP_BUILD)/xprop.vvp -s xprop_tb tests/xprop/xprop_tb.sv $(XPROP_FILES) $(TEST_SRAM_MODELS) \
	  $(TEST_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(XPROP_BUILD)/compile.log 2>&1 \
	  || { grep -E 'error|sorry' $(XPROP_BUILD)/compile.log | grep -vE 'ifnone with an edge|constant selects in always'; \
	  echo "Icarus compile: FAIL"; echo "0 passed, 1 failed"; exit 1; }
	@vvp -n $(XPROP_BUILD)/xprop.vvp $(XPROP_ARGS) | tee $(XPROP_BUILD)/xprop.log
	@grep -qx '[0-9]* passed, 0 failed' $(XPROP_BUILD)/xprop.log

# The same bench on a gate-level netlist (XPROP_NETLIST): as in the scan flush, every threshold maps to the
# kit's RVT models and every scan flop to the wrapper with a delayed output
.PHONY: xprop_netlist
XPROP_NETLIST ?= $(or $(FLOW_DIR),build/flow)/6_final.v
xprop_netlist: tests/xprop/xprop_tb.sv tests/scan/scan_flop_delay.sv $(XPROP_NETLIST)
	@mkdir -p $(XPROP_BUILD)
	@echo "Four-state reset test on $(XPROP_NETLIST)"
	@sed -E -e 's/^(\s*)SDFHx[1-4]_ASAP7_75t_(L|SL|R)(\s)/\1scan_flop_delay\3/' \
	  -e 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL)(\s)/\1_ASAP7_75t_R\3/' $(XPROP_NETLIST) > $(XPROP_BUILD)/netlist_sim.v
	@iverilog -g2012 -o $(XPROP_BUILD)/xprop_netlist.vvp -s xprop_tb tests/xprop/xprop_tb.sv tests/scan/scan_flop_delay.sv \
	  $(XPROP_BUILD)/netlist_sim.v $(TEST_SRAM_MODELS) $(TEST_KIT_CELLS)/asap7sc7p5t_*.v > $(XPROP_BUILD)/compile_netlist.log 2>&1 \
	  || { grep -E 'error|sorry' $(XPROP_BUILD)/compile_netlist.log | head -20; echo "Icarus compile: FAIL"; \
	  echo "0 passed, 1 failed"; exit 1; }
	@vvp -n $(XPROP_BUILD)/xprop_netlist.vvp $(XPROP_ARGS) | tee $(XPROP_BUILD)/xprop_netlist.log
	@grep -qx '[0-9]* passed, 0 failed' $(XPROP_BUILD)/xprop_netlist.log

.DEFAULT_GOAL := $(TEST_SAVED_GOAL)
