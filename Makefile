include flow/config.mk
include flow/stages.mk

SHELL = /bin/bash

FLOW_WORK ?= $(PROJECT_DIR)/build/flow
export FLOW_DIR = $(PROJECT_DIR)/flow
export RESULTS_DIR = $(FLOW_WORK)/results
export REPORTS_DIR = $(FLOW_WORK)/reports
export NETLIST = $(RESULTS_DIR)/1_synth.v
export CORE_SIDE_FILE = $(RESULTS_DIR)/core_side.txt
export NUM_CORES ?= 8
LOGS = $(FLOW_WORK)/logs
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
PLACED = $(RESULTS_DIR)/6_stitched.odb
FINAL_DIR = $(FLOW_WORK)/final
STAMPS = $(FLOW_WORK)/stamps
$(shell mkdir -p $(LOGS) $(RESULTS_DIR) $(REPORTS_DIR) $(STAMPS))

# A stage reruns when the content of its scripts or settings changes, not
# their dates, since every checkout is laid anew.
.PHONY: FORCE
$(STAMPS)/%.md5: FORCE
	@{ cat $(STAGE_INPUTS_$*); echo '$(foreach name,$(STAGE_SETTINGS_$*),$(name)=$($(name)))'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
STAGE_INPUTS_synth = $(VERILOG_FILES) flow/synth.tcl flow/constraints/func.sdc flow/constraints/common.sdc
STAGE_SETTINGS_synth = SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_OPT_HIER SYNTH_INSBUF ABC_CLOCK_PERIOD_IN_PS ABC_AREA ABC_SPEED_MODULES LIB_FILES DONT_USE_CELLS
STAGE_INPUTS_size = flow/core_size.tcl flow/queries.tcl flow/config.mk
STAGE_SETTINGS_size = CORE_UTILIZATION_TARGET CELL_AREA_GROWTH FROZEN_CORE_SIDE
STAGE_INPUTS_floorplan = flow/wire_rc.tcl flow/floorplan.tcl flow/tracks.tcl flow/libraries.tcl flow/queries.tcl flow/config.mk flow/constraints/func.sdc
STAGE_INPUTS_scan = flow/scan_replace.tcl flow/queries.tcl flow/config.mk
STAGE_INPUTS_pdn = flow/pdn.tcl flow/rail_vias.tcl flow/grid_em.tcl flow/config.mk
STAGE_INPUTS_place = flow/wire_rc.tcl flow/place.tcl flow/config.mk
STAGE_INPUTS_stitch = flow/wire_rc.tcl flow/stitch.tcl flow/check_layout.tcl flow/queries.tcl flow/config.mk
STAGE_INPUTS_cts = flow/wire_rc.tcl flow/queries.tcl flow/cts.tcl flow/shift_hold.tcl flow/constraints.tcl flow/libraries.tcl $(wildcard flow/constraints/*.sdc)
STAGE_SETTINGS_cts = WIRE_CAP_SCALE LINK_OUTPUT_DELAY_CELL CLOCK_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_BANK_TAP_REACH HOLD_REPAIR_MARGIN SHIFT_HOLD_SETUP_GUARD SHIFT_LINK_CLOCK_DELAY_CELLS SETUP_REPAIR_MARGIN SETUP_REPAIR_SECONDS
STAGE_INPUTS_grt = flow/wire_rc.tcl flow/global_route.tcl flow/queries.tcl flow/constraints.tcl
STAGE_SETTINGS_grt = ROUTED_SETUP_REPAIR_SECONDS WIRE_CAP_SCALE MAX_WIRE_LENGTH MACRO_PIN_ACCESS GLOBAL_ROUTE_ARGS GLOBAL_ROUTE_ITERATIONS MIN_CLOCK_ROUTING_LAYER DIODE_CELL FILL_CELLS HOLD_REPAIR_MARGIN SETUP_REPAIR_MARGIN
STAGE_INPUTS_route = flow/route.tcl
STAGE_SETTINGS_route = GLOBAL_ROUTE_ARGS MIN_CLOCK_ROUTING_LAYER DIODE_CELL ROUTE_ITERATIONS
STAGE_INPUTS_final = flow/final.tcl flow/rail_vias.tcl flow/gds.sh flow/fill.py
STAGE_SETTINGS_final = FILL_OPTIONS GDS_ALLOW_EMPTY
STAGE_INPUTS_handoff = flow/handoff.tcl flow/handoff_sdc.tcl flow/timing_model.tcl flow/libraries.tcl $(wildcard flow/constraints/*.sdc)
STAGE_SETTINGS_handoff = RCX_RULES SPEF_CAP_SCALE HANDOFF_CORNERS HANDOFF_MODES

.PHONY: synth floorplan place early check-floorplan ci-flow
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.md5
	rm -f $(RESULTS_DIR)/1_*yosys*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK)/orfs \
	    RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(FLOW_WORK)/objects \
	    VERILOG_FILES="$(VERILOG_FILES)" $(RESULTS_DIR)/1_2_yosys.v
	cp $(RESULTS_DIR)/1_2_yosys.v $@
	grep -A3 "Chip area for top module" $(REPORTS_DIR)/synth_stat.txt

# FLOORPLAN
floorplan: $(RESULTS_DIR)/4_pdn.odb

$(CORE_SIDE_FILE): $(NETLIST) $(STAMPS)/size.md5
	$(OPENROAD) flow/core_size.tcl 2>&1 | tee $(LOGS)/2_0_core_size.log; exit $${PIPESTATUS[0]}

$(RESULTS_DIR)/2_floorplan.odb: $(CORE_SIDE_FILE) $(STAMPS)/floorplan.md5
	CORE_SIDE=$$(cat $(CORE_SIDE_FILE)) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log; exit $${PIPESTATUS[0]}

$(RESULTS_DIR)/3_scan.odb: $(RESULTS_DIR)/2_floorplan.odb $(STAMPS)/scan.md5
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/3_scan_replace.log; exit $${PIPESTATUS[0]}

$(RESULTS_DIR)/4_pdn.odb: $(RESULTS_DIR)/3_scan.odb $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log; exit $${PIPESTATUS[0]}

# PLACEMENT
place: $(REPORTS_DIR)/modes.ok

$(RESULTS_DIR)/5_place.odb: $(RESULTS_DIR)/4_pdn.odb $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log; exit $${PIPESTATUS[0]}

$(PLACED): $(RESULTS_DIR)/5_place.odb $(STAMPS)/stitch.md5
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/6_stitch.log; exit $${PIPESTATUS[0]}

$(REPORTS_DIR)/modes.ok: $(PLACED) flow/check_mode.tcl $(wildcard flow/constraints/*.sdc) flow/report.tcl flow/picture.py flow/congestion_map.py
	for mode in func shift mbist; do \
	    MODE=$$mode $(OPENROAD) flow/check_mode.tcl > $(REPORTS_DIR)/timing_$$mode.rpt 2>&1 || { tail -20 $(REPORTS_DIR)/timing_$$mode.rpt; exit 1; }; \
	    grep -E "^(mode|tns|wns|worst)" $(REPORTS_DIR)/timing_$$mode.rpt; \
	done
	MODE=func CORNER=fast $(OPENROAD) flow/check_mode.tcl > $(REPORTS_DIR)/timing_func_fast.rpt 2>&1 || { tail -20 $(REPORTS_DIR)/timing_func_fast.rpt; exit 1; }
	grep -E "^(mode|tns|wns|worst)" $(REPORTS_DIR)/timing_func_fast.rpt
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/7_report.log; exit $${PIPESTATUS[0]}
	python3 flow/congestion_map.py $(REPORTS_DIR)/congestion.rpt $(RESULTS_DIR)/6_stitched.def $(REPORTS_DIR)/congestion.png
	PICTURE_DEF=$(RESULTS_DIR)/6_stitched.def PICTURE_PNG=$(REPORTS_DIR)/placed.png klayout -b -r flow/picture.py
	touch $@

# CLOCK TREE AND ROUTING
# Repair stages load the slow and fast corners together.
cts: $(RESULTS_DIR)/7_cts.odb
grt: $(RESULTS_DIR)/8_grt.odb
route: $(RESULTS_DIR)/9_route.odb
final: $(FINAL_DIR)/nowra_qp.gds
.PHONY: cts grt route final

$(RESULTS_DIR)/7_cts.odb: $(PLACED) $(STAMPS)/cts.md5
	CORNERS="slow fast" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log; exit $${PIPESTATUS[0]}
	CORNERS="slow fast" $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/7_shift_hold.log; exit $${PIPESTATUS[0]}

$(RESULTS_DIR)/8_grt.odb: $(RESULTS_DIR)/7_cts.odb $(STAMPS)/grt.md5
	CORNERS="slow fast" $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/8_grt.log; exit $${PIPESTATUS[0]}

$(RESULTS_DIR)/9_route.odb: $(RESULTS_DIR)/8_grt.odb $(STAMPS)/route.md5
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/9_route.log; exit $${PIPESTATUS[0]}

# ECO
# A scripted round of repair on the routed database, read with the
# sign-off extraction. It writes 9_route_eco.odb, which then takes over. A
# further round reads 9_route_eco.odb (ECO_INPUT) with the extraction of the
# sign-off run on the first round's result.
ECO_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
ECO_INPUT ?= 9_route.odb
.PHONY: eco
eco: $(RESULTS_DIR)/$(ECO_INPUT)
	ECO_INPUT=$(ECO_INPUT) ECO_SPEF_DIR=$(ECO_SPEF_DIR) CORNERS="slow fast" $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco_$(basename $(ECO_INPUT)).log; exit $${PIPESTATUS[0]}

# Rounds with the sign-off extraction between them (flow/eco_rounds.sh).
# r38's layout met setup and hold at the sign-off extraction after its
# third round.
ECO_ROUNDS ?= 3
.PHONY: eco-rounds
eco-rounds: $(RESULTS_DIR)/9_route.odb
	FLOW_WORK=$(FLOW_WORK) FINAL_DIR=$(FINAL_DIR) bash flow/eco_rounds.sh $(ECO_ROUNDS) build/signoff/eco

# GRID ECO
# The grid stage's present rail vias on the last ECO round's database when it
# was routed on an older grid (flow/grid_eco.tcl), checked against the
# routing in the streamed layout of that database's final stage.
.PHONY: grid-eco grid-eco-em
grid-eco:
	cp $(RESULTS_DIR)/9_route_eco.odb $(RESULTS_DIR)/9_route_eco_pregrid.odb
	GRID_ECO_INPUT=9_route_eco_pregrid.odb GRID_ECO_OUTPUT=9_route_eco.odb GRID_ECO_GDS=$(FLOW_WORK)/gds/streamed.gds \
	    $(OPENROAD) flow/grid_eco.tcl 2>&1 | tee $(LOGS)/9_grid_eco.log; exit $${PIPESTATUS[0]}

# The grid stage's current-density shapes on a database routed on the grid
# before them (flow/grid_eco_em.tcl), after the ECO rounds and before the
# final stage.
grid-eco-em:
	cp $(RESULTS_DIR)/9_route_eco.odb $(RESULTS_DIR)/9_route_eco_pre_em.odb
	GRID_ECO_INPUT=9_route_eco_pre_em.odb GRID_ECO_OUTPUT=9_route_eco.odb GRID_ECO_GDS=$(FLOW_WORK)/gds/streamed.gds \
	    $(OPENROAD) flow/grid_eco_em.tcl 2>&1 | tee $(LOGS)/9_grid_eco_em.log; exit $${PIPESTATUS[0]}

FINAL_SOURCE = $(if $(wildcard $(RESULTS_DIR)/9_route_eco.odb),9_route_eco.odb,9_route.odb)
$(FINAL_DIR)/nowra_qp.gds: $(RESULTS_DIR)/$(FINAL_SOURCE) $(STAMPS)/final.md5
	FINAL_SOURCE=$(FINAL_SOURCE) FINAL_DIR=$(FINAL_DIR) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/10_final.log; exit $${PIPESTATUS[0]}
	FILL_OPTIONS="$(FILL_OPTIONS)" bash flow/gds.sh $(FINAL_DIR) $(FLOW_WORK)/gds 2>&1 | tee $(LOGS)/11_gds.log; exit $${PIPESTATUS[0]}

# HAND-OFF VIEWS
# Abstract, parasitics, timing models and constraints of the final layout,
# written beside its GDS and netlists.
HANDOFF_VIEWS = $(FINAL_DIR)/nowra_qp.lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/nowra_qp_$(corner).spef $(FINAL_DIR)/nowra_qp_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(FINAL_DIR)/nowra_qp_$(mode).sdc)
.PHONY: handoff
handoff: $(REPORTS_DIR)/handoff.ok

$(REPORTS_DIR)/handoff.ok: $(FINAL_DIR)/nowra_qp.gds $(STAMPS)/handoff.md5
	rm -f $(HANDOFF_VIEWS)
	FINAL_DIR=$(FINAL_DIR) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/12_handoff.log; exit $${PIPESTATUS[0]}
	for mode in $(HANDOFF_MODES); do \
	    MODE=$$mode FINAL_DIR=$(FINAL_DIR) $(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/12_sdc_$$mode.log 2>&1 || { tail -20 $(LOGS)/12_sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner FINAL_DIR=$(FINAL_DIR) $(OPENROAD) flow/timing_model.tcl > $(LOGS)/12_timing_model_$$corner.log 2>&1 || { tail -20 $(LOGS)/12_timing_model_$$corner.log; exit 1; }; \
	done
	for view in $(HANDOFF_VIEWS); do \
	    [ -s $$view ] || { echo "hand-off view $$view is missing or empty"; exit 1; }; \
	done
	touch $@

# CHECKS
early: $(PLACED)
	signoff run signoff/nowra_qp.toml --early $(PLACED)

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py $(PLACED)

ci-flow: place check-floorplan early

# CONTINUOUS INTEGRATION
.PHONY: ci model-check units mutant-proofs bench

model-check:
	python3 model/check_model.py
	cd model && python3 search_vertices.py --vertices 200

units:
	bash scripts/run_units.sh

mutant-proofs:
	bash scripts/mutant_proofs.sh

bench:
	signoff run signoff/nowra_qp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench -j 4

ci: model-check units mutant-proofs bench ci-flow

# SIGN-OFF
# The command judges the final database, GDS and netlists. The own checks
# cover what it does not measure, each run whatever the others gave, and
# the target fails at the end if any of them failed.
SIGNOFF_OUT = build/signoff/nowra_qp
OWN_OUT = build/signoff/own
NETSIM_NETLIST ?= $(FINAL_DIR)/nowra_qp.v
.PHONY: signoff own-checks netsim netsim-scan netsim-reset netsim-mbist

signoff: eco-rounds
	signoff run signoff/nowra_qp.toml --out $(SIGNOFF_OUT) -j 8; echo $$? > $(FLOW_WORK)/signoff.rc
	$(MAKE) handoff; echo $$? > $(FLOW_WORK)/handoff.rc
	$(MAKE) own-checks
	exit $$(( $$(cat $(FLOW_WORK)/signoff.rc) | $$(cat $(FLOW_WORK)/handoff.rc) ))

own-checks:
	mkdir -p $(OWN_OUT)
	failed=0; \
	bash scripts/clock_tree_check.sh $(FINAL_DIR)/nowra_qp.odb $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef > $(OWN_OUT)/clock_tree.log 2>&1 || failed=1; \
	python3 scripts/utilization_check.py $(FINAL_DIR)/nowra_qp.odb $(CORE_UTILIZATION_TARGET) > $(OWN_OUT)/utilization.log 2>&1 || failed=1; \
	python3 scripts/current_density_check.py $(SIGNOFF_OUT)/ir $(FINAL_DIR)/nowra_qp.odb --worst 12 > $(OWN_OUT)/current_density.log 2>&1 || failed=1; \
	bash scripts/antenna_strict.sh $(FINAL_DIR)/nowra_qp.gds $(OWN_OUT)/antenna_strict 4 > $(OWN_OUT)/antenna_strict.log 2>&1 || failed=1; \
	$(MAKE) -k netsim > $(OWN_OUT)/netsim.log 2>&1 || failed=1; \
	tail -qn 1 $(OWN_OUT)/clock_tree.log $(OWN_OUT)/utilization.log $(OWN_OUT)/current_density.log $(OWN_OUT)/antenna_strict.log; \
	grep -E '^(PASS|FAIL) ' $(OWN_OUT)/netsim.log; \
	exit $$failed

netsim: netsim-scan netsim-reset netsim-mbist

netsim-scan:
	python3 scripts/netlist_scan_shift.py $(NETSIM_NETLIST)

netsim-reset:
	bash scripts/netlist_reset_check.sh $(NETSIM_NETLIST)

netsim-mbist:
	bash scripts/netlist_mbist.sh $(NETSIM_NETLIST) $(PROJECT_DIR)/build/netsim/mbist_pass.log
