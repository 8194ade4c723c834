TOP_DIR := $(PROJECT_ROOT)/build/agg_top
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/agg_top/base
TILE_VIEWS ?= $(PROJECT_ROOT)/build/agg_tile/views

# the platform's list plus DFFHQx4, which has no scan twin, and every RVT cell, which is
# loaded only for the port drivers; make's command line carries it because the platform sets
# the list outright
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# The top's flow runs in an environment of its own, because the shared Makefile exports the
# tile's settings and the flow would read them (CORNERS with empty library lists, SYNTH_ARGS).
top_orfs = env -i PATH="$(PATH)" HOME="$(HOME)" TMPDIR=/tmp $(1) $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/agg_top/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(TOP_DIR)/orfs \
  NUM_CORES=$(NUM_CORES) \
  TILE_VIEWS=$(TILE_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# each own stage runs openroad in the flow's environment
TOP_ENV = TOP_BUILD=$(TOP_DIR) \
  TOP_SDC=$(PROJECT_ROOT)/constraints/agg_top.sdc \
  TILE_LEF=$(TILE_VIEWS)/agg_tile.lef \
  TILE_LIB=$(TILE_VIEWS)/agg_tile_SS.lib
top_stage = $(call top_orfs,$(TOP_ENV) $(2)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# content stamps, as for the tile: a stage depends on its previous database and on a stamp
# that is rewritten only when the hash of its input files and settings changes
TOP_STAMPS = $(TOP_DIR)/stamps
top_stamp = $(TOP_STAMPS)/$(1).hash

$(TOP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(TOP_INPUTS_$*)); $(foreach name,$(TOP_SETTINGS_$*),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top $* inputs changed"; fi

FORCE:

# inputs and settings of each stage
TOP_UNITS = agg_pkg agg_clock_gate agg_reset_pipe agg_ingress_retime agg_credit_return agg_beat_skid agg_output_buffer agg_output_register agg_pack agg_top
TOP_INPUTS_synth = $(foreach unit,$(TOP_UNITS),rtl/$(unit).sv) constraints/agg_top.sdc \
  flow/agg_top/config.mk $(TILE_VIEWS)/agg_tile_SS.lib scripts/top_synth_report.tcl scripts/top_cells.tcl
TOP_SETTINGS_synth = TOP_DONT_USE
TOP_INPUTS_floorplan = $(foreach step,setup floorplan pins pdn bumps,scripts/top_$(step).tcl) \
  $(TILE_VIEWS)/agg_tile.lef $(TILE_VIEWS)/agg_tile_SS.lib
TOP_INPUTS_place = scripts/top_setup.tcl scripts/top_place.tcl scripts/top_crossings.tcl scripts/top_gates.tcl scripts/top_stitch.tcl scripts/top_scan_enable.tcl scripts/top_cells.tcl scripts/top_lift.tcl scripts/top_fanout.tcl \
  constraints/agg_top.sdc $(TILE_VIEWS)/agg_tile_SS.lib
TOP_INPUTS_picture = scripts/top_picture.tcl
TOP_INPUTS_cts = scripts/top_setup.tcl scripts/top_cts.tcl scripts/top_crossings.tcl scripts/top_balance.tcl scripts/top_hold.tcl scripts/top_cells.tcl scripts/top_lift.tcl constraints/agg_top.sdc \
  $(foreach corner,SS FF,$(TILE_VIEWS)/agg_tile_$(corner).lib)
TOP_INPUTS_grt = scripts/top_setup.tcl scripts/top_grt.tcl scripts/top_crossings.tcl scripts/top_grt_layers.tcl scripts/top_balance.tcl scripts/top_hold.tcl scripts/top_cells.tcl scripts/top_lift.tcl constraints/agg_top.sdc \
  $(foreach corner,SS FF,$(TILE_VIEWS)/agg_tile_$(corner).lib)
TOP_INPUTS_route = scripts/top_setup.tcl scripts/top_route.tcl scripts/top_guides.tcl
# rounds of the detailed router; a first pass may stop early and leave violations counted
# Once the count stands still the router turns to stubborn tiles, and that round took its memory
# from 21 GB to 45 GB on 10 threads (run top-route-9, killed) and to 47.7 GB on 14 (top-route-10,
# 14 violations left). top-route-12 stood at 56 from its fifth round and was killed for memory
# in the stubborn round that came as the ninth, so the route ends after eight.
TOP_ROUTE_ITERATIONS ?= 7
TOP_SETTINGS_route = TOP_ROUTE_ITERATIONS
TOP_SETTINGS_eco = TOP_ROUTE_ITERATIONS
TOP_INPUTS_eco = scripts/top_setup.tcl scripts/top_eco.tcl scripts/top_flavours.tcl scripts/top_hold.tcl scripts/top_guides.tcl scripts/top_lift.tcl scripts/top_grt_layers.tcl \
  scripts/top_crossings.tcl constraints/agg_top.sdc \
  $(foreach corner,SS FF,$(TILE_VIEWS)/agg_tile_$(corner).lib)
TOP_INPUTS_trim = scripts/top_setup.tcl scripts/top_trim.tcl scripts/top_flavours.tcl constraints/agg_top.sdc \
  $(foreach corner,SS FF,$(TILE_VIEWS)/agg_tile_$(corner).lib)
TOP_SETTINGS_patch = TOP_ROUTE_ITERATIONS
TOP_INPUTS_patch = scripts/top_setup.tcl scripts/top_patch.tcl scripts/top_port_skew.tcl scripts/top_slew.tcl scripts/top_hold.tcl scripts/top_grt_layers.tcl scripts/top_guides.tcl \
  constraints/agg_top.sdc $(foreach corner,SS FF,$(TILE_VIEWS)/agg_tile_$(corner).lib)
TOP_INPUTS_final = scripts/top_setup.tcl scripts/top_final.tcl scripts/top_cells.tcl constraints/agg_top.sdc \
  $(foreach corner,SS FF,$(TILE_VIEWS)/agg_tile_$(corner).lib)
TOP_INPUTS_gds = $(TILE_GDS)

.PHONY: FORCE top-synth top-floorplan top-place top-check top-picture top-early top-clean top-cts top-grt \
  top-route top-eco top-trim top-patch top-final top-gds top-clocks top-final-picture
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-picture: $(TOP_DIR)/place.png
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-trim: $(TOP_DIR)/trim.odb
top-patch: $(TOP_DIR)/patch.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-final-picture: $(TOP_DIR)/final.png

$(TOP_DIR)/synth.v: $(call top_stamp,synth)
	$(call top_orfs) clean_synth
	$(call top_orfs) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	$(call top_stage,top_synth_report,TOP_NETLIST=$@)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(call top_stamp,floorplan)
	$(call top_stage,top_floorplan,TOP_NETLIST=$<)
	grep -v '^#' signoff/agg_top.bumps.toml | cmp - $(TOP_DIR)/bumps.toml || \
	  { echo "the bump sources differ from signoff/agg_top.bumps.toml"; exit 1; }

$(TOP_DIR)/place.odb: $(TOP_DIR)/floorplan.odb $(call top_stamp,place)
	$(call top_stage,top_place)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb $(call top_stamp,picture)
	$(call top_stage,top_picture)

# after the tree, repair sees the slow and the fast corner in one session
$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(call top_stamp,cts)
	$(call top_stage,top_cts,TOP_CORNERS="SS FF")

# TOP_GRT_RESUME=1 takes the stage up again after its global route, from grt_global.odb
$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(call top_stamp,grt)
	$(call top_stage,top_grt,TOP_CORNERS="SS FF" $(if $(TOP_GRT_RESUME),TOP_GRT_RESUME=$(TOP_GRT_RESUME)))

$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb $(call top_stamp,route)
	$(call top_stage,top_route,TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# the last setup, hold and electrical misses, repaired on the routed layout
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(call top_stamp,eco)
	$(call top_stage,top_eco,TOP_CORNERS="SS FF" TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# flavour swaps on the ECO's extracted wires, with no change to placement or wiring
$(TOP_DIR)/trim.odb: $(TOP_DIR)/eco.odb $(call top_stamp,trim)
	$(call top_stage,top_trim,TOP_CORNERS="SS FF")

# late port register clocks, drivers over the slew limit and the hold ends that the ECO's full
# route left short, then the whole top routed again
$(TOP_DIR)/patch.odb: $(TOP_DIR)/trim.odb $(call top_stamp,patch)
	$(call top_stage,top_patch,TOP_CORNERS="SS FF" TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# the layout is written ahead of extraction, which drops the router's patches
$(TOP_DIR)/final.odb: $(TOP_DIR)/patch.odb $(call top_stamp,final)
	$(call top_stage,top_final,TOP_CORNERS="SS FF")

# the platform's layer map and cells' GDS, with the tile's own GDS; cells stay instances
TILE_GDS ?= $(PROJECT_ROOT)/build/agg_tile/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(call top_stamp,gds)
	$(call top_orfs) do-klayout_tech do-klayout do-gds-merged GDS_MERGED_FILE=$@ ADDITIONAL_GDS=$(TILE_GDS)

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb $(call top_stamp,picture)
	$(call top_stage,top_picture,TOP_PICTURE_STAGE=final)

# clock arrival at each corner, on the database given
TOP_CLOCK_DB ?= $(TOP_DIR)/cts.odb
top-clocks: $(TOP_CLOCK_DB)
	$(foreach corner,SS TT FF,$(call top_stage,top_clocks,TOP_CORNERS=$(corner) TOP_CLOCK_DB=$< \
	  $(TOP_CLOCK_OPTIONS)) &&) true

# the floorplan targets, held on the placed top or on the database given
TOP_CHECK_DB ?= $(TOP_DIR)/place.odb
top-check: $(TOP_CHECK_DB)
	$(call top_stage,top_check,TOP_CHECK_DB=$<)

# constraints, drivers, loads and exceptions on the netlist, before layout
top-early: $(TOP_DIR)/synth.v
	signoff run signoff/agg_top.toml --early $< --out build/signoff/agg_top_early

top-clean:
	rm -rf $(TOP_DIR)
