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
SHIFT_SDC_hrn_top := constraints/hrn_top.shift.sdc

include tools/tools.mk
include tools/hooks.mk

.PHONY: synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top flow-ci FORCE
synth-tile: $(TILE_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/pdn.odb
place-tile: $(TILE_DIR)/placed.odb $(TILE_DIR)/congestion.png
abstract-tile: $(TILE_DIR)/hrn_tile.lef $(TILE_DIR)/hrn_tile_slow.lib $(TILE_DIR)/hrn_tile_typical.lib $(TILE_DIR)/hrn_tile_fast.lib
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/congestion.png
flow-ci: synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top

.PHONY: cts-tile route-tile eco-tile gds-tile cts-top route-top eco-top gds-top flow-route
cts-tile: $(TILE_DIR)/cts.odb
route-tile: $(TILE_DIR)/final.odb
eco-tile: $(TILE_DIR)/final.odb
gds-tile: $(TILE_DIR)/final.gds
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.timing.rpt
eco-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.timing.rpt
gds-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.timing.rpt
flow-route: gds-tile gds-top

# the top takes the routed tile's views; TILE_VIEW_SOURCE=placed gives an early top from the placed
# tile, as flow-ci did before the tile first routed
TILE_VIEW_SOURCE ?= final

# a stage reruns only when the contents of its inputs change: each stamp holds their hashes and is
# rewritten only when these differ, so its date moves with the contents alone; a stamp's note of
# settings is private, since make passes target variables on to the prerequisites
STAMP = mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_NOTE)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON_FLOW := flow/common/settings.tcl flow/common/scan.tcl
LATE_FLOW := flow/common/report.tcl $(CLOCK_ARRIVAL_HOOK)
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

$(TILE_DIR)/cts.stamp: $(TILE_DIR)/placed.odb $(TILE_FLOW) $(LATE_FLOW) $(CLOCK_TREE_HOOK) flow/hrn_tile/cts.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	$(call layout_recipe,hrn_tile,cts)

$(TILE_DIR)/route.stamp: $(TILE_DIR)/cts.odb $(TILE_FLOW) $(LATE_FLOW) $(LAYOUT_HOOKS) flow/hrn_tile/route.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_DIR)/routed.odb: $(TILE_DIR)/route.stamp
	$(call layout_recipe,hrn_tile,route)

$(TILE_DIR)/eco.stamp: $(TILE_DIR)/routed.odb $(TILE_FLOW) $(LATE_FLOW) $(WIRING_CHECK_HOOK) flow/hrn_tile/eco.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_DIR)/final.odb: $(TILE_DIR)/eco.stamp
	$(call layout_recipe,hrn_tile,eco)

# timing views of the placed or the final tile, one corner a session, from constraints without port drivers
$(TILE_DIR)/abstract.stamp: private STAMP_NOTE = $(TILE_VIEW_SOURCE)
$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/$(TILE_VIEW_SOURCE).odb $(TILE_FLOW) flow/hrn_tile/abstract.tcl $(FLOW_SDC_hrn_tile) FORCE ; @$(STAMP)
$(TILE_VIEWS) &: $(TILE_DIR)/abstract.stamp
	grep -v '^set_driving_cell' $(FLOW_SDC_hrn_tile) > $(TILE_DIR)/abstract.sdc
	$(call layout_recipe,hrn_tile,abstract,abstract_slow,CORNER=slow VIEW_SOURCE=$(TILE_VIEW_SOURCE) ABSTRACT_SDC=$(TILE_DIR)/abstract.sdc)
	$(call layout_recipe,hrn_tile,abstract,abstract_fast,CORNER=fast VIEW_SOURCE=$(TILE_VIEW_SOURCE) ABSTRACT_SDC=$(TILE_DIR)/abstract.sdc)
	$(call layout_recipe,hrn_tile,abstract,abstract_typical,CORNER=typical VIEW_SOURCE=$(TILE_VIEW_SOURCE) ABSTRACT_SDC=$(TILE_DIR)/abstract.sdc)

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

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb $(TOP_FLOW) $(LATE_FLOW) $(CLOCK_TREE_HOOK) flow/hrn_top/cts.tcl $(FLOW_SDC_hrn_top) FORCE ; @$(STAMP)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call layout_recipe,hrn_top,cts)

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb $(TOP_FLOW) $(LATE_FLOW) $(LAYOUT_HOOKS) flow/hrn_top/route.tcl $(FLOW_SDC_hrn_top) FORCE ; @$(STAMP)
$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call layout_recipe,hrn_top,route)

