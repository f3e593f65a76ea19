# Compact derivative (level visalia_icc_compact): the base's stages from synthesis to the final database,
# with the derivative's floorplan, power grid and clock tree scripts and its settings, in a build folder of
# its own.
# compact_X runs the base's target X there; COMPACT_SETTINGS may name a trial's settings file, which sources
# flow/compact/settings.tcl and changes what it says.

COMPACT_DIR ?= build/compact
COMPACT_SETTINGS ?= flow/compact/settings.tcl
# ECO_FREE_PINS names the pin on which the first post-route ECO round's router stopped without an access point
# (DRT-1231) on the record build; the round routes its net anew from the first attempt, as the base's stage did
# on its second attempt there, and so saves that attempt's 25 min. The second round is given none.
COMPACT_FREE_PINS := u_seq.mac_calc\[10\]$$$$_SDFFE_PP0P_/SE
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) FLOORPLAN_TCL=flow/compact/floorplan.tcl \
  PDN_TCL=flow/compact/pdn.tcl CTS_TCL=flow/compact/cts.tcl FLOW_SETTINGS=$(COMPACT_SETTINGS) \
  ECO_DB=$(COMPACT_DIR)/space/8_eco ECO_FREE_PINS='$(COMPACT_FREE_PINS)'
COMPACT_TARGETS := synth floorplan pdn place cts grt drt route_eco route_eco2 route_space fill final check_floorplan \
  check_place check_final check_clock_tree scan_flush_final pictures
.PHONY: $(addprefix compact_,$(COMPACT_TARGETS)) compact_early compact_synth_equal

$(addprefix compact_,$(COMPACT_TARGETS)):
	$(COMPACT_MAKE) $(patsubst compact_%,%,$@)

# Wide-metal spacing beside the clock trunks (flow/compact/trunk_space.tcl), on the second round's routed
# database: the trunks' wide segments are patched so that the router's check sees them, and the signal nets
# in its markers beside a trunk are routed again, one attempt a session, at most three, until an attempt
# finds none. The fill stage reads its result (ECO_DB).
.PHONY: route_space
route_space: $(FLOW_DIR)/space/8_eco.odb
$(FLOW_DIR)/space/8_eco.hash: flow/compact/trunk_space.tcl flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/eco2/8_eco.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/space/8_eco.odb: $(FLOW_DIR)/space/8_eco.hash
	rm -f $(@D)/attempt.odb $(@D)/attempt_in.odb $(FLOW_DIR)/reports/8_space_summary.txt
	in=$(FLOW_DIR)/eco2/8_eco; for attempt in 1 2 3 4; do \
	  if [ $$attempt = 4 ]; then echo "trunk spacing: markers left after three attempts"; exit 1; fi; \
	  SPACE_IN=$$in $(OPENROAD) flow/compact/trunk_space.tcl > $(LOGS)/8_space_$$attempt.log 2>&1 || \
	    { tail -20 $(LOGS)/8_space_$$attempt.log; exit 1; }; \
	  if grep -q '^TRUNK SPACE: CLEAN' $(LOGS)/8_space_$$attempt.log; then break; fi; \
	  cp $(@D)/attempt.odb $(@D)/attempt_in.odb; in=$(@D)/attempt_in; \
	done
	cat $(FLOW_DIR)/reports/8_space_summary.txt

# The derivative synthesizes into its own folder; the same RTL and settings give the base's netlist
compact_synth_equal: compact_synth synth
	cmp $(COMPACT_DIR)/1_synth.v build/flow/1_synth.v
	@echo "compact synthesis netlist byte-equal to the base's"

# Constraints and taps of the derivative's placed database, by the sign-off command
compact_early:
	test -f $(COMPACT_DIR)/4_place.odb
	signoff run signoff/visalia_icc_compact.toml --early $(COMPACT_DIR)/4_place.odb --out $(COMPACT_DIR)/early

# The derivative's own checks on its final database, as the base's: floorplan rules, clock tree at SS, TT and
# FF, a scan flush of every chain of its final netlist and the four-state reset test on that netlist
COMPACT_TESTS ?= build/tests_compact
.PHONY: compact_scan_flush compact_xprop compact_signoff_run signoff_compact
compact_scan_flush: compact_final
	$(MAKE) --no-print-directory -f tests/test.mk scan_flush NETLIST=$(COMPACT_DIR)/6_final.v TEST_BUILD=$(COMPACT_TESTS)

compact_xprop: compact_final
	$(MAKE) --no-print-directory -f tests/test.mk xprop_netlist XPROP_NETLIST=$(COMPACT_DIR)/6_final.v TEST_BUILD=$(COMPACT_TESTS)

# The sign-off command on the derivative, in one of the slots; its verdict is the last line of its output
compact_signoff_run: compact_final
	$(SIGNOFF_SLOT) signoff run signoff/visalia_icc_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) | tee $(COMPACT_DIR)/signoff.txt
	tail -1 $(COMPACT_DIR)/signoff.txt | grep -q '^SIGNOFF PASS'

