# Back end: clock tree, routing, fill, final database and GDS

.PHONY: cts grt drt fill final check_clock_tree
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
drt: $(FLOW_DIR)/7_drt.odb
fill: $(FLOW_DIR)/8_fill.odb
final: $(FLOW_DIR)/6_final.gds

# Liberty of the typical corner, for the clock tree check
TT_LIB_NAMES := $(foreach vt,LVT RVT SLVT,\
  asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TT_LIBS := $(addprefix $(FLOW_DIR)/lib/,$(TT_LIB_NAMES))

# Clock tree: gates cloned, register trees, SRAM taps, lite_clk balanced, repair at both corners
$(FLOW_DIR)/5_cts.hash: flow/cts.tcl flow/config.tcl constraints/func.sdc $(FLOW_DIR)/4_place.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	cat $(FLOW_DIR)/reports/5_cts_summary.txt

# Global route and repair on its estimate; fails on overflow
$(FLOW_DIR)/6_grt.hash: flow/grt.tcl flow/config.tcl constraints/func.sdc $(FLOW_DIR)/5_cts.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/6_grt.hash
	$(OPENROAD) flow/grt.tcl > $(LOGS)/6_grt.log 2>&1 || { tail -20 $(LOGS)/6_grt.log; exit 1; }
	cat $(FLOW_DIR)/reports/6_grt_summary.txt

# Detailed route on 8 threads (30 minutes at 78,000 cells), and the routed parasitics
$(FLOW_DIR)/7_drt.hash: flow/drt.tcl flow/config.tcl constraints/func.sdc $(FLOW_DIR)/6_grt.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/7_drt.odb: $(FLOW_DIR)/7_drt.hash
	$(OPENROAD) flow/drt.tcl > $(LOGS)/7_drt.log 2>&1 || { tail -20 $(LOGS)/7_drt.log; exit 1; }
	cat $(FLOW_DIR)/reports/7_drt_summary.txt

# Threshold swaps on the routed parasitics, and filler cells
$(FLOW_DIR)/8_fill.hash: flow/fill.tcl flow/config.tcl constraints/func.sdc $(FLOW_DIR)/7_drt.odb FORCE
	$(call hash_inputs)
$(FLOW_DIR)/8_fill.odb: $(FLOW_DIR)/8_fill.hash
	$(OPENROAD) flow/fill.tcl > $(LOGS)/8_fill.log 2>&1 || { tail -20 $(LOGS)/8_fill.log; exit 1; }
	cat $(FLOW_DIR)/reports/8_fill_summary.txt

# Final database, DEF, netlist, SPEF and GDS, under the names that the sign-off configuration reads
$(FLOW_DIR)/6_final.hash: flow/final.tcl flow/config.tcl constraints/func.sdc $(FLOW_DIR)/8_fill.odb FORCE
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
