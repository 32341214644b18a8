# cell mix, hold buffers, scaled IR drop, IR pictures and the reset check of the final netlists
include tools/simulate.mk

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OWN_CHECKS_DIR ?= $(or $(BUILD),build)/own-checks
PENDING ?= signoff/pending

CHECK_TILE_NETLIST ?= $(or $(BUILD),build)/hrn_tile/handoff/hrn_tile.v
CHECK_TOP_NETLIST ?= $(or $(BUILD),build)/hrn_top/handoff/hrn_top.v
CHECK_CELL_LEFS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

IR_SIGNOFF_DIR ?= $(or $(BUILD),build)/signoff-whole
IR_TILE_DIR ?= $(IR_SIGNOFF_DIR)/hrn_tile/ir
IR_TOP_DIR ?= $(IR_SIGNOFF_DIR)/hrn_top/ir
IR_MAP_ARGS ?=

RESET_X_TILE_DIR ?= $(OWN_CHECKS_DIR)/reset-x-tile
RESET_X_TOP_DIR ?= $(OWN_CHECKS_DIR)/reset-x-top
RESET_X_ARGS ?=

.PHONY: check-cells-tile check-cells-top check-ir-scaled ir-maps check-reset-x-tile check-reset-x-top

# threshold mix and hold-buffer area
check-cells-tile:
	mkdir -p $(OWN_CHECKS_DIR)
	python3 scripts/check_cells.py hrn_tile $(CHECK_TILE_NETLIST) $(PENDING) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
		> $(OWN_CHECKS_DIR)/cells_hrn_tile.log; status=$$?; cat $(OWN_CHECKS_DIR)/cells_hrn_tile.log; exit $$status

check-cells-top:
	mkdir -p $(OWN_CHECKS_DIR)
	python3 scripts/check_cells.py hrn_top $(CHECK_TOP_NETLIST) $(PENDING) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
		--tile-netlist $(CHECK_TILE_NETLIST) > $(OWN_CHECKS_DIR)/cells_hrn_top.log; status=$$?; \
	cat $(OWN_CHECKS_DIR)/cells_hrn_top.log; exit $$status

# static drop of both levels at 1.25 times the virus power
check-ir-scaled:
	mkdir -p $(OWN_CHECKS_DIR)
	python3 scripts/check_ir_scaled.py $(IR_TILE_DIR) $(IR_TOP_DIR) $(PENDING) > $(OWN_CHECKS_DIR)/ir_scaled.log; \
	status=$$?; cat $(OWN_CHECKS_DIR)/ir_scaled.log; exit $$status

# both levels are drawn even when one has no results, and the target then fails
ir-maps:
	mkdir -p $(OWN_CHECKS_DIR)
	python3 scripts/ir_map.py hrn_tile $(IR_TILE_DIR) $(OWN_CHECKS_DIR) $(IR_MAP_ARGS); tile=$$?; \
	python3 scripts/ir_map.py hrn_top $(IR_TOP_DIR) $(OWN_CHECKS_DIR) $(IR_MAP_ARGS); top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

# The kit ships cell models for RVT only. The LVT and SLVT cells are the same functions, so their
# models are the RVT files with the suffix changed, written into the build folder.
RESET_X_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
RESET_X_MODELS := $(foreach vt,L SL,$(patsubst %.v,$(OWN_CHECKS_DIR)/cells/%_$(vt).v,$(notdir $(RESET_X_KIT_MODELS))))

$(OWN_CHECKS_DIR)/cells/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(OWN_CHECKS_DIR)/cells/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1) folder, $(2) bench top, $(3) netlists and bench
define reset_x_run
	mkdir -p $(1)
	printf '%s\n' $(abspath $(RESET_X_KIT_MODELS) $(RESET_X_MODELS) $(3)) > $(1)/files.f
	$(call simulate_command,$(1)/files.f,$(2),-nospecify $(RESET_X_ARGS)) > $(1)/reset_x.log 2>&1; \
	status=$$?; grep -E "^(tile:|top:|ERROR|scan_out|checked|CHECK)" $(1)/reset_x.log || tail -20 $(1)/reset_x.log; \
	test $$status -eq 0 && grep -q "^CHECK PASS" $(1)/reset_x.log || { echo "reset check failed, see $(1)/reset_x.log"; exit 1; }
endef

check-reset-x-tile: $(RESET_X_MODELS)
	$(call reset_x_run,$(RESET_X_TILE_DIR),hrn_tile_reset_x_tb,$(CHECK_TILE_NETLIST) tests/reset_x/hrn_tile_reset_x_tb.sv)

check-reset-x-top: $(RESET_X_MODELS)
	$(call reset_x_run,$(RESET_X_TOP_DIR),hrn_top_reset_x_tb,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) tests/reset_x/hrn_top_reset_x_tb.sv)

# drop along the worst path, layer by layer, on each level's network at sign-off's virus power, and a
# map of the top from the same network, the tiles' pins included; the networks are the layout tool's,
# so the totals differ a little from sign-off's
IR_PATH_DIR ?= $(OWN_CHECKS_DIR)/ir-path
IR_SUPPLY ?= 0.7
IR_PATH_TILE_POWER = $(shell python3 -c 'import json; print(json.load(open("$(IR_SIGNOFF_DIR)/hrn_tile/report.json"))["figures"]["power_mw"] / 1000)')

.PHONY: ir-path
ir-path:
	mkdir -p $(IR_PATH_DIR)/hrn_tile $(IR_PATH_DIR)/hrn_top
	OUT_DIR=$(IR_PATH_DIR)/hrn_tile DEF=$(or $(BUILD),build)/hrn_tile/final.def SUPPLY=$(IR_SUPPLY) PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_TSV=$(IR_SIGNOFF_DIR)/hrn_tile/power/instances.tsv \
	$(LAYOUT) scripts/ir_network.tcl > $(IR_PATH_DIR)/hrn_tile/network.log 2>&1
	OUT_DIR=$(IR_PATH_DIR)/hrn_top DEF=$(or $(BUILD),build)/hrn_top/final.def SUPPLY=$(IR_SUPPLY) PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_TSV=$(IR_SIGNOFF_DIR)/hrn_top/power/instances.tsv MACRO_LEFS=$(or $(BUILD),build)/hrn_tile/hrn_tile.lef \
	MACRO_POWER="hrn_tile $(IR_PATH_TILE_POWER)" $(LAYOUT) scripts/ir_network.tcl > $(IR_PATH_DIR)/hrn_top/network.log 2>&1
	{ for level in hrn_tile hrn_top; do for rail in VDD VSS; do \
		supply=$$(test $$rail = VDD && echo $(IR_SUPPLY) || echo 0); \
		echo "$$level $$rail"; python3 scripts/ir_path.py $(IR_PATH_DIR)/$$level/$$rail.sp --supply $$supply --work $(IR_PATH_DIR)/$$level \
			--voltages $(IR_PATH_DIR)/$$level/$$rail.voltage.csv || exit 1; \
		if test $$level = hrn_top; then echo "$$level $$rail, from a tile pin"; \
		python3 scripts/ir_path.py $(IR_PATH_DIR)/$$level/$$rail.sp --supply $$supply --work $(IR_PATH_DIR)/$$level --from-layer M6 || exit 1; fi; \
	done; done; } > $(IR_PATH_DIR)/paths.txt; status=$$?; cat $(IR_PATH_DIR)/paths.txt; test $$status -eq 0
	python3 scripts/ir_map.py hrn_top $(IR_PATH_DIR)/hrn_top $(IR_PATH_DIR) --volts $(IR_SUPPLY) --suffix _network
