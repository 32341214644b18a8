# equivalence of each level's final netlist with its RTL, by eqcheck
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 780

# eqcheck refuses paths through a symbolic link, so the work folders and libraries are named by
# their real paths
EQCHECK_DIR := $(shell readlink -f $(BUILD))/eqcheck
EQCHECK_LIBRARY_DIR = $(realpath $(PLATFORM_DIR))/lib/NLDM
EQCHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,\
	$(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# the databases that are compared: the last stage of the flow unless another is named
EQUIVALENCE_STAGE ?= final
EQCHECK_DB_hrn_tile ?= $(TILE_DIR)/$(EQUIVALENCE_STAGE).odb
EQCHECK_DB_hrn_top ?= $(TOP_DIR)/$(EQUIVALENCE_STAGE).odb

comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# $(1) level, $(2) sources, $(3) black boxes, $(4) their Liberty views. The hints come from a rerun of
# the flow's synthesis, and fit the placed netlist only if that rerun gives the flow's netlist byte for
# byte. Only exit 0 with its verdict line passes, and the time-out backs up the budget.
define equivalence_recipe
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(addprefix $(EQCHECK_DIR)/$(1)/,ref stages synth net lib)

	taskset -c $(CPUS) $(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix --blackbox ,$(3)) \
		--remove-port scan_out --threads $(EQCHECK_THREADS) --findings $(EQCHECK_DIR)/$(1)/ref/findings.txt \
		-o $(EQCHECK_DIR)/$(1)/ref/ref.v $(2) > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(1)/ref.log; exit 1; }

	DESIGN=$(1) SOURCES="$(2)" BLACKBOXES="$(3)" MACRO_LIBS="$(4)" SDC=$(FLOW_SDC_$(1)) \
	NETLIST=$(EQCHECK_DIR)/$(1)/synth/synth.v REPORT_DIR=$(EQCHECK_DIR)/$(1)/synth STAGES=$(EQCHECK_DIR)/$(1)/stages \
	THREADS=$(EQCHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	taskset -c $(CPUS) $(GATESYN) tools/eqcheck/stages.tcl > $(EQCHECK_DIR)/$(1)/stages.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(1)/stages.log; exit 1; }
	cmp $(EQCHECK_DIR)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v

	DB=$(EQCHECK_DB_$(1)) NETLIST=$(EQCHECK_DIR)/$(1)/net/placed_full.v COMPARED=$(EQCHECK_DIR)/$(1)/net/placed.v \
	taskset -c $(CPUS) $(LAYPNR) -exit -no_init -threads $(EQCHECK_THREADS) tools/eqcheck/netlist.tcl \
		> $(EQCHECK_DIR)/$(1)/net.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(1)/net.log; exit 1; }

	$(if $(4),cp $(4) $(EQCHECK_DIR)/$(1)/lib/)
	sed -e "s|@LIBERTY@|$(call quoted_list,$(addprefix lib/,$(notdir $(4))) $(EQCHECK_LIBERTY))|" \
		-e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" tools/eqcheck/$(1).yaml > $(EQCHECK_DIR)/$(1)/job.yaml

	cd $(EQCHECK_DIR)/$(1) && timeout $$(($(EQCHECK_WALL) + 60)) taskset -c $(CPUS) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict:" $(EQCHECK_DIR)/$(1)/eqcheck.out || echo "no verdict, exit $$status"; \
	test $$status -eq 0 && grep -q "Verdict: EQUIVALENT" $(EQCHECK_DIR)/$(1)/eqcheck.out
endef

.PHONY: eqcheck-tile eqcheck-top
eqcheck-tile: $(EQCHECK_DB_hrn_tile) $(TILE_DIR)/synth.v
	$(call equivalence_recipe,hrn_tile,$(TILE_SOURCES),,)

eqcheck-top: $(EQCHECK_DB_hrn_top) $(TOP_DIR)/synth.v $(TILE_DIR)/hrn_tile_slow.lib
	$(call equivalence_recipe,hrn_top,$(TOP_SOURCES),hrn_tile,$(TILE_DIR)/hrn_tile_slow.lib)

# the names that the rest of the project uses
.PHONY: equivalence-tile equivalence-top
equivalence-tile: eqcheck-tile
equivalence-top: eqcheck-top
