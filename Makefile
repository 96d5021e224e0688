# ============================================================================
# Makefile : flow targets of balkhash_tmu
# ============================================================================

include tools/tools.mk

DESIGN     = balkhash_tmu
WAYS      ?= 3
RTL       ?= $(sort $(wildcard rtl/*.v))
FLOW_DIR  ?= build/flow
SDC        = constraints/balkhash_tmu.sdc
SETTINGS   = flow/settings.tcl flow/stage.tcl
STAMP      = scripts/stamp.sh
export FLOW_DIR

.PHONY: all synth floorplan place netlist ci check-floorplan check-floorplan-fails \
        check-guards-fails equiv early picture way-counts clean FORCE

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl $(SDC) WAYS=$(WAYS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTHESIZE) $(FLOW_DIR)/synth $(WAYS) $(RTL) > $(FLOW_DIR)/1_synth.log 2>&1
	cp $(FLOW_DIR)/synth/synth.v $@

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------
define stage
$(FLOW_DIR)/$(1).stamp: FORCE | $(FLOW_DIR)/$(2)
	@$(STAMP) $$@ $(FLOW_DIR)/$(2) flow/$(3).tcl $(SETTINGS) $(SDC)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(LAYOUT) flow/$(3).tcl > $(FLOW_DIR)/$(1).log 2>&1
endef

$(eval $(call stage,2_floorplan,1_synth.v,floorplan))
$(eval $(call stage,3_scan_swap,2_floorplan.odb,scan_swap))
$(eval $(call stage,4_pins,3_scan_swap.odb,pins))
$(eval $(call stage,5_grid,4_pins.odb,power_grid))
$(eval $(call stage,6_gplace,5_grid.odb,global_place))
$(eval $(call stage,7_stitch,6_gplace.odb,scan_stitch))
$(eval $(call stage,8_place,7_stitch.odb,place))

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/8_place.odb

netlist: $(FLOW_DIR)/8_place.v

$(FLOW_DIR)/8_netlist.stamp: FORCE | $(FLOW_DIR)/8_place.odb
	@$(STAMP) $@ $(FLOW_DIR)/8_place.odb flow/write_netlist.tcl $(SETTINGS) $(SDC)

$(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_netlist.stamp
	$(LAYOUT) flow/write_netlist.tcl > $(FLOW_DIR)/8_netlist.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = scripts/check_floorplan.sh

check-floorplan: $(FLOW_DIR)/8_place.odb
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/3_scan_swap.def $(FLOW_DIR)/8_place.def

# The bad case must fail, and for the reasons it plants.
check-floorplan-fails: $(FLOW_DIR)/8_place.odb
	scripts/check_floorplan_fails.sh $(FLOW_DIR)

# Each guard of the flow must stop on its bad case.
check-guards-fails: $(FLOW_DIR)/8_place.odb
	scripts/check_guards_fail.sh $(FLOW_DIR) "$(LAYOUT)"

equiv: $(FLOW_DIR)/8_place.v
	$(EQUIVALENCE) $(FLOW_DIR) $(WAYS) $(RTL)

early: $(FLOW_DIR)/8_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/8_place.def --out $(FLOW_DIR)/early

picture: $(FLOW_DIR)/8_place.odb
	klayout -zz -r scripts/picture.py -rd def=$(FLOW_DIR)/8_place.def -rd png=$(FLOW_DIR)/8_place.png > $(FLOW_DIR)/picture.log 2>&1

# Continuous integration: the flow to placement and every check on it
ci:
	$(MAKE) place
	status=0; \
	for check in check-floorplan check-floorplan-fails check-guards-fails equiv early; do \
	    $(MAKE) $$check || { echo "ci: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sizing trial
# ----------------------------------------------------------------------------
way-counts:
	for ways in 2 3 4; do \
	    mkdir -p $(FLOW_DIR)/ways_$$ways; \
	    $(SYNTHESIZE) $(FLOW_DIR)/ways_$$ways $$ways $(RTL) > $(FLOW_DIR)/ways_$$ways/synth.log 2>&1 || exit 1; \
	done

clean:
	rm -rf $(FLOW_DIR)

FORCE:
