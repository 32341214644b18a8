# flat timing and clock arrival spread
BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FLAT_TOP_NETLIST ?= $(BUILD)/hrn_top/handoff/hrn_top.v
FLAT_TOP_SPEF ?= $(BUILD)/hrn_top/handoff/hrn_top.spef
FLAT_TILE_NETLIST ?= $(BUILD)/hrn_tile/handoff/hrn_tile.v
FLAT_TILE_SPEF ?= $(BUILD)/hrn_tile/handoff/hrn_tile.spef
FLAT_DIR ?= $(BUILD)/flat-timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
PENDING ?= signoff/pending
SLACK_MARGIN ?= 0
TILE_SKEW_LIMIT ?= 60
BLOCK_SKEW_LIMIT ?= 120

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/clock_skew.tcl flow/common/settings.tcl \
	$(foreach mode,$(FLAT_MODES),constraints/hrn_top.$(mode).sdc)
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).log))
SKEW_LOGS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/func.$(corner).log)

.PHONY: flat-timing check-clock-skew FORCE

flat-timing: $(FLAT_LOGS)
	python3 scripts/check_flat_timing.py timing --pending $(PENDING) --margin $(SLACK_MARGIN) $^

check-clock-skew: $(SKEW_LOGS)
	python3 scripts/check_flat_timing.py skew --pending $(PENDING) \
	--tile-limit $(TILE_SKEW_LIMIT) --block-limit $(BLOCK_SKEW_LIMIT) $^

# the sessions rerun when the inputs' contents change; a missing input stops here
$(FLAT_DIR)/inputs.stamp: FORCE
	mkdir -p $(@D)
	sha256sum $(FLAT_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one session: MODE.CORNER.log, with its report MODE.CORNER.rpt, and skew.MODE.CORNER.rpt in func
flat_session = $(word $(1),$(subst ., ,$*))
$(FLAT_DIR)/%.log: $(FLAT_DIR)/inputs.stamp $(FLAT_SCRIPTS)
	MODE=$(call flat_session,1) CORNER=$(call flat_session,2) CLOCK_SKEW=$(if $(filter func,$(call flat_session,1)),1,0) \
	SDC=constraints/hrn_top.$(call flat_session,1).sdc OUT_DIR=$(@D) BUILD_DIR=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	$(LAYOUT) scripts/flat_timing.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
	grep -E '^(flat|skew) ' $@
