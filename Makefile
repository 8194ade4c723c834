LEVEL ?= agg_tile
NUM_CORES := 8

PROJECT_ROOT := $(CURDIR)
LEVEL_DIR := $(PROJECT_ROOT)/build/$(LEVEL)
include flow/$(LEVEL).mk

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL).mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  LEVEL_DIR=$(LEVEL_DIR) \
  WORK_HOME=$(LEVEL_DIR)/orfs \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(LEVEL_DONT_USE)"
SYNTH_RESULTS = $(LEVEL_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base

# each own stage runs openroad in the flow's environment and saves one database
stage = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) $(2)

# content stamps
# build/ outlives the checkout, whose files are laid anew with new dates every session. So a
# stage depends on its previous database and on a stamp that is rewritten only when the hash
# of its input files and settings changes.
STAMPS = $(LEVEL_DIR)/stamps
stamp = $(STAMPS)/$(1).hash

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(INPUTS_$*)); $(foreach name,$(SETTINGS_$*),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

FORCE:

# inputs and settings of each stage
INPUTS_synth = $(VERILOG_FILES) $(SDC_FILE)
SETTINGS_synth = DESIGN_NAME CORNER ASAP7_USE_VT SYNTH_HDL_FRONTEND ABC_CLOCK_PERIOD_IN_PS \
  ADDER_MAP_FILE SYNTH_ARGS LEVEL_DONT_USE SDC_MODE
INPUTS_floorplan = flow/open.tcl flow/floorplan.tcl flow/pins.tcl
SETTINGS_floorplan = TILE_UTILIZATION TILE_GROWTH TILE_ASPECT TILE_MARGIN PIN_ORDER PIN_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
INPUTS_pdn = flow/open.tcl flow/pdn.tcl
SETTINGS_pdn = STRAP_PITCH
INPUTS_scan = flow/open.tcl flow/scan.tcl
INPUTS_gpl = flow/open.tcl flow/gpl.tcl flow/stitch.tcl $(SDC_FILE)
SETTINGS_gpl = PLACE_DENSITY SCAN_CHAINS SCAN_BAND
INPUTS_place = flow/open.tcl flow/place.tcl $(SDC_FILE)
INPUTS_cts = flow/open.tcl flow/cts.tcl $(SDC_FILE)
SETTINGS_cts = CORNERS CTS_BUFFERS CTS_ROOT_BUFFER SETUP_MARGIN HOLD_MARGIN
INPUTS_grt = flow/open.tcl flow/grt.tcl $(SDC_FILE)
SETTINGS_grt = CORNERS ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN
INPUTS_route = flow/open.tcl flow/route.tcl
SETTINGS_route = MIN_ROUTING_LAYER MAX_ROUTING_LAYER
INPUTS_repair = flow/open.tcl flow/extract.tcl flow/repair.tcl $(SDC_FILE)
SETTINGS_repair = CORNERS SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN
INPUTS_final = flow/open.tcl flow/final.tcl $(SDC_FILE)
INPUTS_views = flow/open.tcl flow/views.tcl $(SDC_FILE)
SETTINGS_views = VIEW_SOURCE VIEW_CORNERS VIEW_MODE
INPUTS_picture = flow/picture.tcl flow/picture_view.tcl

.PHONY: synth floorplan pdn scan gpl place cts grt route repair final gds views check picture clean \
  ci-tile
synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/floorplan.odb
pdn: $(LEVEL_DIR)/pdn.odb
scan: $(LEVEL_DIR)/scan.odb
gpl: $(LEVEL_DIR)/gpl.odb
place: $(LEVEL_DIR)/place.odb
cts: $(LEVEL_DIR)/cts.odb
grt: $(LEVEL_DIR)/grt.odb
route: $(LEVEL_DIR)/route.odb
repair: $(LEVEL_DIR)/repair.odb
final: $(LEVEL_DIR)/final.odb
gds: $(LEVEL_DIR)/final.gds

$(LEVEL_DIR)/synth.v: $(call stamp,synth)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

$(LEVEL_DIR)/floorplan.odb: $(LEVEL_DIR)/synth.v $(call stamp,floorplan)
	$(call stage,floorplan)

$(LEVEL_DIR)/pdn.odb: $(LEVEL_DIR)/floorplan.odb $(call stamp,pdn)
	$(call stage,pdn)

$(LEVEL_DIR)/scan.odb: $(LEVEL_DIR)/pdn.odb $(call stamp,scan)
	$(call stage,scan)

$(LEVEL_DIR)/gpl.odb: $(LEVEL_DIR)/scan.odb $(call stamp,gpl)
	$(call stage,gpl)

$(LEVEL_DIR)/place.odb: $(LEVEL_DIR)/gpl.odb $(call stamp,place)
	$(call stage,place)

$(LEVEL_DIR)/cts.odb: $(LEVEL_DIR)/place.odb $(call stamp,cts)
	$(call stage,cts)

$(LEVEL_DIR)/grt.odb: $(LEVEL_DIR)/cts.odb $(call stamp,grt)
	$(call stage,grt)

$(LEVEL_DIR)/route.odb: $(LEVEL_DIR)/grt.odb $(call stamp,route)
	$(call stage,route)

# repair on the routed wires, with the changed nets routed again
$(LEVEL_DIR)/repair.odb: $(LEVEL_DIR)/route.odb $(call stamp,repair)
	$(call stage,extract,EXTRACT_STAGE=route)
	$(call stage,repair)

$(LEVEL_DIR)/final.odb: $(LEVEL_DIR)/repair.odb $(call stamp,final)
	$(call stage,final)

# the layer map and the cells' GDS come from the platform; cells stay instances
$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.odb
	$(ORFS) do-klayout_tech do-klayout do-gds-merged GDS_MERGED_FILE=$@

# abstract views for the top, one corner per session; VIEW_SOURCE=place gives early views
export VIEW_SOURCE ?= final
views: $(LEVEL_DIR)/views/agg_tile.lef
$(LEVEL_DIR)/views/agg_tile.lef: $(LEVEL_DIR)/$(VIEW_SOURCE).odb $(call stamp,views)
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call stage,views,VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=views_$(corner)) &&) true

