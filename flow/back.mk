# Back end: clock tree, routing, fill, final database and GDS

.PHONY: cts grt drt route_eco fill final check_clock_tree
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
drt: $(FLOW_DIR)/7_drt.odb
route_eco: $(FLOW_DIR)/8_eco.odb
fill: $(FLOW_DIR)/8_fill.odb
final: $(FLOW_DIR)/6_final.gds

# Liberty of the typical corner, for the clock tree check
TT_LIB_NAMES := $(foreach vt,LVT RVT SLVT,\
  asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TT_LIBS := $(addprefix $(FLOW_DIR)/lib/,$(TT_LIB_NAMES))

# Clock tree: gates cloned, register trees, SRAM taps, lite_clk balanced, repair at both corners
$(FLOW_DIR)/5_cts.hash: $(CTS_TCL) flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/4_place.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.hash
	$(OPENROAD) $(CTS_TCL) > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	cat $(FLOW_DIR)/reports/5_cts_summary.txt

# Global route and repair on its estimate; fails on overflow
$(FLOW_DIR)/6_grt.hash: flow/grt.tcl flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/5_cts.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/6_grt.hash
	$(OPENROAD) flow/grt.tcl > $(LOGS)/6_grt.log 2>&1 || { tail -20 $(LOGS)/6_grt.log; exit 1; }
	cat $(FLOW_DIR)/reports/6_grt_summary.txt

# Detailed route on 8 threads (30 minutes at 78,000 cells), and the routed parasitics
$(FLOW_DIR)/7_drt.hash: flow/drt.tcl flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/6_grt.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/7_drt.odb: $(FLOW_DIR)/7_drt.hash
	$(OPENROAD) flow/drt.tcl > $(LOGS)/7_drt.log 2>&1 || { tail -20 $(LOGS)/7_drt.log; exit 1; }
	cat $(FLOW_DIR)/reports/7_drt_summary.txt

# Slew and hold buffers on the routed parasitics, routed again, and the parasitics after them
# ECO_TCL names the stage's script: flow/eco.tcl, or flow/hold_eco.tcl for the hold ECO below, which sources it.
ECO_TCL ?= flow/eco.tcl
$(FLOW_DIR)/8_eco.hash: $(ECO_TCL) flow/eco.tcl flow/eco_free_pins.txt flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/7_drt.odb FORCE
	$(call hash_inputs)
# Where the router stops on a pin without an access point (DRT-1231), the stage runs again with that
# pin's net routed anew as well, at most five times; each attempt's log is kept. Pins known to stop it
# are listed in flow/eco_free_pins.txt.
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_eco.hash
	pins="$${ECO_FREE_PINS:-}"; for attempt in 1 2 3 4 5; do \
	  if ECO_FREE_PINS="$$pins" $(OPENROAD) $(ECO_TCL) > $(LOGS)/8_eco.log 2>&1; then break; fi; \
	  cp $(LOGS)/8_eco.log $(LOGS)/8_eco_attempt$$attempt.log; \
	  stop=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOGS)/8_eco.log); \
	  if [ -z "$$stop" ] || [ $$attempt = 5 ]; then tail -20 $(LOGS)/8_eco.log; exit 1; fi; \
	  echo "eco: attempt $$attempt stopped on $$stop"; \
	  pins="$$pins $$stop"; \
	done
	cat $(FLOW_DIR)/reports/8_eco_summary.txt

