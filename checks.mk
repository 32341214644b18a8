# floorplan and scan targets of the placed levels, by the open OpenROAD build
FLOORPLAN_CHECK = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) START_DEF=$(BUILD)/$(1)/pdn.def PLACED_DEF=$(BUILD)/$(1)/placed.def \
	FLOW_DIR=flow/$(1) CHAIN_REPORT=$(BUILD)/$(1)/chains.txt $(2) \
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile: $(TILE_DIR)/placed.odb
	$(call FLOORPLAN_CHECK,hrn_tile,) > $(TILE_DIR)/floorplan_check.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|CHECK)' $(TILE_DIR)/floorplan_check.log; exit $$status

check-floorplan-top: $(TOP_DIR)/placed.odb check-floorplan-tile
	$(call FLOORPLAN_CHECK,hrn_top,MACRO_LEFS=$(TILE_DIR)/hrn_tile.lef TILE_CHAIN_REPORT=$(TILE_DIR)/chains.txt) > $(TOP_DIR)/floorplan_check.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|CHECK)' $(TOP_DIR)/floorplan_check.log; exit $$status

.PHONY: ci
ci:
	bash scripts/ci.sh