# continuous integration through global placement
# each mode's constraints are read alone, so that a name that matches nothing in any mode fails
ci-tile: $(LEVEL_DIR)/gpl.odb
	$(foreach mode,$(SDC_MODES),$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_tile_design.tcl \
	  RUN_LOG_NAME_STEM=check_design_$(mode) CHECK_DB=$< SDC_MODE=$(mode) &&) true
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_tile_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_tile_floorplan CHECK_DB=$<

check: $(LEVEL_DIR)/place.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_tile_floorplan.tcl RUN_LOG_NAME_STEM=check_tile_floorplan CHECK_DB=$<

picture: $(LEVEL_DIR)/place.png $(LEVEL_DIR)/final.png
$(LEVEL_DIR)/%.png: $(LEVEL_DIR)/%.odb $(call stamp,picture)
	$(call stage,picture,PICTURE_STAGE=$* RUN_LOG_NAME_STEM=picture_$*)
	convert $@ -colors 64 PNG8:$@

clean:
	rm -rf $(LEVEL_DIR)

# scan shift through every chain of the final tile netlist
.PHONY: scan-shift
scan-shift: $(PROJECT_ROOT)/build/agg_tile/final.odb
	NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh

# egress packing rate of the top under fixed departure patterns
.PHONY: top-rate
top-rate:
	scripts/top_rate.sh

# four-state run of the final tile netlist, no control output unknown after reset
.PHONY: four-state
four-state: $(PROJECT_ROOT)/build/agg_tile/final.odb
	scripts/four_state.sh

# the layout targets that sign-off does not measure, on both final databases
.PHONY: layout-checks
layout-checks:
	scripts/check_layout.sh

# hand-off views of both levels: GDS, LEF, Liberty, netlists, SPEF and each mode's constraints,
# in build/handoff unless HANDOFF_DIR names another folder
.PHONY: handoff
handoff:
	scripts/handoff.sh

# the loads behind the scan_in false path in func and capture
.PHONY: scan-paths
scan-paths: $(PROJECT_ROOT)/build/agg_top/final.odb $(PROJECT_ROOT)/build/agg_tile/final.odb
	scripts/check_scan_paths.sh

# static IR drop of every tile instance, top and tile drop added, at 1.25 times the workload's power
.PHONY: ir-instances
ir-instances: $(PROJECT_ROOT)/build/agg_tile/final.odb $(PROJECT_ROOT)/build/agg_top/final.odb
	scripts/ir_instances.sh

# flat timing of the whole hierarchy in every mode at SS, FF and TT
.PHONY: flat-timing
flat-timing: $(PROJECT_ROOT)/build/agg_top/final.odb $(PROJECT_ROOT)/build/agg_tile/final.odb
	FLAT_JOBS=2 scripts/flat_timing.sh

# the same two runs through the whole top, its netlist with each tile's
.PHONY: scan-shift-top four-state-top
scan-shift-top: $(PROJECT_ROOT)/build/agg_top/final.odb $(PROJECT_ROOT)/build/agg_tile/final.odb
	NUM_CORES=4 scripts/scan_shift_top.sh

four-state-top: $(PROJECT_ROOT)/build/agg_top/final.odb $(PROJECT_ROOT)/build/agg_tile/final.odb
	scripts/four_state_top.sh

# every level from its sources to GDS, then the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

# the test command of continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# the top's stages
-include flow/agg_top/rules.mk