# The derivative's sign-off steps. Its detailed route and both post-route ECO rounds hold 15 to 19 GB, as a
# sign-off run does, so they hold one of the sign-off slots: beside the base's levels, at most two such jobs run
# at once (flow/back.mk). The sign-off run then starts in a slot, and the own checks (about 1 to 3 GB) run beside
# it, so that the level's last steps add the run's time only; the run's lines follow the checks'. Each step
# prints its result; the last line counts them.
COMPACT_OWN_STEPS := compact_check_final compact_check_clock_tree compact_scan_flush compact_xprop
signoff_compact:
	$(MAKE) --no-print-directory compact_grt
	$(SIGNOFF_SLOT) $(MAKE) --no-print-directory compact_route_space
	$(MAKE) --no-print-directory compact_final
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory compact_signoff_run > $(COMPACT_DIR)/signoff_step.log 2>&1 & run=$$!; \
	for step in $(COMPACT_OWN_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "== compact_signoff_run"; \
	if wait $$run; then passed=$$((passed + 1)); cat $(COMPACT_DIR)/signoff_step.log; echo "step compact_signoff_run: PASS"; \
	else failed=$$((failed + 1)); cat $(COMPACT_DIR)/signoff_step.log; echo "step compact_signoff_run: FAIL"; fi; \
	echo "signoff_compact: $$passed passed, $$failed failed"; test $$failed -eq 0

# Hand-off views of the derivative in a folder of its own, from its final database with the base's
# constraints; make views builds them beside the released revisions'
.PHONY: views_compact views_compact_check
views: views_compact
views_compact: compact_final
	$(MAKE) --no-print-directory views_one VIEWS_DB=$(COMPACT_DIR)/6_final VIEWS_DIR=$(VIEWS_ROOT)/compact
	$(MAKE) --no-print-directory views_one_check VIEWS_DB=$(COMPACT_DIR)/6_final VIEWS_DIR=$(VIEWS_ROOT)/compact
views_check: views_compact_check
views_compact_check:
	$(MAKE) --no-print-directory views_one_check VIEWS_DB=$(COMPACT_DIR)/6_final VIEWS_DIR=$(VIEWS_ROOT)/compact

# The floorplan check seen to fail on three bad inputs: the derivative held to the released figures, the
# released floorplan held to the derivative's, and the derivative's placement with one logic cell moved into
# the counter-cache channel (tests/floorplan/move_into_channel.tcl). Each must fail.
.PHONY: compact_check_floorplan_bad
compact_check_floorplan_bad:
	test -f $(COMPACT_DIR)/3_pdn.odb -a -f $(COMPACT_DIR)/4_place.odb -a -f build/flow/3_pdn.odb
	@mkdir -p $(COMPACT_DIR)/bad
	! FLOW_SETTINGS= CHECK_DB=$(COMPACT_DIR)/3_pdn.odb $(OPENROAD) scripts/check_floorplan.tcl > $(COMPACT_DIR)/bad/released_figures.log 2>&1
	grep -E '^(floorplan|FAIL|[0-9]+ failed)' $(COMPACT_DIR)/bad/released_figures.log
	! FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_DB=build/flow/3_pdn.odb $(OPENROAD) scripts/check_floorplan.tcl > $(COMPACT_DIR)/bad/compact_figures.log 2>&1
	grep -E '^(floorplan|FAIL|[0-9]+ failed)' $(COMPACT_DIR)/bad/compact_figures.log
	BAD_IN=$(COMPACT_DIR)/4_place.odb BAD_OUT=$(COMPACT_DIR)/bad/channel.odb $(OPENROAD) tests/floorplan/move_into_channel.tcl \
	  > $(COMPACT_DIR)/bad/move.log 2>&1 || { tail -5 $(COMPACT_DIR)/bad/move.log; exit 1; }
	! FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_DB=$(COMPACT_DIR)/bad/channel.odb $(OPENROAD) scripts/check_floorplan.tcl > $(COMPACT_DIR)/bad/channel.log 2>&1
	grep -E '^(floorplan|FAIL|[0-9]+ failed)' $(COMPACT_DIR)/bad/channel.log
	@echo "floorplan check failed on each of the three bad inputs"

# The four-state reset test on the derivative's final netlist seen to fail: with both resets held for no cycle,
# outputs stay unknown. Must fail.
.PHONY: compact_xprop_bad
compact_xprop_bad: compact_final
	! $(MAKE) --no-print-directory -f tests/test.mk xprop_netlist XPROP_NETLIST=$(COMPACT_DIR)/6_final.v \
	  TEST_BUILD=$(COMPACT_TESTS)/bad XPROP_ARGS="+rst_cycles=0 +lite_rst_cycles=0" > $(COMPACT_DIR)/xprop_bad.log 2>&1
	grep -E 'FAIL|passed' $(COMPACT_DIR)/xprop_bad.log | tail -3
	@echo "four-state reset test failed without reset"
