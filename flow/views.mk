# Hand-off views of one revision of the routed block (make views, in eco/eco.mk, builds both revisions)

.PHONY: views_one views_gds views_lef views_netlist views_liberty views_spef views_sdc views_pins views_one_check

# Inputs from the final stage, outputs for chip integration. VIEWS_DB is the path of the final database
# without its suffix (.odb, .gds, .spef); VIEWS_SDC_DIR holds the revision's func.sdc and shift.sdc.
VIEWS_DB_DIR ?= $(FLOW_DIR)
VIEWS_DB ?= $(VIEWS_DB_DIR)/6_final
VIEWS_SDC_DIR ?= constraints
VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
export VIEWS_DB VIEWS_SDC_DIR VIEWS_DIR

VIEW_GDS = $(VIEWS_DIR)/gds/visalia_icc.gds
VIEW_LEF = $(VIEWS_DIR)/lef/visalia_icc.lef
VIEW_NETLISTS = $(VIEWS_DIR)/netlist/visalia_icc.v $(VIEWS_DIR)/netlist/visalia_icc_pg.v
VIEW_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/visalia_icc_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/visalia_icc_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/visalia_icc_$(mode).sdc)
VIEW_PINS = $(VIEWS_DIR)/pins/visalia_icc_pins.csv

views_one: views_gds views_lef views_netlist views_liberty views_spef views_sdc views_pins
views_gds: $(VIEW_GDS)
views_lef: $(VIEW_LEF)
views_netlist: $(VIEW_NETLISTS)
views_liberty: $(VIEW_LIBS)
views_spef: $(VIEW_SPEFS)
views_sdc: $(VIEW_SDCS)
views_pins: $(VIEW_PINS)

# One OpenROAD session at a time, as each takes 4 threads
.NOTPARALLEL: views_one views_liberty views_spef views_sdc

# Run an OpenROAD script with its log; an error line in the log fails the step too
define views_openroad
@mkdir -p $(@D) $(VIEWS_LOGS)
@echo "$(1) -> $(VIEWS_LOGS)/$(2).log"
$(3) $(OPENROAD) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
@! grep -E '^\[ERROR' $(VIEWS_LOGS)/$(2).log
endef

# GDS as the final stage streamed it
$(VIEW_GDS): $(VIEWS_DB).gds
	@mkdir -p $(@D)
	cp $< $@
	cd $(@D) && sha256sum $(@F) > $(@F).sha256
	cat $@.sha256

# Abstract and both netlists, in one session on the database
$(VIEW_LEF) $(VIEW_NETLISTS) &: flow/views_lef.tcl $(VIEWS_DB).odb
	@mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/netlist
	$(call views_openroad,flow/views_lef.tcl,lef)
	grep -E '^(LEF|Netlist|Obstructions|Signal)' $(VIEWS_LOGS)/lef.log

# Functional constraints for the timing models, without the input driving cell: write_timing_model adds the
# clock port's driver to every arc
$(VIEWS_DIR)/work/func_model.sdc: $(VIEWS_SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell ' $<
	sed '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

# Timing model, one session for each corner with only that corner's Liberty loaded
$(VIEW_LIBS): $(VIEWS_DIR)/lib/visalia_icc_%.lib: flow/views_liberty.tcl flow/config.tcl $(VIEWS_DIR)/work/func_model.sdc \
  $(VIEWS_DB).odb $(VIEWS_DB).spef $(LIBS) $(TT_LIBS)
	$(call views_openroad,flow/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$*)
	grep -E '^(Liberty|Clock)' $(VIEWS_LOGS)/liberty_$*.log

# Parasitics: the kit has one extraction rule set, so each corner's file is the final stage's extraction
$(VIEW_SPEFS): $(VIEWS_DIR)/spef/visalia_icc_%.spef: $(VIEWS_DB).spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode as read on the final layout, with the clocks propagated
$(VIEW_SDCS): $(VIEWS_DIR)/sdc/visalia_icc_%.sdc: flow/views_sdc.tcl flow/config.tcl $(VIEWS_SDC_DIR)/%.sdc \
  $(VIEWS_DB).odb $(VIEWS_DB).spef $(LIBS) $(TT_LIBS)
	$(call views_openroad,flow/views_sdc.tcl,sdc_$*,VIEWS_MODE=$*)
	grep -E '^(SDC|Clock)' $(VIEWS_LOGS)/sdc_$*.log

# Port positions along each edge
$(VIEW_PINS): scripts/pin_order.tcl $(VIEWS_DB).odb
	$(call views_openroad,scripts/pin_order.tcl,pins,PIN_ORDER_DB=$(VIEWS_DB).odb PIN_ORDER_CSV=$@)
	grep -E '^(Pins|Edge|Supply)' $(VIEWS_LOGS)/pins.log

# Files and sizes, and the port count of the LEF, the pin order and the netlist, which must agree
views_one_check:
	ls -lL $(VIEW_GDS) $(VIEW_GDS).sha256 $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_PINS)
	cd $(dir $(VIEW_GDS)) && sha256sum -c $(notdir $(VIEW_GDS)).sha256
	@lef=$$(awk '/^  PIN /{pin=1} pin && /USE SIGNAL/{n++; pin=0} /^  END /{pin=0} END{print n+0}' $(VIEW_LEF)); \
	  pins=$$(tail -n +2 $(VIEW_PINS) | wc -l); \
	  netlist=$$(awk '/^ *(input|output|inout) /{ if ($$2 ~ /^\[/) { split($$2, r, /[\[:\]]/); n += r[2] - r[3] + 1 } else n++ } \
	    /^ *(wire|endmodule)/{exit} END{print n+0}' $(firstword $(VIEW_NETLISTS))); \
	  echo "Signal ports: LEF $$lef, pin order $$pins, netlist $$netlist"; \
	  test $$lef -gt 0 && test $$lef -eq $$pins && test $$lef -eq $$netlist
	@for lib in $(VIEW_LIBS); do \
	  area=$$(awk '/^ *area :/{print $$3; exit}' $$lib); \
	  arcs=$$(grep -c 'timing()' $$lib); \
	  echo "$$(basename $$lib): area $$area um2, $$arcs timing arcs"; \
	  test -n "$$area" && test $$arcs -gt 0 || exit 1; \
	done
