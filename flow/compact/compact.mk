# Compact derivative (level visalia_icc_compact): the base's stages from synthesis to the final database,
# with the derivative's floorplan and power grid scripts and its settings, in a build folder of its own.
# compact_X runs the base's target X there; COMPACT_SETTINGS may name a trial's settings file, which sources
# flow/compact/settings.tcl and changes what it says.

COMPACT_DIR ?= build/compact
COMPACT_SETTINGS ?= flow/compact/settings.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR) FLOORPLAN_TCL=flow/compact/floorplan.tcl \
  PDN_TCL=flow/compact/pdn.tcl FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_TARGETS := synth floorplan pdn place cts grt drt route_eco fill final check_floorplan check_place \
  check_final check_clock_tree scan_flush_final pictures
.PHONY: $(addprefix compact_,$(COMPACT_TARGETS)) compact_early compact_synth_equal

$(addprefix compact_,$(COMPACT_TARGETS)):
	$(COMPACT_MAKE) $(patsubst compact_%,%,$@)

# The derivative synthesizes into its own folder; the same RTL and settings give the base's netlist
compact_synth_equal: compact_synth synth
	cmp $(COMPACT_DIR)/1_synth.v build/flow/1_synth.v
	@echo "compact synthesis netlist byte-equal to the base's"

# Constraints and taps of the derivative's placed database, by the sign-off command
compact_early:
	test -f $(COMPACT_DIR)/4_place.odb
	signoff run signoff/visalia_icc_compact.toml --early $(COMPACT_DIR)/4_place.odb --out $(COMPACT_DIR)/early
