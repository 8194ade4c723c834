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
stage = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

.PHONY: synth floorplan pdn scan place check picture clean
synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/floorplan.odb
pdn: $(LEVEL_DIR)/pdn.odb
scan: $(LEVEL_DIR)/scan.odb
place: $(LEVEL_DIR)/place.odb

$(LEVEL_DIR)/synth.v: $(wildcard rtl/*.sv) constraints/$(LEVEL).sdc flow/$(LEVEL).mk
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

$(LEVEL_DIR)/floorplan.odb: $(LEVEL_DIR)/synth.v flow/open.tcl flow/floorplan.tcl flow/pins.tcl
	$(call stage,floorplan)

$(LEVEL_DIR)/pdn.odb: $(LEVEL_DIR)/floorplan.odb flow/pdn.tcl
	$(call stage,pdn)

$(LEVEL_DIR)/scan.odb: $(LEVEL_DIR)/pdn.odb flow/scan.tcl
	$(call stage,scan)

$(LEVEL_DIR)/place.odb: $(LEVEL_DIR)/scan.odb flow/place.tcl constraints/$(LEVEL).sdc
	$(call stage,place)

check: $(LEVEL_DIR)/place.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_tile_floorplan.tcl RUN_LOG_NAME_STEM=check_tile_floorplan CHECK_DB=$<

picture: $(LEVEL_DIR)/place.png
$(LEVEL_DIR)/place.png: $(LEVEL_DIR)/place.odb flow/picture.tcl flow/picture_view.tcl
	$(call stage,picture)
	convert $@ -colors 64 PNG8:$@

clean:
	rm -rf $(LEVEL_DIR)

# the top's stages
-include flow/agg_top/rules.mk
