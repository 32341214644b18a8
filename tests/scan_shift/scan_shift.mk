# scan chain files of the final netlists and a shift simulation of each level
include tools/simulate.mk

SCAN_SHIFT_DIR ?= $(or $(BUILD),build)/scan-shift
SCAN_TILE_HANDOFF ?= $(or $(BUILD),build)/hrn_tile/handoff
SCAN_TOP_HANDOFF ?= $(or $(BUILD),build)/hrn_top/handoff
SCAN_TILE_NETLIST ?= $(SCAN_TILE_HANDOFF)/hrn_tile.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_HANDOFF)/hrn_top.v
SCAN_TILE_CHAINS ?= $(SCAN_TILE_HANDOFF)/hrn_tile.scan_chains
SCAN_TOP_CHAINS ?= $(SCAN_TOP_HANDOFF)/hrn_top.scan_chains
SCAN_TOP_SYNC ?= (^|\.)u_reset_sync\.first_stage\b
SCAN_CELL_MODELS ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/verilog/stdcell
SCAN_SHIFT_ARGS ?= -nospecify

# dff.v would define the kit's plain flops a second time
SCAN_KIT_MODELS = $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v) $(SCAN_CELL_MODELS)/empty.v
SCAN_BENCH = tests/scan_shift/hrn_scan_shift_check.sv

.PHONY: scan-chains-tile scan-chains-top check-scan-tile check-scan-top
scan-chains-tile: $(SCAN_TILE_CHAINS)
scan-chains-top: $(SCAN_TOP_CHAINS)

$(SCAN_TILE_CHAINS): $(SCAN_TILE_NETLIST) scripts/scan_chains.py
	python3 scripts/scan_chains.py trace $(SCAN_TILE_NETLIST) $@

$(SCAN_TOP_CHAINS): $(SCAN_TOP_NETLIST) $(SCAN_TILE_CHAINS) scripts/scan_chains.py
	python3 scripts/scan_chains.py trace $(SCAN_TOP_NETLIST) $@ --tile-chains $(SCAN_TILE_CHAINS) \
		--sync-first-stage '$(SCAN_TOP_SYNC)'

# $(1) level, $(2) chain file, $(3) netlists, $(4) testbench
define scan_shift_recipe
	@test -d $(SCAN_CELL_MODELS) || { echo "no cell models in $(SCAN_CELL_MODELS)"; exit 1; }
	mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	python3 scripts/scan_chains.py package $(2) $(SCAN_SHIFT_DIR)/$(1)/hrn_scan_chains.sv
	python3 tests/scan_shift/flavour_models.py $(SCAN_CELL_MODELS) $(SCAN_SHIFT_DIR)/$(1)/flavour_models.v $(3)
	printf '%s\n' $(abspath $(SCAN_KIT_MODELS) $(SCAN_SHIFT_DIR)/$(1)/flavour_models.v $(3) \
		$(SCAN_SHIFT_DIR)/$(1)/hrn_scan_chains.sv $(SCAN_BENCH) tests/scan_shift/$(4).sv) > $(SCAN_SHIFT_DIR)/$(1)/files.f
	start=$$(date +%s); \
	$(call simulate_command,$(SCAN_SHIFT_DIR)/$(1)/files.f,$(4),$(SCAN_SHIFT_ARGS)) > $(SCAN_SHIFT_DIR)/$(1)/shift.log 2>&1; \
	status=$$?; echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status" >> $(SCAN_SHIFT_DIR)/$(1)/shift.log; \
	grep -q "^CHECK" $(SCAN_SHIFT_DIR)/$(1)/shift.log || tail -20 $(SCAN_SHIFT_DIR)/$(1)/shift.log; \
	grep -E "^(hrn_|cycle|chain .*FAIL$$|CHECK|simulation:)" $(SCAN_SHIFT_DIR)/$(1)/shift.log; \
	test $$status -eq 0 && grep -q "^CHECK PASS" $(SCAN_SHIFT_DIR)/$(1)/shift.log || { echo "scan shift check of $(1) failed, see $(SCAN_SHIFT_DIR)/$(1)/shift.log"; exit 1; }
endef

check-scan-tile: $(SCAN_TILE_CHAINS)
	$(call scan_shift_recipe,hrn_tile,$(SCAN_TILE_CHAINS),$(SCAN_TILE_NETLIST),hrn_tile_scan_tb)

check-scan-top: $(SCAN_TOP_CHAINS)
	$(call scan_shift_recipe,hrn_top,$(SCAN_TOP_CHAINS),$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),hrn_top_scan_tb)