# A second post-route ECO round: the stage above (flow/eco.tcl, with its retries on DRT-1231) once more, on
# the first round's routed database and parasitics, in the folder eco2. The first round's router moves the
# clock arrival of what it touches: on the first compact build one scan stitch behind a split clock leaf then
# missed hold at FF by 6.8 ps. On the base's build of the mended RTL one scan stitch missed it by 2.7 ps after
# the first round (its cause not traced). This round repairs hold on the parasitics extracted after that route. The fill stage reads its result (ECO_DB). The
# copies change only when the first round's result does, so the round reruns only then.
.PHONY: route_eco2
route_eco2: $(FLOW_DIR)/eco2/8_eco.odb
$(FLOW_DIR)/eco2/8_eco.odb: $(FLOW_DIR)/8_eco.odb FORCE
	@mkdir -p $(@D)
	ln -sfn ../lib $(@D)/lib
	cmp -s $(FLOW_DIR)/8_eco.odb $(@D)/7_drt.odb || cp $(FLOW_DIR)/8_eco.odb $(@D)/7_drt.odb
	cmp -s $(FLOW_DIR)/8_eco.spef $(@D)/7_drt.spef || cp $(FLOW_DIR)/8_eco.spef $(@D)/7_drt.spef
	$(MAKE) --no-print-directory FLOW_DIR=$(@D) ECO_FREE_PINS= -o $(@D)/7_drt.odb route_eco

# Hold ECO (flow/hold_eco.tcl): the post-route ECO stage once more, on the second round's routed database and
# parasitics, in the folder hold, with one delay cell placed on each endpoint that misses hold on the routed
# parasitics before the stage's own hold repair. On the base's build of the mended RTL that repair left one scan
# stitch at -2.8 ps at FF after two rounds, having read it as repaired without a new cell (flow/hold_eco.tcl).
.PHONY: route_hold
route_hold: $(FLOW_DIR)/hold/8_eco.odb
$(FLOW_DIR)/hold/8_eco.odb: $(FLOW_DIR)/eco2/8_eco.odb FORCE
	@mkdir -p $(@D)
	ln -sfn ../lib $(@D)/lib
	cmp -s $(FLOW_DIR)/eco2/8_eco.odb $(@D)/7_drt.odb || cp $(FLOW_DIR)/eco2/8_eco.odb $(@D)/7_drt.odb
	cmp -s $(FLOW_DIR)/eco2/8_eco.spef $(@D)/7_drt.spef || cp $(FLOW_DIR)/eco2/8_eco.spef $(@D)/7_drt.spef
	$(MAKE) --no-print-directory FLOW_DIR=$(@D) ECO_FREE_PINS= ECO_TCL=flow/hold_eco.tcl -o $(@D)/7_drt.odb route_eco

# Threshold swaps on the parasitics after the ECO, and filler cells. ECO_DB names the routed database and
# parasitics that the stage reads, without their suffixes: the hold ECO's by default.
ECO_DB ?= $(FLOW_DIR)/hold/8_eco
export ECO_DB
$(FLOW_DIR)/8_fill.hash: flow/fill.tcl flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(ECO_DB).odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/8_fill.odb: $(FLOW_DIR)/8_fill.hash
	$(OPENROAD) flow/fill.tcl > $(LOGS)/8_fill.log 2>&1 || { tail -20 $(LOGS)/8_fill.log; exit 1; }
	cat $(FLOW_DIR)/reports/8_fill_summary.txt

# Final database, DEF, netlist, SPEF and GDS, under the names that the sign-off configuration reads
$(FLOW_DIR)/6_final.hash: flow/final.tcl flow/config.tcl $(FLOW_SETTINGS) constraints/func.sdc $(FLOW_DIR)/8_fill.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.hash
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }
	grep -E '^\[(ERROR|WARNING)\]|matching GDS' $(LOGS)/6_final.log || true

# Insertion delay, skew and slew of the clock trees at SS, TT and FF, on the latest checkpoint as it stands
CLOCK_CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/7_drt.odb $(FLOW_DIR)/6_grt.odb \
  $(FLOW_DIR)/5_cts.odb))
check_clock_tree: $(TT_LIBS)
	test -n "$(CLOCK_CHECK_DB)"
	CHECK_DB=$(CLOCK_CHECK_DB) $(OPENROAD) scripts/check_clock_tree.tcl

# Floorplan and scan targets on the final database
.PHONY: check_final scan_flush_final signoff
check_final:
	test -f $(FLOW_DIR)/6_final.odb
	CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Scan flush of the final netlist
