# ============================================================================
# Makefile : flow targets of balkhash_tmu and balkhash_tmu_4way
# ============================================================================

# Each target builds one level, the three-way block unless LEVEL names the
# four-way derivative. signoff and ci take both.
LEVELS     = balkhash_tmu balkhash_tmu_4way
LEVEL     ?= balkhash_tmu
include flow/levels/$(LEVEL).mk

DFT_DIR   ?= $(LEVEL_BUILD)/dft
include tools/tools.mk
include tools/dft.mk
include tools/memory_test.mk

DESIGN     = $(LEVEL)
RTL       ?= $(sort $(wildcard rtl/*.v))
SDC        = constraints/balkhash_tmu.sdc
SETTINGS   = flow/settings.tcl flow/levels/$(LEVEL).tcl flow/stage.tcl tools/layout.tcl scripts/extract_spef.tcl scripts/spef_scale.py \
             flow/clock_nets.tcl flow/gate_clones.tcl flow/macro_lead.tcl
STAMP      = scripts/stamp.sh
export FLOW_DIR LEVEL DESIGN

.PHONY: model sim function signoff all synth floorplan place cts grt route eco gds netlist ci check-floorplan check-floorplan-fails \
        check-macro-clocks check-macro-clocks-fails \
        check-guards-fails equiv early picture picture-routed way-counts clean FORCE

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl $(SDC) WAYS=$(WAYS) LEVEL=$(LEVEL) $(DEFINES)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTHESIZE) $(FLOW_DIR)/synth $(WAYS) $(RTL) $(DEFINES) > $(FLOW_DIR)/1_synth.log 2>&1
	cp $(FLOW_DIR)/synth/synth.v $@

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------
define stage
$(FLOW_DIR)/$(1).stamp: FORCE | $(FLOW_DIR)/$(2)
	@$(STAMP) $$@ $(FLOW_DIR)/$(2) flow/$(3).tcl $(SETTINGS) $(SDC) $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(LAYOUT) flow/$(3).tcl > $(FLOW_DIR)/$(1).log 2>&1
endef

$(eval $(call stage,2_floorplan,1_synth.v,floorplan))
$(eval $(call stage,3_scan_swap,2_floorplan.odb,scan_swap))
$(eval $(call stage,4_pins,3_scan_swap.odb,pins))
$(eval $(call stage,5_grid,4_pins.odb,power_grid))
$(eval $(call stage,5a_spares,5_grid.odb,spare_cells,$(SPARE_SITES)))
$(eval $(call stage,6_gplace,5a_spares.odb,global_place))
$(eval $(call stage,7_stitch,6_gplace.odb,scan_stitch))
$(eval $(call stage,8_place,7_stitch.odb,place))
$(eval $(call stage,9_cts,8_place.odb,clock_tree))
$(eval $(call stage,9a_spare_clocks,9_cts.odb,spare_clocks))
$(eval $(call stage,10_grt,9a_spare_clocks.odb,global_route))
$(eval $(call stage,11_route,10_grt.odb,detail_route))
$(eval $(call stage,12_eco,11_route.odb,eco))
$(eval $(call stage,13_shift,12_eco.odb,eco_shift))
$(eval $(call stage,13a_func_hold,13_shift.odb,func_hold))

# The level's spare group sites, from its floorplan and the ECO reach
.PHONY: spare-sites
spare-sites: $(FLOW_DIR)/2_floorplan.odb
	python3 scripts/spare_sites.py 175 $(FLOW_DIR)/2_floorplan.def > $(SPARE_SITES)

floorplan: $(FLOW_DIR)/5a_spares.odb
place: $(FLOW_DIR)/8_place.odb
cts: $(FLOW_DIR)/9_cts.odb
grt: $(FLOW_DIR)/10_grt.odb
route: $(FLOW_DIR)/11_route.odb
eco: $(FLOW_DIR)/13a_func_hold.odb

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
# The routed block with its spare cells
FINAL = $(FLOW_DIR)/13a_func_hold

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FINAL).odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def=$(FINAL).def -rd gds=$@ > $(FLOW_DIR)/final_gds.log 2>&1

# Placement beside routing density, for runs/
picture-routed: $(FINAL).odb
	klayout -zz -r scripts/picture_routed.py -rd def=$(FINAL).def -rd png=$(ROUTED_PICTURE) > $(FLOW_DIR)/picture_routed.log 2>&1

netlist: $(FLOW_DIR)/8_place.v

# The routed netlist, with the spare flops on their clocks and chains
$(FINAL).v: $(FINAL).odb flow/write_netlist.tcl
	NETLIST_STAGE=$(notdir $(FINAL)) $(LAYOUT) flow/write_netlist.tcl > $(FINAL)_netlist.log 2>&1

$(FLOW_DIR)/8_netlist.stamp: FORCE | $(FLOW_DIR)/8_place.odb
	@$(STAMP) $@ $(FLOW_DIR)/8_place.odb flow/write_netlist.tcl $(SETTINGS) $(SDC)

$(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_netlist.stamp
	$(LAYOUT) flow/write_netlist.tcl > $(FLOW_DIR)/8_netlist.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = scripts/check_floorplan.sh

check-floorplan: $(FLOW_DIR)/8_place.odb
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/5a_spares.def $(FLOW_DIR)/8_place.def

# The bad case must fail, and for the reasons it plants.
check-floorplan-fails: $(FLOW_DIR)/8_place.odb
	scripts/check_floorplan_fails.sh $(FLOW_DIR)

# Both clock pins of every macro on one net in the routed layout, and a bad
# copy seen to fail
check-macro-clocks: $(FINAL).odb
	scripts/check_macro_clocks.sh check $(FINAL).def

check-macro-clocks-fails: $(FINAL).odb
	scripts/check_macro_clocks.sh fails $(FINAL).def

# Power and static drop of a memory test on the routed layout, beside the
# workload's, from the flow's own analysis (sign-off's run in SIGNOFF_OUT
# gives the extraction, port loads and workload activity)
MEMORY_POWER_DIR = $(LEVEL_BUILD)/memory_power

.PHONY: memory-test-power
memory-test-power: memory-test-window
	mkdir -p $(MEMORY_POWER_DIR)
	for case in workload test; do \
	    POWER_DEF=$(FINAL).def POWER_RUN=$(SIGNOFF_OUT) POWER_CASE=$$case POWER_VCD=$(MEMORY_TEST_WINDOW) \
	    POWER_SCOPE=tb_memory_test/dut POWER_OUT=$(MEMORY_POWER_DIR)/$$case.txt \
	        $(PINNED) openroad -no_splash -exit -threads 4 scripts/memory_test_power.tcl \
	        > $(MEMORY_POWER_DIR)/$$case.log 2>&1 || { tail -3 $(MEMORY_POWER_DIR)/$$case.log; exit 1; }; \
	done
	cat $(MEMORY_POWER_DIR)/workload.txt $(MEMORY_POWER_DIR)/test.txt

# The same analysis held to a limit that no layout meets must fail.
.PHONY: memory-test-power-fails
memory-test-power-fails:
	POWER_DEF=$(FINAL).def POWER_RUN=$(SIGNOFF_OUT) POWER_CASE=test POWER_VCD=$(MEMORY_TEST_WINDOW) \
	POWER_SCOPE=tb_memory_test/dut POWER_OUT=$(MEMORY_POWER_DIR)/test_fails.txt POWER_LIMIT=0.0001 \
	    $(PINNED) openroad -no_splash -exit -threads 4 scripts/memory_test_power.tcl \
	    > $(MEMORY_POWER_DIR)/test_fails.log 2>&1; \
	if grep -q 'above 0.0001%' $(MEMORY_POWER_DIR)/test_fails.log; then \
	    echo "memory-test-power-fails: PASS, a drop above the limit fails the run"; \
	else echo "memory-test-power-fails: FAIL, the run did not stop on its limit"; tail -3 $(MEMORY_POWER_DIR)/test_fails.log; exit 1; fi

# Each guard of the flow must stop on its bad case.
check-guards-fails: $(FLOW_DIR)/8_place.odb
	scripts/check_guards_fail.sh $(FLOW_DIR) "$(LAYOUT)"

equiv: $(FLOW_DIR)/8_place.v
	$(EQUIVALENCE) $(FLOW_DIR) $(WAYS) $(RTL) $(DEFINES)

# After the clock stage, where the spare flops on the scan chains get their
# clocks; before it their scan hops are not timed.
early: $(FLOW_DIR)/9a_spare_clocks.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/9a_spare_clocks.def --out $(FLOW_DIR)/early

picture: $(FLOW_DIR)/8_place.odb
	klayout -zz -r scripts/picture.py -rd def=$(FLOW_DIR)/8_place.def -rd png=$(FLOW_DIR)/8_place.png > $(FLOW_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------
TB_DIR    ?= build/tb$(LEVEL_SUFFIX)
TEST      ?= workload
SEED      ?= 1
KIT_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Bench defines of each level, the same as in its design description
TB_DEFINES_balkhash_tmu      =
TB_DEFINES_balkhash_tmu_4way = +define+TB_DUT=balkhash_tmu_4way '+define+TB_CASES="tests/cases/4way/"' \
                               +define+TB_DRAIN_LIMIT=560 +define+TB_DRAIN_LIMIT_FULL=1088

model:
	python3 tests/cases/generate_cases.py
	python3 tests/cases/generate_cases.py --ways 4

# The same compile as sign-off's bench check, with the kit's macro models.
sim:
	mkdir -p $(TB_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_balkhash_tmu -Mdir $(TB_DIR) \
	    +define+FUNCTIONAL $(addprefix +define+,$(DEFINES)) $(TB_DEFINES_$(LEVEL)) tb/tb_balkhash_tmu.sv $(RTL) \
	    $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	    $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.v > $(TB_DIR)/build.log 2>&1
	$(TB_DIR)/Vtb_balkhash_tmu +test=$(TEST) +seed=$(SEED) +period_ns=6.667

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function$(LEVEL_SUFFIX)

# Continuous integration: the function checks, the flow to placement and
# every check on it
# Full sign-off: the flow to GDS from what is committed, the command on the
# routed database, then the project's own checks
SIGNOFF_FLAGS ?=
OWN_CHECKS   = check-floorplan check-macro-clocks check-macro-clocks-fails scan-sim scan-sim-fails xcheck xcheck-fails \
               memory-test-gates

# Proofs and memory test simulations on the RTL, both levels in each
RTL_CHECKS   = ready-proof ready-proof-fails select-proof select-proof-fails memory-test-sim memory-test-sim-fails \
               recovery-proof recovery-proof-fails recip-proof recip-proof-fails launch-gate-proof launch-gate-proof-fails

# Both levels, then the checks on the RTL
signoff:
	status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) signoff-level LEVEL=$$level COMMIT=$(COMMIT) || { echo "signoff: $$level failed"; status=1; }; \
	done; \
	for check in $(RTL_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-level:
	$(MAKE) gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) stage-slack SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) correlation-fails || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) stage-slack-fails || status=1; \
	$(MAKE) handoff-fails || status=1; \
	$(MAKE) memory-test-power || status=1; \
	$(MAKE) memory-test-power-fails || status=1; \
	exit $$status

# s_axis_tready against the gate of release 1.2: an unbounded proof on the
# RTL, and the same proof seen to fail on two spoilt copies
.PHONY: ready-proof ready-proof-fails
ready-proof:
	scripts/ready_proof.sh build/formal/ready
ready-proof-fails:
	scripts/ready_proof.sh build/formal/ready_fails fails

# The derivative's parallel best-pair choice against the serial scan, proved
# on the RTL at four ways with the clock gates as load enables, and seen to
# fail on a spoilt tie and a spoilt gate enable
.PHONY: select-proof select-proof-fails
select-proof:
	$(PINNED) scripts/select_proof.sh build/formal/select
select-proof-fails:
	$(PINNED) scripts/select_proof.sh build/formal/select_fails fails

# Bits 0 to 5 of the reciprocal's Newton product held at 0, an unbounded
# proof on the RTL, and the same proof seen to fail with y0 odd
.PHONY: recip-proof recip-proof-fails
recip-proof:
	$(PINNED) scripts/recip_proof.sh build/formal/recip
recip-proof-fails:
	$(PINNED) scripts/recip_proof.sh build/formal/recip_fails fails

# The memory test's launch gate on the inverted clock against the module as
# written, at every output in mode func, and the same proof seen to fail
# without the clock and reset rules and with the gate always enabled
.PHONY: launch-gate-proof launch-gate-proof-fails
launch-gate-proof:
	$(PINNED) scripts/launch_gate_proof.sh build/formal/launch_gate
launch-gate-proof-fails:
	$(PINNED) scripts/launch_gate_proof.sh build/formal/launch_gate_fails fails

# Spare cells still free in the routed layout
.PHONY: spare-map
spare-map: $(FINAL).odb
	python3 scripts/spare_map.py $(FINAL).def $(COMMIT) > $(SPARE_MAP)

LEVEL_CHECKS = function place check-floorplan check-floorplan-fails check-guards-fails equiv early

# RTL checks left to make signoff. The recovery proof on its spoilt copies
# takes longer alone than the 20 minutes that CI aims at.
CI_SIGNOFF_ONLY = recovery-proof-fails

# Three lanes side by side on eight cores: the RTL checks on two, and each
# level's checks on three with 3 threads for synthesis, layout and
# equivalence. Every check is pinned to its lane's cores.
CI_DIR     = build/ci/lanes
CI_CORES  ?= $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:8])))')
CI_LANES   = "0-1 2 $(filter-out $(CI_SIGNOFF_ONLY),$(RTL_CHECKS))" \
             "2-4 3 $(addsuffix @balkhash_tmu,$(LEVEL_CHECKS))" \
             "5-7 3 $(addsuffix @balkhash_tmu_4way,$(LEVEL_CHECKS))"

ci:
	scripts/ci_lanes.sh $(CI_DIR) $(CI_CORES) $(CI_LANES)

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

# ----------------------------------------------------------------------------
# Stage slack and hand-off views
# ----------------------------------------------------------------------------
# Both read the routed layout as the last run left it, and never start the flow.
# Run make eco gds first.
PINNED       ?= taskset -c 0-3
SLACK_DIR     = $(LEVEL_BUILD)/slack
HANDOFF_DIR   = $(LEVEL_BUILD)/handoff
# Taken once by make signoff, before its tables are written into runs/, so
# that every table of a run names the commit it started from.
COMMIT       ?= $(shell git describe --always --dirty)

.PHONY: stage-slack stage-slack-fails handoff handoff-fails drc-full-deck

stage-slack:
	mkdir -p $(SLACK_DIR)
	SLACK_COMMIT=$(COMMIT) SLACK_DB=$(FINAL).odb SLACK_OUT=$(STAGE_SLACK) $(PINNED) $(LAYOUT) scripts/stage_slack.tcl > $(SLACK_DIR)/stage_slack.log 2>&1 \
	    || { tail -3 $(SLACK_DIR)/stage_slack.log; exit 1; }
	tail -1 $(SLACK_DIR)/stage_slack.log

# Flow timing against sign-off's: the routed layout timed on the flow's
# parasitics and on those of a sign-off run (CORR_SIGNOFF, a sign-off output
# folder), both modes, both corners. Reads the layout as the last run left it.
CORR_DIR      = $(LEVEL_BUILD)/correlation
CORR_SIGNOFF ?= $(SIGNOFF_OUT)
CORR_OUT     ?= runs/correlation$(LEVEL_SUFFIX).txt

.PHONY: correlation correlation-fails
correlation:
	CORR_COMMIT=$(COMMIT) CORR_LAYOUT="$(PINNED) $(LAYOUT)" scripts/correlation.sh $(FINAL) $(CORR_SIGNOFF)/parasitics $(CORR_DIR) $(DESIGN) $(CORR_OUT)

# Facts cut short, garbled or missing must stop the comparison.
correlation-fails:
	scripts/correlation_fails.sh $(CORR_DIR)

# A layout without parasitics and a stage with no register must stop the table.
stage-slack-fails:
	SLACK_DIR=$(SLACK_DIR) scripts/stage_slack_fails.sh $(FLOW_DIR) "$(PINNED) $(LAYOUT)"

# Every view from the routed database and sign-off's extractions, which a
# sign-off run in SIGNOFF_OUT left in its parasitics folder.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/parasitics
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	cp $(HANDOFF_SIGNOFF)/slow_1p08V_125C.spef $(HANDOFF_DIR)/$(DESIGN)_max.spef
	cp $(HANDOFF_SIGNOFF)/typ_1p20V_25C.spef $(HANDOFF_DIR)/$(DESIGN)_nom.spef
	cp $(HANDOFF_SIGNOFF)/fast_1p32V_m40C.spef $(HANDOFF_DIR)/$(DESIGN)_min.spef
	for view in func shift slow typ fast; do \
	    HANDOFF_VIEW=$$view HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FINAL).odb $(PINNED) $(LAYOUT) scripts/handoff.tcl \
	        > $(HANDOFF_DIR)/work/$$view.log 2>&1 || { tail -3 $(HANDOFF_DIR)/work/$$view.log; exit 1; }; \
	done
	scripts/lef_antenna.py $(HANDOFF_DIR)/work/abstract.lef $(FINAL).def $(HANDOFF_DIR)/$(DESIGN).lef $(KIT_LEF) \
	    > $(HANDOFF_DIR)/work/lef_antenna.log || { cat $(HANDOFF_DIR)/work/lef_antenna.log; exit 1; }
	cut -c1-160 $(HANDOFF_DIR)/work/lef_antenna.log
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(STAGE_SLACK) $(HANDOFF_DIR)/$(DESIGN)_stage_slack.rst
	scripts/check_handoff.py $(HANDOFF_DIR) $(FINAL).odb $(FLOW_DIR)/final.gds $(HANDOFF_SIGNOFF)
	scripts/port_budget.py $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN).func.sdc \
	    $(HANDOFF_SIGNOFF)/../report.json 's_axis_tready' 's_axis_tdata[0]' 'm_axis_tvalid' 'm_axis_tdata[0]'

# Bad copies of the views must fail the hand-off check, each for its reason.
handoff-fails:
	scripts/check_handoff_fails.sh $(HANDOFF_DIR) $(FINAL).odb $(FLOW_DIR)/final.gds $(HANDOFF_SIGNOFF)
	scripts/lef_antenna_fails.sh $(HANDOFF_DIR)/work/abstract.lef $(FINAL).def $(HANDOFF_DIR)/cases/lef_antenna $(KIT_LEF)

# ----------------------------------------------------------------------------
# The kit's whole DRC deck, extra rules included
# ----------------------------------------------------------------------------
# The drc check alone on the routed layout, from a configuration generated
# from the sign-off one with the extra rules switched on. It runs in its own
# output folder and takes over an hour; start it in the background.
FULL_DECK_DIR  = $(LEVEL_BUILD)/deck
FULL_DECK_TOML = $(FULL_DECK_DIR)/$(DESIGN).toml
FULL_DECK_OUT ?= build/signoff/full_deck$(LEVEL_SUFFIX)
FULL_DECK_PIN ?= taskset -c 8-11

drc-full-deck: $(FLOW_DIR)/final.gds
	scripts/full_deck_config.sh signoff/$(DESIGN).toml $(FULL_DECK_DIR)
	$(FULL_DECK_PIN) signoff run $(FULL_DECK_TOML) --only drc --out $(FULL_DECK_OUT)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# Power of the routed layout by group, the workload's clock-gating figures and
# the clock nets, from a sign-off run's typical extraction, workload activity
# and port loads (POWER_RUN, default the last full run). OpenROAD's timer is
# used: the layout tool's took over half an hour on the per-pin activity.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_OUT ?= build/power/groups

.PHONY: power-groups power-groups-fails
power-groups:
	mkdir -p $(POWER_OUT)
	POWER_DEF=$(FINAL).def POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT) \
	    $(PINNED) openroad -no_splash -exit -threads 4 scripts/power_groups.tcl > $(POWER_OUT)/power_groups.log 2>&1 \
	    || { tail -3 $(POWER_OUT)/power_groups.log; exit 1; }
	tail -1 $(POWER_OUT)/power_groups.log
	cat $(POWER_OUT)/groups.tsv

# A run folder without the workload's activity must stop it.
power-groups-fails:
	scripts/power_groups_fails.sh $(FINAL).def $(POWER_RUN) "$(PINNED) openroad -no_splash -exit -threads 4"

# ----------------------------------------------------------------------------
# Area report
# ----------------------------------------------------------------------------
# Area by unit, cell class and register of the synthesized netlist and both
# layouts, read from AREA_FLOW_DIR as the flow left them. The flow is not
# started; a missing input stops the report.
AREA_FLOW_DIR ?= $(FLOW_DIR)
AREA_DIR      ?= build/area/$(DESIGN)
AREA_LABEL    ?= working tree
AREA_INPUTS    = --netlist $(AREA_FLOW_DIR)/1_synth.v --placed $(AREA_FLOW_DIR)/8_place.def \
                 --routed $(AREA_FLOW_DIR)/$(notdir $(FINAL)).def --start $(AREA_FLOW_DIR)/5a_spares.def

.PHONY: area-report area-report-fails
area-report:
	python3 scripts/area_report.py --level $(DESIGN) $(AREA_INPUTS) --out $(AREA_DIR) --label "$(AREA_LABEL)"

# The clean inputs must pass and every spoilt copy must stop the report.
area-report-fails:
	scripts/area_report_fails.sh $(DESIGN) $(AREA_FLOW_DIR) $(AREA_DIR)/cases

# ----------------------------------------------------------------------------
# Area recovery proof
# ----------------------------------------------------------------------------
# The recovered lanes, select and refit against release 1.5's, at three and
# four ways, and the same proof seen to fail on spoilt copies
.PHONY: recovery-proof recovery-proof-fails

# The two numbers of ways run side by side, each with its own log.
recovery-proof:
	mkdir -p build/formal; rm -f build/formal/recovery_[34].rc build/formal/recovery_[34].txt
	for ways in 3 4; do \
	    ( $(PINNED) scripts/recovery_proof.sh build/formal/recovery_$$ways $$ways > build/formal/recovery_$$ways.txt 2>&1; \
	      echo $$? > build/formal/recovery_$$ways.rc ) & \
	done; wait; \
	status=0; \
	for ways in 3 4; do \
	    cat build/formal/recovery_$$ways.txt; \
	    [ "$$(cat build/formal/recovery_$$ways.rc)" = 0 ] || status=1; \
	done; \
	exit $$status

recovery-proof-fails:
	mkdir -p build/formal; rm -f build/formal/recovery_fails_*.rc build/formal/recovery_fails_*.txt
	for ways in 3 4; do \
	    ( $(PINNED) scripts/recovery_proof.sh build/formal/recovery_fails_$$ways $$ways fails > build/formal/recovery_fails_$$ways.txt 2>&1; \
	      echo $$? > build/formal/recovery_fails_$$ways.rc ) & \
	done; wait; \
	status=0; \
	for ways in 3 4; do \
	    cat build/formal/recovery_fails_$$ways.txt; \
	    [ "$$(cat build/formal/recovery_fails_$$ways.rc)" = 0 ] || status=1; \
	done; \
	exit $$status

# Every cited section of the specification and integration notes exists
.PHONY: section-citations section-citations-fails

section-citations:
	scripts/section_citations.py

section-citations-fails:
	scripts/section_citations_fails.sh build/section_citations_fails
