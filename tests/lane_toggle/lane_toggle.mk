# shifter lane toggle under the power virus, by hierarchical reference into hrn_top
include tools/simulate.mk

LANE_TOGGLE_DIR ?= $(or $(BUILD),build)/lane-toggle
LANE_TOGGLE_RTL_DIR ?= rtl
LANE_TOGGLE_LOG = $(LANE_TOGGLE_DIR)/lane_toggle.log
LANE_TOGGLE_ARGS ?=

# the top's sources as design.json lists them, read from LANE_TOGGLE_RTL_DIR
LANE_TOGGLE_RTL := $(patsubst rtl/%,$(LANE_TOGGLE_RTL_DIR)/%,$(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LANE_TOGGLE_FILES := $(wildcard tb/cells/*.v) $(LANE_TOGGLE_RTL) tests/lane_toggle/hrn_lane_toggle_tb.sv

.PHONY: check-lane-toggle
check-lane-toggle:
	@test -n "$(LANE_TOGGLE_RTL)" || { echo "no sources read from design.json"; exit 1; }
	mkdir -p $(LANE_TOGGLE_DIR)
	printf '%s\n' $(abspath $(LANE_TOGGLE_FILES)) > $(LANE_TOGGLE_DIR)/files.f
	$(call simulate_command,$(LANE_TOGGLE_DIR)/files.f,hrn_lane_toggle_tb,$(LANE_TOGGLE_ARGS)) > $(LANE_TOGGLE_LOG) 2>&1; \
	status=$$?; grep -E "^(data|first|port|tile|checked|CHECK)" $(LANE_TOGGLE_LOG) || tail -20 $(LANE_TOGGLE_LOG); \
	test $$status -eq 0 && grep -q "^CHECK PASS" $(LANE_TOGGLE_LOG) || { echo "lane toggle check failed, see $(LANE_TOGGLE_LOG)"; exit 1; }