# the top's hold repair and figures after routing are timed in both modes on the open OpenROAD
# build's extraction, which agrees with sign-off's (tools/README.rst); the hand-off's parasitics of
# both levels come from it too
$(TILE_DIR)/%.spef: $(TILE_DIR)/%.odb flow/common/extract.tcl flow/common/settings.tcl
	DEF=$(TILE_DIR)/$*.def SPEF=$@ BUILD_DIR=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	taskset -c $(CPUS) openroad -no_init -exit flow/common/extract.tcl > $(TILE_DIR)/$*.extract.log 2>&1 || { tail -20 $(TILE_DIR)/$*.extract.log; exit 1; }

$(TOP_DIR)/%.spef: $(TOP_DIR)/%.odb $(TILE_DIR)/hrn_tile.lef flow/common/extract.tcl flow/common/settings.tcl
	DEF=$(TOP_DIR)/$*.def SPEF=$@ MACRO_LEFS=$(TILE_DIR)/hrn_tile.lef BUILD_DIR=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	taskset -c $(CPUS) openroad -no_init -exit flow/common/extract.tcl > $(TOP_DIR)/$*.extract.log 2>&1 || { tail -20 $(TOP_DIR)/$*.extract.log; exit 1; }

# the tiles' registers are clocked to the top's mean at FF in the align stage; flat clock
# measurements of the routed, the aligned and the repaired top, with the tiles from their hand-off,
# give the buffers' targets and the hold repairs' lead for flat timing
$(TOP_DIR)/routed.v $(TOP_DIR)/aligned.v $(TOP_DIR)/repaired.v: $(TOP_DIR)/%.v: $(TOP_DIR)/%.odb flow/hrn_top/netlist.tcl $(TOP_FLOW)
	$(call layout_recipe,hrn_top,netlist,$*.netlist,STAGE=$*)

