# Directed bench of a disable written while requests are in progress (tests/disable/disable_tb.sv)
# Run from the repository root:
#   make -f tests/disable/disable.mk run      cases A to E, AES_ENGINES 1 and 2, three seeds each; all must pass
#   make -f tests/disable/disable.mk before   cases A to C and E on the register block before the disable mend
#                                             (tests/cases/vi_regs_before_disable_mend.sv); each run must fail

BUILD ?= build/tests_disable
VERILATOR ?= verilator
SEEDS ?= 1 2 3
ENGINES ?= 1 2
CASES ?= A B C D E
BEFORE_CASES ?= A B C E

# Design sources in the order of design.json, the SRAM models and the kit's clock-gate model
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
KIT_CELLS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODELS := $(wildcard tb/models/*.sv) $(KIT_CELLS)
BENCH := tb/vi_tb_crypto.sv tests/disable/disable_tb.sv
BEFORE_FILES := $(patsubst rtl/vi_regs.sv,tests/cases/vi_regs_before_disable_mend.sv,$(DESIGN_FILES))

FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module disable_tb

.PHONY: run before

# One binary for each AES_ENGINES setting and RTL
$(BUILD)/mended%/disable_tb: $(DESIGN_FILES) $(MODELS) $(BENCH) tests/disable/disable.mk
	@mkdir -p $(@D)
	$(VERILATOR) $(FLAGS) -GENGINES=$* -Mdir $(@D) -o disable_tb $(BENCH) $(DESIGN_FILES) $(MODELS) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(BUILD)/before%/disable_tb: $(BEFORE_FILES) $(MODELS) $(BENCH) tests/disable/disable.mk
	@mkdir -p $(@D)
	$(VERILATOR) $(FLAGS) -GENGINES=$* -Mdir $(@D) -o disable_tb $(BENCH) $(BEFORE_FILES) $(MODELS) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# Every run must end with DISABLE PASS; a missing line, a crash or a time-out counts as a failure
run: $(foreach e,$(ENGINES),$(BUILD)/mended$(e)/disable_tb)
	@failed=0; for e in $(ENGINES); do for c in $(CASES); do for s in $(SEEDS); do \
	  log=$(BUILD)/mended$$e/case$$c-seed$$s.log; \
	  timeout 600 $(BUILD)/mended$$e/disable_tb +case=$$c +verilator+seed+$$s > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'DISABLE PASS'; then r=PASS; else r=FAIL; failed=$$((failed + 1)); fi; \
	  echo "case $$c, AES_ENGINES $$e, seed $$s: $$r ($$(grep -c '^ERROR' $$log) errors)"; \
	done; done; done; echo "disable run: $$failed failed"; test $$failed -eq 0

# Every run on the pre-mend register block must end with DISABLE FAIL
before: $(foreach e,$(ENGINES),$(BUILD)/before$(e)/disable_tb)
	@passed=0; for e in $(ENGINES); do for c in $(BEFORE_CASES); do for s in $(SEEDS); do \
	  log=$(BUILD)/before$$e/case$$c-seed$$s.log; \
	  timeout 600 $(BUILD)/before$$e/disable_tb +case=$$c +verilator+seed+$$s > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'DISABLE FAIL'; then r="FAIL, as it must"; else r="did not fail"; passed=$$((passed + 1)); fi; \
	  echo "case $$c, AES_ENGINES $$e, seed $$s, pre-mend register block: $$r ($$(grep -c '^ERROR' $$log) errors)"; \
	done; done; done; echo "disable before: $$passed runs did not fail"; test $$passed -eq 0
