PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= build
TILE_DIR := $(BUILD)/hrn_tile
TOP_DIR := $(BUILD)/hrn_top

# sources as the design files list them, else every file under rtl/
design_files = $(shell test -f $(1) && python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
TOP_SOURCES ?= $(or $(call design_files,design.json),$(RTL_SOURCES))
TILE_SOURCES ?= $(or $(call design_files,designs/hrn_tile.json),$(RTL_SOURCES))

FLOW_SDC_hrn_tile := constraints/hrn_tile.func.sdc
FLOW_SDC_hrn_top := constraints/hrn_top.func.sdc

include tools/tools.mk

.PHONY: synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top flow-ci FORCE
synth-tile: $(TILE_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/pdn.odb
place-tile: $(TILE_DIR)/placed.odb $(TILE_DIR)/congestion.png
abstract-tile: $(TILE_DIR)/hrn_tile.lef $(TILE_DIR)/hrn_tile_slow.lib $(TILE_DIR)/hrn_tile_typical.lib $(TILE_DIR)/hrn_tile_fast.lib
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/congestion.png
flow-ci: synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top

.PHONY: cts-tile route-tile eco-tile cts-top route-top eco-top
cts-tile: $(TILE_DIR)/cts.odb
route-tile: $(TILE_DIR)/routed.odb
eco-tile: $(TILE_DIR)/eco.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/routed.odb
eco-top: $(TOP_DIR)/eco.odb

# a stage reruns only when the contents of its inputs change: each stamp holds their hashes and is
# rewritten only when these differ, so its date moves with the contents alone; a stamp's note of
# settings is private, since make passes target variables on to the prerequisites
STAMP = mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_NOTE)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON_FLOW := flow/common/settings.tcl flow/common/scan.tcl
TILE_FLOW := $(COMMON_FLOW) flow/hrn_tile/setup.tcl flow/hrn_tile/scan.tcl
TOP_FLOW := $(COMMON_FLOW) flow/hrn_top/setup.tcl flow/hrn_top/scan.tcl
TILE_VIEWS := $(TILE_DIR)/hrn_tile.lef $(TILE_DIR)/hrn_tile_slow.lib $(TILE_DIR)/hrn_tile_typical.lib $(TILE_DIR)/hrn_tile_fast.lib

# tile
$(TILE_DIR)/synth.stamp: private STAMP_NOTE = $(PLATFORM_DIR) $(SYNTH_EFFORT) $(SYNTH_LATE_DERATE)
$(TILE_DIR)/synth.stamp: $(TILE_SOURCES) $(FLOW_SDC_hrn_tile) tools/synth.tcl tools/tools.mk FORCE ; @$(STAMP)
$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(call synthesis_recipe,hrn_tile,$(TILE_SOURCES),,)

$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/synth.v $(TILE_FLOW) flow/hrn_tile/floorplan.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	$(call layout_recipe,hrn_tile,floorplan)

$(TILE_DIR)/pdn.stamp: $(TILE_DIR)/floorplan.odb $(TILE_FLOW) flow/hrn_tile/pdn.tcl FORCE ; @$(STAMP)
$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.stamp
	$(call layout_recipe,hrn_tile,pdn)

$(TILE_DIR)/place.stamp: $(TILE_DIR)/pdn.odb $(TILE_FLOW) flow/hrn_tile/place.tcl FORCE ; @$(STAMP)
$(TILE_DIR)/placed.odb: $(TILE_DIR)/place.stamp
	$(call layout_recipe,hrn_tile,place)
	grep -E "^placed:|GRT-9011" $(TILE_DIR)/place.log

$(TILE_DIR)/cts.stamp: $(TILE_DIR)/placed.odb $(TILE_FLOW) flow/hrn_tile/cts.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	$(call layout_recipe,hrn_tile,cts)

$(TILE_DIR)/route.stamp: $(TILE_DIR)/cts.odb $(TILE_FLOW) flow/hrn_tile/route.tcl FORCE ; @$(STAMP)
$(TILE_DIR)/routed.odb: $(TILE_DIR)/route.stamp
	$(call layout_recipe,hrn_tile,route)

$(TILE_DIR)/eco.stamp: $(TILE_DIR)/routed.odb $(TILE_FLOW) flow/hrn_tile/eco.tcl FORCE ; @$(STAMP)
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.stamp
	$(call layout_recipe,hrn_tile,eco)

# timing views of the placed tile, one corner a session, from constraints without port drivers
$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/placed.odb $(TILE_FLOW) flow/hrn_tile/abstract.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	grep -v '^set_driving_cell' $(FLOW_SDC_hrn_tile) > $(TILE_DIR)/abstract.sdc
	$(call layout_recipe,hrn_tile,abstract,abstract_slow,CORNER=slow ABSTRACT_SDC=$(TILE_DIR)/abstract.sdc)
	$(call layout_recipe,hrn_tile,abstract,abstract_fast,CORNER=fast ABSTRACT_SDC=$(TILE_DIR)/abstract.sdc)
	$(call layout_recipe,hrn_tile,abstract,abstract_typical,CORNER=typical ABSTRACT_SDC=$(TILE_DIR)/abstract.sdc)

# top
$(TOP_DIR)/synth.stamp: private STAMP_NOTE = $(PLATFORM_DIR) $(SYNTH_EFFORT) $(SYNTH_LATE_DERATE)
$(TOP_DIR)/synth.stamp: $(TOP_SOURCES) $(FLOW_SDC_hrn_top) $(TILE_DIR)/hrn_tile_slow.lib tools/synth.tcl tools/tools.mk FORCE ; @$(STAMP)
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesis_recipe,hrn_top,$(TOP_SOURCES),hrn_tile,$(TILE_DIR)/hrn_tile_slow.lib)

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TILE_VIEWS) $(TOP_FLOW) flow/hrn_top/floorplan.tcl $(FLOW_SDC_hrn_top) FORCE ; @$(STAMP)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call layout_recipe,hrn_top,floorplan)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb $(TOP_FLOW) flow/hrn_top/pdn.tcl FORCE ; @$(STAMP)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call layout_recipe,hrn_top,pdn)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.odb $(TOP_FLOW) flow/hrn_top/place.tcl FORCE ; @$(STAMP)
$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	$(call layout_recipe,hrn_top,place)
	grep -E "^placed:|GRT-9011" $(TOP_DIR)/place.log

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb $(TOP_FLOW) flow/hrn_top/cts.tcl $(FLOW_SDC_hrn_top) FORCE ; @$(STAMP)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call layout_recipe,hrn_top,cts)

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb $(TOP_FLOW) flow/hrn_top/route.tcl FORCE ; @$(STAMP)
$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call layout_recipe,hrn_top,route)

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/routed.odb $(TOP_FLOW) flow/hrn_top/eco.tcl FORCE ; @$(STAMP)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(call layout_recipe,hrn_top,eco)

# congestion pictures of the placed levels, from their DEF, by the open OpenROAD build
$(TILE_DIR)/congestion.png: $(TILE_DIR)/placed.odb flow/common/picture.tcl
	DEF=$(TILE_DIR)/placed.def IMAGE=$@ TOP_LAYER=M6 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	taskset -c $(CPUS) openroad -no_init -gui flow/common/picture.tcl > $(TILE_DIR)/picture.log 2>&1

$(TOP_DIR)/congestion.png: $(TOP_DIR)/placed.odb flow/common/picture.tcl
	DEF=$(TOP_DIR)/placed.def IMAGE=$@ TOP_LAYER=M7 MACRO_LEFS=$(TILE_DIR)/hrn_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	taskset -c $(CPUS) openroad -no_init -gui flow/common/picture.tcl > $(TOP_DIR)/picture.log 2>&1
include checks.mk