FLAT_CLOCK_SESSIONS := func.fast shift.fast func.slow
$(TOP_DIR)/routed.clock.txt $(TOP_DIR)/aligned.clock.txt $(TOP_DIR)/repaired.clock.txt: $(TOP_DIR)/%.clock.txt: $(TOP_DIR)/%.v $(TOP_DIR)/%.spef \
	$(TILE_DIR)/handoff/hrn_tile.v flow/hrn_top/flat_clock.tcl flow/common/settings.tcl $(CLOCK_ARRIVAL_HOOK) $(FLOW_SDC_hrn_top) $(SHIFT_SDC_hrn_top)
	rm -f $@.part
	for session in $(FLAT_CLOCK_SESSIONS); do \
	mode=$${session%.*}; corner=$${session#*.}; \
	MODE=$$mode CORNER=$$corner SDC=constraints/hrn_top.$$mode.sdc OUT=$@.part BUILD_DIR=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	TOP_NETLIST=$(TOP_DIR)/$*.v TOP_SPEF=$(TOP_DIR)/$*.spef TILE_NETLIST=$(TILE_DIR)/handoff/hrn_tile.v TILE_SPEF=$(TILE_DIR)/handoff/hrn_tile.spef \
	$(LAYOUT) flow/hrn_top/flat_clock.tcl > $(TOP_DIR)/$*.clock.$$session.log 2>&1 || { tail -20 $(TOP_DIR)/$*.clock.$$session.log; exit 1; }; \
	done
	mv $@.part $@

$(TOP_DIR)/align.stamp: $(TOP_DIR)/routed.odb $(TOP_DIR)/routed.spef $(TOP_DIR)/routed.clock.txt $(TOP_FLOW) $(LATE_FLOW) $(WIRING_CHECK_HOOK) \
	flow/hrn_top/align.tcl flow/hrn_top/alignment.tcl flow/hrn_top/modes.tcl $(FLOW_SDC_hrn_top) $(SHIFT_SDC_hrn_top) FORCE ; @$(STAMP)
$(TOP_DIR)/aligned.odb: $(TOP_DIR)/align.stamp
	$(call layout_recipe,hrn_top,align,,SHIFT_SDC_FILE=$(SHIFT_SDC_hrn_top) FLAT_CLOCK=$(TOP_DIR)/routed.clock.txt)

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/aligned.odb $(TOP_DIR)/aligned.spef $(TOP_DIR)/aligned.clock.txt $(TOP_FLOW) $(LATE_FLOW) $(WIRING_CHECK_HOOK) $(HOLD_REPAIR_HOOK) \
	flow/hrn_top/eco.tcl flow/hrn_top/alignment.tcl flow/hrn_top/modes.tcl $(FLOW_SDC_hrn_top) $(SHIFT_SDC_hrn_top) $(TILE_DIR)/hrn_tile_typical.lib FORCE ; @$(STAMP)
$(TOP_DIR)/repaired.odb: $(TOP_DIR)/eco.stamp
	$(call layout_recipe,hrn_top,eco,eco_repair,SHIFT_SDC_FILE=$(SHIFT_SDC_hrn_top) FLAT_CLOCK=$(TOP_DIR)/aligned.clock.txt)

# hold touch-up of the routed ECO on its own extraction
$(TOP_DIR)/touchup.stamp: $(TOP_DIR)/repaired.odb $(TOP_DIR)/repaired.spef $(TOP_DIR)/repaired.clock.txt $(TOP_FLOW) $(LATE_FLOW) \
	$(WIRING_CHECK_HOOK) $(HOLD_REPAIR_HOOK) flow/hrn_top/touchup.tcl flow/hrn_top/alignment.tcl flow/hrn_top/modes.tcl \
	$(FLOW_SDC_hrn_top) $(SHIFT_SDC_hrn_top) $(TILE_DIR)/hrn_tile_typical.lib FORCE ; @$(STAMP)
$(TOP_DIR)/final.odb: $(TOP_DIR)/touchup.stamp
	$(call layout_recipe,hrn_top,touchup,,SHIFT_SDC_FILE=$(SHIFT_SDC_hrn_top) FLAT_CLOCK=$(TOP_DIR)/repaired.clock.txt)

# eco.log holds the whole ECO stage, repair, touch-up and routing, then the final figures on final.spef
$(TOP_DIR)/final.timing.rpt: $(TOP_DIR)/final.spef flow/hrn_top/timing.tcl flow/hrn_top/modes.tcl $(TOP_FLOW) $(LATE_FLOW) $(FLOW_SDC_hrn_top) $(SHIFT_SDC_hrn_top)
	$(call layout_recipe,hrn_top,timing,,SHIFT_SDC_FILE=$(SHIFT_SDC_hrn_top))
	cat $(TOP_DIR)/eco_repair.log $(TOP_DIR)/touchup.log $(TOP_DIR)/timing.log > $(TOP_DIR)/eco.log

# GDS by KLayout: every cell from its own GDS, the tile's too, and wires, vias and pins from the DEF
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM = taskset -c $(CPUS) klayout -zz -r flow/common/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb flow/common/stream.py
	$(STREAM) -rd layout_def=$(abspath $(TILE_DIR)/final.def) -rd out=$(abspath $@) \
	-rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" > $(TILE_DIR)/stream.log 2>&1 || { tail -20 $(TILE_DIR)/stream.log; exit 1; }
	tail -1 $(TILE_DIR)/stream.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TILE_DIR)/final.gds flow/common/stream.py
	$(STREAM) -rd layout_def=$(abspath $(TOP_DIR)/final.def) -rd out=$(abspath $@) \
	-rd lefs="$(CELL_LEFS) $(abspath $(TILE_DIR)/hrn_tile.lef)" -rd gds="$(CELL_GDS) $(abspath $(TILE_DIR)/final.gds)" \
	> $(TOP_DIR)/stream.log 2>&1 || { tail -20 $(TOP_DIR)/stream.log; exit 1; }
	tail -1 $(TOP_DIR)/stream.log

