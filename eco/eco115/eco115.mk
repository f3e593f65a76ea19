# Timing ECO at 1.15 GHz on the 1.10 GHz revision (level visalia_icc_eco115)
# The rounds start from the 1.10 GHz revision's final database as make eco builds it, and write only to
# ECO115_DIR. Caps count from the frozen 1.06 GHz base, over the 1.10 GHz round and these rounds together.

ECO115_DIR ?= build/eco115
ECO115_SDC_DIR := constraints/eco115
# One script for each round, in order: 1, threshold swaps, sizing and buffering on the paths that fail setup
# (the 1.10 GHz level's round script); 2, threshold swaps back on the hold paths at FF that round 1 shortened
ECO115_SCRIPTS := eco/round.tcl eco/eco115/round2.tcl
ECO115_ROUNDS := $(words $(ECO115_SCRIPTS))
ECO115_START := $(ECO_DIR)/final
ECO115_LAST := $(ECO115_DIR)/round$(ECO115_ROUNDS)
ECO115_ENV := ECO_LIB_DIR=$(FLOW_DIR)/lib ECO_SDC_DIR=$(ECO115_SDC_DIR) ECO_SDC=$(ECO115_SDC_DIR)/func.sdc \
  ECO_REF_DB=$(ECO115_START).odb

.PHONY: eco115 eco115_check eco115_sdc eco115_outlook
eco115: $(ECO115_DIR)/final.gds

# One round: round 1 reads the 1.10 GHz revision's final database and parasitics, each later round the one before
define eco115_round
$(ECO115_DIR)/round$(1).odb $(ECO115_DIR)/round$(1).spef $(ECO115_DIR)/round$(1).v &: $(3) flow/config.tcl \
  $(ECO115_SDC_DIR)/func.sdc $(2).odb $(2).spef $(LIBS)
	@mkdir -p $(ECO115_DIR)
	$(ECO115_ENV) ECO_IN_DB=$(2).odb ECO_IN_SPEF=$(2).spef ECO_OUT=$(ECO115_DIR)/round$(1) $(OPENROAD) $(3) \
	  > $(ECO115_DIR)/round$(1).log 2>&1 || { tail -20 $(ECO115_DIR)/round$(1).log; exit 1; }
	cat $(ECO115_DIR)/round$(1)_summary.txt
endef
eco115_input = $(if $(filter 1,$(1)),$(ECO115_START),$(ECO115_DIR)/round$(shell expr $(1) - 1))
$(foreach round,$(shell seq 1 $(ECO115_ROUNDS)),$(eval $(call eco115_round,$(round),$(call eco115_input,$(round)),\
  $(word $(round),$(ECO115_SCRIPTS)))))

# Final database, DEF, netlist, parasitics and GDS of the last round, under the names that the sign-off configuration reads
$(ECO115_DIR)/final.odb $(ECO115_DIR)/final.v $(ECO115_DIR)/final.spef $(ECO115_DIR)/final.gds &: eco/final.tcl \
  $(ECO115_LAST).odb
	ECO_IN_DB=$(ECO115_LAST).odb ECO_OUT=$(ECO115_DIR)/final $(OPENROAD) eco/final.tcl > $(ECO115_DIR)/final.log 2>&1 \
	  || { tail -20 $(ECO115_DIR)/final.log; exit 1; }

# The level's constraints: the base's with only the title, the core period and the rounding of the setup
# uncertainty changed (the same edits as the 1.10 GHz level's, at 869.5 ps)
ECO115_SDC_NEW = -E -e 1d -e 's/^set clk_period 869[.]5$$/PERIOD/' -e '/^. Setup uncertainty: 3%/d' \
  -e 's/ceil[(]0[.]3 [*] .(clk|lite)_period[)] [/] 10[.]0/ROUNDED \1/'
eco115_sdc:
	diff <(sed $(ECO_SDC_BASE) constraints/func.sdc) <(sed $(ECO115_SDC_NEW) $(ECO115_SDC_DIR)/func.sdc)
	diff <(sed 1d constraints/shift.sdc) <(sed 1d $(ECO115_SDC_DIR)/shift.sdc)
	grep -c '^PERIOD$$' <(sed 's/^set clk_period 869\.5$$/PERIOD/' $(ECO115_SDC_DIR)/func.sdc) | grep -qx 1
	@echo "pass: 1.15 GHz constraints follow the base's"

# Caps against the frozen base: edits of both ECO levels together, SLVT, clock tree, macros, pins, hold, slew,
# capacitance, fanout, at the level's constraints
eco115_check: eco115_sdc $(ECO115_DIR)/final.odb $(ECO115_DIR)/final.spef $(LIBS)
	$(ECO115_ENV) ECO_DB=$(ECO115_DIR)/final.odb ECO_FROZEN_DB=$(ECO_FROZEN).odb ECO_SPEF=$(ECO115_DIR)/final.spef \
	  ECO_OUT=$(ECO115_DIR)/caps $(OPENROAD) eco/check_caps.tcl

# Timing at 869.5 ps, by unit and path kind, in both modes (default: the 1.10 GHz revision)
ECO115_OUTLOOK_DB ?= $(ECO115_START).odb
ECO115_OUTLOOK_SPEF ?= $(ECO115_START).spef
ECO115_OUTLOOK_OUT ?= $(ECO115_DIR)/outlook
eco115_outlook: $(LIBS)
	test -f $(ECO115_OUTLOOK_DB) -a -f $(ECO115_OUTLOOK_SPEF)
	@mkdir -p $(ECO115_DIR)
	for mode in func shift; do \
	  $(ECO115_ENV) ECO_DB=$(ECO115_OUTLOOK_DB) ECO_SPEF=$(ECO115_OUTLOOK_SPEF) ECO_MODE=$$mode \
	    ECO_OUT=$(ECO115_OUTLOOK_OUT) $(OPENROAD) eco/outlook.tcl > $(ECO115_OUTLOOK_OUT)_$$mode.log 2>&1 \
	    || { tail -20 $(ECO115_OUTLOOK_OUT)_$$mode.log; exit 1; }; \
	done
	cat $(ECO115_OUTLOOK_OUT)/outlook_func.txt $(ECO115_OUTLOOK_OUT)/outlook_shift.txt

# Own checks on the level's final database: floorplan rules, clock tree at SS, TT and FF, scan flush of its netlist
.PHONY: eco115_check_final eco115_check_clock_tree eco115_scan_flush signoff_eco115_run signoff_eco115
eco115_check_final: $(ECO115_DIR)/final.odb
	CHECK_DB=$(ECO115_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

eco115_check_clock_tree: $(ECO115_DIR)/final.odb $(TT_LIBS)
	CHECK_DB=$(ECO115_DIR)/final.odb CHECK_SDC_DIR=$(ECO115_SDC_DIR) $(OPENROAD) scripts/check_clock_tree.tcl

eco115_scan_flush: $(ECO115_DIR)/final.v
	$(MAKE) --no-print-directory -f tests/test.mk scan_flush NETLIST=$(ECO115_DIR)/final.v TEST_BUILD=build/tests_eco115

# The sign-off command on the level; its verdict is the last line of its output
signoff_eco115_run:
	$(SIGNOFF_SLOT) signoff run signoff/visalia_icc_eco115.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  | tee $(ECO115_DIR)/signoff.txt
	tail -1 $(ECO115_DIR)/signoff.txt | grep -q '^SIGNOFF PASS'

# The level's sign-off steps, as the other levels': the own checks first, since the sign-off run waits for a slot;
# each prints its result, the last line counts them
ECO115_SIGNOFF_STEPS := eco115_check eco115_check_final eco115_check_clock_tree eco115_scan_flush signoff_eco115_run
signoff_eco115: $(ECO115_DIR)/final.gds
	@passed=0; failed=0; for step in $(ECO115_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "signoff_eco115: $$passed passed, $$failed failed"; test $$failed -eq 0

# Hand-off views of the 1.15 GHz revision in a folder of its own, from the level's final database with its
# constraints; make views builds them beside the other two revisions'
.PHONY: views_eco115
views: views_eco115
views_eco115: $(ECO115_DIR)/final.gds
	$(MAKE) --no-print-directory views_one VIEWS_DB=$(ECO115_DIR)/final VIEWS_SDC_DIR=$(ECO115_SDC_DIR) \
	  VIEWS_DIR=$(VIEWS_ROOT)/eco115
	$(MAKE) --no-print-directory views_one_check VIEWS_DB=$(ECO115_DIR)/final VIEWS_SDC_DIR=$(ECO115_SDC_DIR) \
	  VIEWS_DIR=$(VIEWS_ROOT)/eco115
views_check: views_eco115_check
.PHONY: views_eco115_check
views_eco115_check:
	$(MAKE) --no-print-directory views_one_check VIEWS_DB=$(ECO115_DIR)/final VIEWS_SDC_DIR=$(ECO115_SDC_DIR) \
	  VIEWS_DIR=$(VIEWS_ROOT)/eco115
