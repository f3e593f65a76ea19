# Visalia-ICC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
# A derivative's floorplan, power grid and clock tree scripts, and its settings file that flow/config.tcl reads
# over the base's (flow/compact/compact.mk sets all four; the defaults build the base)
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
CTS_TCL ?= flow/cts.tcl
FLOW_SETTINGS ?=
export FLOW_DIR DESIGN_JSON FLOW_SETTINGS

KIT := /opt/orfs/flow/platforms/asap7
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys
LOGS := $(FLOW_DIR)/logs

# Sources named by design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Liberty of the slow and fast corners, unpacked once
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,\
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS := $(addprefix $(FLOW_DIR)/lib/,$(LIB_NAMES))

.PHONY: flow synth floorplan pdn place check_floorplan check_place early early_eco early_eco115 clean_flow FORCE
flow: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(KIT)/lib/NLDM/$*.lib.gz > $@; else cp $(KIT)/lib/NLDM/$*.lib $@; fi

# A stage reruns when the content of its inputs changes: its hash file is rewritten only then
define hash_inputs
@mkdir -p $(@D) $(LOGS)
@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

# Synthesis
$(FLOW_DIR)/1_synth.hash: flow/synth.tcl flow/config.tcl $(FLOW_SETTINGS) scripts/report_units.py $(DESIGN_JSON) $(RTL_FILES) $(LIBS) FORCE
	$(call hash_inputs)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cat $(FLOW_DIR)/reports/1_synth_units.txt
	grep -E 'cells$$|DFF' $(FLOW_DIR)/reports/1_synth_stat.txt

# Floorplan: outline, macros, pins, taps
$(FLOW_DIR)/2_floorplan.hash: $(FLOORPLAN_TCL) flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/1_synth.v FORCE
	$(call hash_inputs)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(OPENROAD) $(FLOORPLAN_TCL) > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	grep -E '^(fits|Area|Core|Die|Utilization)' $(LOGS)/2_floorplan.log

# Power grid
$(FLOW_DIR)/3_pdn.hash: $(PDN_TCL) flow/config.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.hash
	$(OPENROAD) $(PDN_TCL) > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

# Placement: scan swap, global placement, chains, repair, detailed placement
$(FLOW_DIR)/4_place.hash: flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc \
  $(FLOW_DIR)/3_pdn.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.hash
	$(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	cat $(FLOW_DIR)/reports/4_place_summary.txt

# Floorplan and scan targets, on the checkpoints as they stand
check_floorplan:
	test -f $(FLOW_DIR)/3_pdn.odb
	CHECK_DB=$(FLOW_DIR)/3_pdn.odb $(OPENROAD) scripts/check_floorplan.tcl
check_place:
	test -f $(FLOW_DIR)/4_place.odb
	CHECK_DB=$(FLOW_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Placement record: instance counts and placed timing; compared with the record of
# the reference build in tests/cases, so that a second build shows that the flow repeats at 4 threads
PLACE_RECORD := tests/cases/place_record.txt
.PHONY: place_record check_place_repeat
place_record:
	test -f $(FLOW_DIR)/4_place.odb
	RECORD_DB=$(FLOW_DIR)/4_place.odb RECORD_SUMMARY=$(FLOW_DIR)/reports/4_place_summary.txt \
	  RECORD_OUT=$(FLOW_DIR)/reports/4_place_record.txt $(OPENROAD) scripts/place_record.tcl \
	  > $(LOGS)/place_record.log 2>&1 || { tail -5 $(LOGS)/place_record.log; exit 1; }
	cat $(FLOW_DIR)/reports/4_place_record.txt

check_place_repeat: place_record
	grep -v '^#' $(PLACE_RECORD) | diff - $(FLOW_DIR)/reports/4_place_record.txt
	@echo "placement repeats the reference build's record"

# Constraints and taps of the placed design, by the sign-off command
early:
	test -f $(FLOW_DIR)/4_place.odb
	signoff run signoff/visalia_icc.toml --early $(FLOW_DIR)/4_place.odb --out $(FLOW_DIR)/early

# The same for the 1.10 GHz ECO level, so that its constraints are held to the placed design too
early_eco:
	test -f $(FLOW_DIR)/4_place.odb
	signoff run signoff/visalia_icc_eco.toml --early $(FLOW_DIR)/4_place.odb --out $(FLOW_DIR)/early_eco

# The same for the 1.15 GHz ECO level
early_eco115:
	test -f $(FLOW_DIR)/4_place.odb
	signoff run signoff/visalia_icc_eco115.toml --early $(FLOW_DIR)/4_place.odb --out $(FLOW_DIR)/early_eco115

clean_flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.hash $(FLOW_DIR)/reports $(FLOW_DIR)/logs

# Back-end stages and the project's own simulations, where written
-include flow/back.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/eco115/eco115.mk
-include flow/compact/compact.mk
-include flow/release.mk
-include tests/test.mk

# Test command of the README, run by CI on a clean checkout
# Each step prints its result; the last line counts the steps that passed and failed.
CI_OUT := build/ci
CI_STEPS := model units bench_signoff xprop place place_repeat early early_eco early_eco115 check_place scan_flush \
  compact_floorplan compact_early compact_check_place
.PHONY: ci $(addprefix ci_,$(CI_STEPS))

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci_$$step; then passed=$$((passed + 1)); echo "step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci_model:
	python3 model/test_model.py

ci_units:
	$(MAKE) -C tests/unit all
	$(MAKE) -f tests/unit/pipe.mk pipe
	$(MAKE) -f tests/unit/regs.mk
	$(MAKE) -C tests/unit/seq bench
	$(MAKE) -f tests/disable/disable.mk run
	$(MAKE) -f tests/disable/disable.mk before

ci_bench_signoff:
	signoff run signoff/visalia_icc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff -j 4

# The base and the compact derivative are placed side by side, 4 threads each
ci_place:
	$(MAKE) --no-print-directory -j 2 -Orecurse place compact_place

ci_compact_floorplan: compact_check_floorplan compact_check_floorplan_bad

ci_compact_early: compact_early

ci_compact_check_place: compact_check_place

ci_early: early

ci_early_eco: early_eco

ci_early_eco115: early_eco115

ci_check_place: check_place

ci_place_repeat: check_place_repeat

ci_xprop: xprop

ci_scan_flush: scan_flush