# hand-off views: netlists with and without supplies, parasitics, constraints by mode, GDS, and the
# tile's abstract and timing views
.PHONY: handoff-tile handoff-top handoff
handoff-tile: $(TILE_DIR)/handoff/hrn_tile.v
handoff-top: $(TOP_DIR)/handoff/hrn_top.v
handoff: handoff-tile handoff-top

$(TILE_DIR)/handoff/hrn_tile.v: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds $(TILE_DIR)/final.spef $(TILE_VIEWS) flow/hrn_tile/handoff.tcl
	$(call layout_recipe,hrn_tile,handoff,,FINAL_DB=$(TILE_DIR)/final.odb)
	cp constraints/hrn_tile.func.sdc constraints/hrn_tile.shift.sdc $(TILE_DIR)/final.gds $(TILE_VIEWS) $(TILE_DIR)/handoff/
	cp $(TILE_DIR)/final.spef $(TILE_DIR)/handoff/hrn_tile.spef

$(TOP_DIR)/handoff/hrn_top.v: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.spef flow/hrn_top/handoff.tcl
	$(call layout_recipe,hrn_top,handoff,,FINAL_DB=$(TOP_DIR)/final.odb)
	cp constraints/hrn_top.func.sdc constraints/hrn_top.shift.sdc $(TOP_DIR)/final.gds $(TOP_DIR)/bumps.csv $(TOP_DIR)/handoff/
	cp $(TOP_DIR)/final.spef $(TOP_DIR)/handoff/hrn_top.spef

# stand-alone hand-off constraints: the committed files with the port delays' reference, a clock
# arrival on the built tree, written out as numbers for each corner. Each session also times the
# committed file, and the check times each generated file in a session of its own and compares the
# ports' worst slacks.
HANDOFF_SDC_DIR ?= $(BUILD)/handoff-sdc
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC_CHECK_CORNERS ?= slow fast
HANDOFF_SDC_TOLERANCE ?= 0.01
HANDOFF_SDC_RUN ?= $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_INPUTS_hrn_tile = $(TILE_DIR)/handoff/hrn_tile.v $(TILE_DIR)/handoff/hrn_tile.spef
HANDOFF_INPUTS_hrn_top = $(TOP_DIR)/handoff/hrn_top.v $(TOP_DIR)/handoff/hrn_top.spef $(TILE_DIR)/handoff/hrn_tile.lef \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(TILE_DIR)/handoff/hrn_tile_$(corner).lib)
HANDOFF_SDC_STAMPS := $(HANDOFF_SDC_DIR)/hrn_tile.inputs.stamp $(HANDOFF_SDC_DIR)/hrn_top.inputs.stamp
handoff_sdc_sessions = $(foreach mode,func shift,$(foreach corner,$(2),$(HANDOFF_SDC_DIR)/$(1).$(mode).$(corner)))
HANDOFF_SDC_TILE := $(call handoff_sdc_sessions,hrn_tile,$(HANDOFF_SDC_CORNERS))
HANDOFF_SDC_TOP := $(call handoff_sdc_sessions,hrn_top,$(HANDOFF_SDC_CORNERS))
HANDOFF_SDC_CHECKS := $(foreach level,hrn_tile hrn_top,$(call handoff_sdc_sessions,$(level),$(HANDOFF_SDC_CHECK_CORNERS)))

