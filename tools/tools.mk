# synthesis is gatesyn, layout is laypnr; both pinned to CPUS with THREADS threads
THREADS ?= 8
CPUS ?= 0-7
GATESYN ?= gatesyn
LAYPNR ?= laypnr
SYNTH_EFFORT ?= 2
SYNTH_LATE_DERATE ?= 1.05

SYNTHESIZE = taskset -c $(CPUS) $(GATESYN) tools/synth.tcl
LAYOUT = taskset -c $(CPUS) $(LAYPNR) -exit

# synthesis: $(1) level, $(2) sources, $(3) black boxes, $(4) macro Liberty views
define synthesis_recipe
	mkdir -p $(@D)
	DESIGN=$(1) SOURCES="$(2)" BLACKBOXES="$(3)" MACRO_LIBS="$(4)" SDC=$(FLOW_SDC_$(1)) \
	NETLIST=$@ REPORT_DIR=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log
endef

# one layout stage: $(1) level, $(2) stage script, $(3) log name, $(4) further settings
define layout_recipe
	mkdir -p $(@D)
	BUILD_DIR=$(@D) NETLIST=$(@D)/synth.v SDC_FILE=$(FLOW_SDC_$(1)) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(TILE_DIR) $(4) \
	$(LAYOUT) flow/$(1)/$(2).tcl > $(@D)/$(or $(3),$(2)).log 2>&1 || { tail -40 $(@D)/$(or $(3),$(2)).log; exit 1; }
endef