scan_flush_final:
	test -f $(FLOW_DIR)/6_final.v
	$(MAKE) --no-print-directory -f tests/test.mk scan_flush NETLIST=$(FLOW_DIR)/6_final.v TEST_BUILD=build/tests_final

# Sign-off: four levels side by side, each its own steps in order: the base's layout to GDS, its sign-off
# command on every group in both modes and its own checks; the 1.10 GHz ECO level (eco/eco.mk): its rounds on
# the frozen database, its sign-off command and own checks; the 1.15 GHz ECO level (eco/eco115/eco115.mk): its
# rounds on the 1.10 GHz revision, its own checks and its sign-off command; and the compact derivative
# (flow/compact/compact.mk): its own layout to GDS, built beside the base's, its sign-off command and own checks.
# A sign-off run holds 14 to 20 GB, so the runs share two slots (SIGNOFF_SLOTS, scripts/signoff_slot.sh): the
# 1.15 GHz level's run, whose rounds and own checks come first, takes the slot that the base's run frees.
# Each step prints its result; each level's last line counts its steps; -Orecurse keeps each level's lines
# together.
SIGNOFF_BASE_STEPS := signoff_run check_final check_clock_tree scan_flush_final xprop
SIGNOFF_STEPS ?= $(SIGNOFF_BASE_STEPS)
SIGNOFF_LEVELS ?= signoff_base signoff_eco signoff_eco115 signoff_compact
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LEVELS)) -Orecurse -k $(SIGNOFF_LEVELS); rc=$$?; \
	echo "signoff: levels $(SIGNOFF_LEVELS), make rc $$rc, $$(( $$(date +%s) - start )) s"; test $$rc -eq 0

.PHONY: signoff_base
signoff_base: $(FLOW_DIR)/6_final.gds
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "step $$step: FAIL"; fi; \
	done; \
	echo "signoff_base: $$passed passed, $$failed failed"; test $$failed -eq 0

# The sign-off command, in one of SIGNOFF_SLOTS slots; its verdict is the last line of its output. SIGNOFF_CORES
# cores for each run, so that two runs side by side fill the machine without oversubscribing it.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures; --release applies
# the release bars (signoff refuses the two together).
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 7
SIGNOFF_SLOTS ?= 2
SIGNOFF_SLOT := scripts/signoff_slot.sh build/slots $(SIGNOFF_SLOTS)
.PHONY: signoff_run
signoff_run:
	$(SIGNOFF_SLOT) signoff run signoff/visalia_icc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) | tee $(FLOW_DIR)/signoff.txt
	tail -1 $(FLOW_DIR)/signoff.txt | grep -q '^SIGNOFF PASS'

# Pictures for runs/: the final layout by unit, its cell density, and the global-route congestion
PICTURE_DIR ?= $(FLOW_DIR)/pictures
.PHONY: pictures
pictures:
	test -f $(FLOW_DIR)/6_final.odb -a -f $(FLOW_DIR)/6_grt.odb
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(FLOW_DIR)/6_final.odb PICTURE_DUMP=$(PICTURE_DIR)/final_dump.txt $(OPENROAD) scripts/dump_layout.tcl \
	  > $(PICTURE_DIR)/dump.log 2>&1 || { tail -5 $(PICTURE_DIR)/dump.log; exit 1; }
	$$PYTHON_EXE scripts/layout_picture.py $(PICTURE_DIR)/final_dump.txt $(PICTURE_DIR)/layout.png
	$$PYTHON_EXE scripts/layout_picture.py $(PICTURE_DIR)/final_dump.txt $(PICTURE_DIR)/density.png --density
	PICTURE_DB=$(FLOW_DIR)/6_grt.odb PICTURE_DUMP=$(PICTURE_DIR)/congestion.csv QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit scripts/congestion_heatmap.tcl > $(PICTURE_DIR)/congestion.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/congestion.log; exit 1; }
	$$PYTHON_EXE scripts/congestion_picture.py $(PICTURE_DIR)/congestion.csv $(PICTURE_DIR)/congestion.png
	ls -l $(PICTURE_DIR)/*.png