.PHONY: handoff-sdc handoff-sdc-check
handoff-sdc: $(addsuffix .sdc,$(HANDOFF_SDC_TILE) $(HANDOFF_SDC_TOP)) $(HANDOFF_SDC_DIR)/hrn_tile.clock_arrivals.rst \
	$(HANDOFF_SDC_DIR)/hrn_top.clock_arrivals.rst
	cp $(addsuffix .sdc,$(HANDOFF_SDC_TILE)) $(TILE_DIR)/handoff/
	cp $(addsuffix .sdc,$(HANDOFF_SDC_TOP)) $(TOP_DIR)/handoff/

handoff-sdc-check: $(addsuffix .standalone.txt,$(HANDOFF_SDC_CHECKS))
	python3 scripts/check_handoff_sdc.py --tolerance $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_SDC_CHECKS) > $(HANDOFF_SDC_DIR)/check.log; \
	status=$$?; cat $(HANDOFF_SDC_DIR)/check.log; exit $$status

# the sessions rerun when the views' contents change; a missing view stops here
$(HANDOFF_SDC_STAMPS): $(HANDOFF_SDC_DIR)/%.inputs.stamp: FORCE
	mkdir -p $(@D)
	sha256sum $(HANDOFF_INPUTS_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one session of LEVEL.MODE.CORNER: $(1) script, $(2) settings, $(3) log
handoff_sdc_word = $(word $(1),$(subst ., ,$(notdir $*)))
define handoff_sdc_session
	LEVEL=$(call handoff_sdc_word,1) CORNER=$(call handoff_sdc_word,3) \
	NETLIST=$(BUILD)/$(call handoff_sdc_word,1)/handoff/$(call handoff_sdc_word,1).v \
	SPEF=$(BUILD)/$(call handoff_sdc_word,1)/handoff/$(call handoff_sdc_word,1).spef \
	TILE_LEF=$(TILE_DIR)/handoff/hrn_tile.lef TILE_LIB=$(TILE_DIR)/handoff/hrn_tile_$(call handoff_sdc_word,3).lib \
	BUILD_DIR=$(HANDOFF_SDC_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	taskset -c $(CPUS) openroad -no_init -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# the generated file, with the committed file's slacks (.committed.txt) and the port registers'
# clock arrival (.arrivals.txt) beside it; the file is written last, so a failed session leaves none
$(HANDOFF_SDC_DIR)/%.sdc: $(HANDOFF_SDC_STAMPS) scripts/handoff_sdc.tcl scripts/handoff_timing.tcl flow/common/settings.tcl \
	$(FLOW_SDC_hrn_tile) constraints/hrn_tile.shift.sdc $(FLOW_SDC_hrn_top) $(SHIFT_SDC_hrn_top)
	$(call handoff_sdc_session,scripts/handoff_sdc.tcl,SDC=constraints/$(call handoff_sdc_word,1).$(call handoff_sdc_word,2).sdc \
	OUT=$(@D)/$* RUN="$(HANDOFF_SDC_RUN)",$(@D)/$*.log)

$(HANDOFF_SDC_DIR)/%.standalone.txt: $(HANDOFF_SDC_DIR)/%.sdc scripts/handoff_sdc_time.tcl scripts/handoff_timing.tcl
	$(call handoff_sdc_session,scripts/handoff_sdc_time.tcl,SDC=$< OUT=$@.part,$(@D)/$*.standalone.log)
	mv $@.part $@

# the clock arrival tables for the integration notes
$(HANDOFF_SDC_DIR)/%.clock_arrivals.rst: $(addsuffix .sdc,$(HANDOFF_SDC_TILE) $(HANDOFF_SDC_TOP)) scripts/clock_arrival_table.py
	python3 scripts/clock_arrival_table.py --run "$(HANDOFF_SDC_RUN)" --out $@ $(filter $(HANDOFF_SDC_DIR)/$*.%,$(HANDOFF_SDC_TILE) $(HANDOFF_SDC_TOP))

# congestion pictures of the placed levels, from their DEF, by the open OpenROAD build
$(TILE_DIR)/congestion.png: $(TILE_DIR)/placed.odb flow/common/picture.tcl
	DEF=$(TILE_DIR)/placed.def IMAGE=$@ TOP_LAYER=M6 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	taskset -c $(CPUS) openroad -no_init -gui flow/common/picture.tcl > $(TILE_DIR)/picture.log 2>&1

$(TOP_DIR)/congestion.png: $(TOP_DIR)/placed.odb flow/common/picture.tcl
	DEF=$(TOP_DIR)/placed.def IMAGE=$@ TOP_LAYER=M7 MACRO_LEFS=$(TILE_DIR)/hrn_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	taskset -c $(CPUS) openroad -no_init -gui flow/common/picture.tcl > $(TOP_DIR)/picture.log 2>&1
# pictures of the routed levels for the documents, from their DEF, by the open OpenROAD build
.PHONY: pictures
pictures: $(TILE_DIR)/layout.png $(TOP_DIR)/layout.png

$(TILE_DIR)/layout.png: $(TILE_DIR)/final.odb scripts/layout_picture.tcl
	DEF=$(TILE_DIR)/final.def IMAGE=$@ WIDTH_PX=400 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	taskset -c $(CPUS) openroad -no_init -gui scripts/layout_picture.tcl > $(TILE_DIR)/layout_picture.log 2>&1

$(TOP_DIR)/layout.png: $(TOP_DIR)/final.odb $(TILE_DIR)/hrn_tile.lef scripts/layout_picture.tcl
	DEF=$(TOP_DIR)/final.def IMAGE=$@ WIDTH_PX=1200 MACRO_LEFS=$(TILE_DIR)/hrn_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	taskset -c $(CPUS) openroad -no_init -gui scripts/layout_picture.tcl > $(TOP_DIR)/layout_picture.log 2>&1

include checks.mk
include tools/equivalence.mk
include tests/lane_toggle/lane_toggle.mk
include tests/bench_slots3/bench_slots3.mk
include tests/scan_shift/scan_shift.mk
include scripts/own_checks.mk
include scripts/timing_checks.mk

# the whole sign-off: both levels from a clean build to GDS and hand-off, the sign-off command on
# each, then the project's own checks; every part runs, and the target fails if any part failed.
# The tile's sign-off runs on its own cores while the top is laid out, since the top's flow reads
# only the tile's views; the top's sign-off then starts alone.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_CPUS ?= 7-14
TILE_SIGNOFF_CORES ?= 6
TILE_SIGNOFF_CPUS ?= 8-14
IR_SIGNOFF_DIR = $(SIGNOFF_OUT)

.PHONY: signoff signoff-tile signoff-top own-checks
signoff-tile:
	signoff run signoff/hrn_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/hrn_tile --record

signoff-top:
	signoff run signoff/hrn_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/hrn_top --record

OWN_CHECKS := check-floorplan-tile check-floorplan-top check-scan-tile check-scan-top check-reset-x-tile \
	check-reset-x-top check-cells-tile check-cells-top flat-timing check-clock-skew check-ir-scaled ir-maps \
	handoff-sdc handoff-sdc-check

own-checks:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || { status=1; echo "FAIL $$check"; }; done; exit $$status

signoff:
	$(MAKE) gds-tile handoff-tile
	status=0; \
	taskset -c $(TILE_SIGNOFF_CPUS) $(MAKE) signoff-tile SIGNOFF_CORES=$(TILE_SIGNOFF_CORES) & tile_signoff=$$!; \
	$(MAKE) gds-top handoff-top || status=1; \
	wait $$tile_signoff || status=1; \
	taskset -c $(SIGNOFF_CPUS) $(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
