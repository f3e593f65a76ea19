# Timing ECO at 1.10 GHz on the frozen 1.06 GHz database

ECO_DIR ?= build/eco
ECO_ROUNDS ?= 1
ECO_FROZEN := $(FLOW_DIR)/6_final
ECO_LAST := $(ECO_DIR)/round$(ECO_ROUNDS)
ECO_ENV := ECO_LIB_DIR=$(FLOW_DIR)/lib

.PHONY: eco eco_check eco_sdc eco_outlook
eco: $(ECO_DIR)/final.gds

# One round: round 1 reads the frozen database and its parasitics, each later round the one before
define eco_round
$(ECO_DIR)/round$(1).odb $(ECO_DIR)/round$(1).spef $(ECO_DIR)/round$(1).v &: eco/round.tcl flow/config.tcl \
  constraints/eco/func.sdc $(2).odb $(LIBS)
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_IN_DB=$(2).odb ECO_IN_SPEF=$(2).spef ECO_OUT=$(ECO_DIR)/round$(1) $(OPENROAD) eco/round.tcl \
	  > $(ECO_DIR)/round$(1).log 2>&1 || { tail -20 $(ECO_DIR)/round$(1).log; exit 1; }
	cat $(ECO_DIR)/round$(1)_summary.txt
endef
eco_input = $(if $(filter 1,$(1)),$(ECO_FROZEN),$(ECO_DIR)/round$(shell expr $(1) - 1))
$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round,$(round),$(call eco_input,$(round)))))

# Final database, DEF, netlist, parasitics and GDS of the last round, under the names that the sign-off configuration reads
$(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/final.gds &: eco/final.tcl $(ECO_LAST).odb
	ECO_IN_DB=$(ECO_LAST).odb ECO_OUT=$(ECO_DIR)/final $(OPENROAD) eco/final.tcl > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/final.log; exit 1; }

# The ECO's constraints: the base's with only the title, the core period and the rounding of the setup uncertainty changed
ECO_SDC_BASE = -E -e 1d -e 's/^set clk_period 943[.]4$$/PERIOD/' -e 's/0[.]03 [*] .(clk|lite)_period/ROUNDED \1/'
ECO_SDC_NEW = -E -e 1d -e 's/^set clk_period 909[.]1$$/PERIOD/' -e '/^. Setup uncertainty: 3%/d' \
  -e 's/ceil[(]0[.]3 [*] .(clk|lite)_period[)] [/] 10[.]0/ROUNDED \1/'
eco_sdc:
	diff <(sed $(ECO_SDC_BASE) constraints/func.sdc) <(sed $(ECO_SDC_NEW) constraints/eco/func.sdc)
	diff <(sed 1d constraints/shift.sdc) <(sed 1d constraints/eco/shift.sdc)
	grep -c '^PERIOD$$' <(sed 's/^set clk_period 909\.1$$/PERIOD/' constraints/eco/func.sdc) | grep -qx 1
	@echo "pass: ECO constraints follow the base's"

# Caps of the ECO against the frozen database: edits, SLVT, clock tree, macros, pins, hold, slew, capacitance, fanout
eco_check: eco_sdc $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(LIBS)
	$(ECO_ENV) ECO_DB=$(ECO_DIR)/final.odb ECO_FROZEN_DB=$(ECO_FROZEN).odb ECO_SPEF=$(ECO_DIR)/final.spef \
	  ECO_OUT=$(ECO_DIR)/caps $(OPENROAD) eco/check_caps.tcl

# Timing at the ECO's clock, by unit and path kind, in both modes (default: the frozen database)
ECO_OUTLOOK_DB ?= $(ECO_FROZEN).odb
ECO_OUTLOOK_SPEF ?= $(ECO_FROZEN).spef
eco_outlook: $(LIBS)
	test -f $(ECO_OUTLOOK_DB) -a -f $(ECO_OUTLOOK_SPEF)
	@mkdir -p $(ECO_DIR)
	for mode in func shift; do \
	  $(ECO_ENV) ECO_DB=$(ECO_OUTLOOK_DB) ECO_SPEF=$(ECO_OUTLOOK_SPEF) ECO_MODE=$$mode ECO_OUT=$(ECO_DIR)/outlook \
	    $(OPENROAD) eco/outlook.tcl > $(ECO_DIR)/outlook_$$mode.log 2>&1 || { tail -20 $(ECO_DIR)/outlook_$$mode.log; exit 1; }; \
	done
	cat $(ECO_DIR)/outlook/outlook_func.txt $(ECO_DIR)/outlook/outlook_shift.txt

# Own checks on the ECO's final database: floorplan rules, clock tree at SS, TT and FF, scan flush of its netlist
.PHONY: eco_check_final eco_check_clock_tree eco_scan_flush signoff_eco_run signoff_eco
eco_check_final: $(ECO_DIR)/final.odb
	CHECK_DB=$(ECO_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

eco_check_clock_tree: $(ECO_DIR)/final.odb $(TT_LIBS)
	CHECK_DB=$(ECO_DIR)/final.odb CHECK_SDC_DIR=constraints/eco $(OPENROAD) scripts/check_clock_tree.tcl

eco_scan_flush: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory -f tests/test.mk scan_flush NETLIST=$(ECO_DIR)/final.v TEST_BUILD=build/tests_eco

# The sign-off command on the ECO level; its verdict is the last line of its output
signoff_eco_run:
	$(SIGNOFF_SLOT) signoff run signoff/visalia_icc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) | tee $(ECO_DIR)/signoff.txt
	tail -1 $(ECO_DIR)/signoff.txt | grep -q '^SIGNOFF PASS'

# The ECO level's sign-off steps, as the base's: the sign-off run first, so that its slot is free sooner;
# each prints its result, the last line counts them
ECO_SIGNOFF_STEPS := signoff_eco_run eco_check eco_check_final eco_check_clock_tree eco_scan_flush
signoff_eco: $(ECO_DIR)/final.gds
	@passed=0; failed=0; for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "signoff_eco: $$passed passed, $$failed failed"; test $$failed -eq 0

# Hand-off views of both revisions, each in a folder of its own: the 1.06 GHz base from the frozen database
# with the base's constraints, the 1.10 GHz revision from the ECO's final database with the ECO's constraints
VIEWS_ROOT ?= build/views
.PHONY: views views_base views_eco views_check
views: views_base views_eco
# The check is a make call of its own after the views, so that make -j can't start it before them
views_base: $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory views_one VIEWS_DIR=$(VIEWS_ROOT)/base
	$(MAKE) --no-print-directory views_one_check VIEWS_DIR=$(VIEWS_ROOT)/base
views_eco: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views_one VIEWS_DB=$(ECO_DIR)/final VIEWS_SDC_DIR=constraints/eco VIEWS_DIR=$(VIEWS_ROOT)/eco
	$(MAKE) --no-print-directory views_one_check VIEWS_DB=$(ECO_DIR)/final VIEWS_SDC_DIR=constraints/eco \
	  VIEWS_DIR=$(VIEWS_ROOT)/eco
views_check:
	$(MAKE) --no-print-directory views_one_check VIEWS_DIR=$(VIEWS_ROOT)/base
	$(MAKE) --no-print-directory views_one_check VIEWS_DB=$(ECO_DIR)/final VIEWS_SDC_DIR=constraints/eco VIEWS_DIR=$(VIEWS_ROOT)/eco
