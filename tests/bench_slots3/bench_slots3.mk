# the top-level testbench's random runs on tiles built with three slots
include tools/simulate.mk

BENCH_SLOTS3_DIR ?= $(or $(BUILD),build)/bench-slots3
BENCH_SLOTS3_RUNS ?= 1 2 3
BENCH_SLOTS3_RTL_DIR ?= rtl

# design.json's sources, with the package copied and set to three slots
BENCH_SLOTS3_RTL := $(patsubst rtl/%,$(BENCH_SLOTS3_RTL_DIR)/%,$(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_SLOTS3_FILES := $(wildcard tb/cells/*.v) $(patsubst $(BENCH_SLOTS3_RTL_DIR)/hrn_pkg.sv,$(BENCH_SLOTS3_DIR)/hrn_pkg.sv,$(BENCH_SLOTS3_RTL)) \
	tb/hrn_model.sv tb/hrn_tb.sv

.PHONY: check-bench-slots3
check-bench-slots3:
	@test -n "$(BENCH_SLOTS3_RTL)" || { echo "no sources read from design.json"; exit 1; }
	mkdir -p $(BENCH_SLOTS3_DIR)
	sed -E 's/(localparam int SLOTS =) 4;/\1 3;/' $(BENCH_SLOTS3_RTL_DIR)/hrn_pkg.sv > $(BENCH_SLOTS3_DIR)/hrn_pkg.sv
	grep -q "localparam int SLOTS = 3;" $(BENCH_SLOTS3_DIR)/hrn_pkg.sv || { echo "SLOTS not set in the package copy"; exit 1; }
	printf '%s\n' $(abspath $(BENCH_SLOTS3_FILES)) > $(BENCH_SLOTS3_DIR)/files.f
	status=0; for seed in $(BENCH_SLOTS3_RUNS); do \
	  log=$(BENCH_SLOTS3_DIR)/random_$$seed.log; \
	  $(call simulate_command,$(BENCH_SLOTS3_DIR)/files.f,hrn_tb,+test=random +seed=$$seed +period_ns=0.64) > $$log 2>&1; \
	  run=$$?; grep -m 10 "^ERROR" $$log; \
	  if [ $$run -eq 0 ] && tail -5 $$log | grep -q "^BENCH PASS"; then echo "random seed $$seed: pass"; \
	  else echo "random seed $$seed: FAIL, see $$log"; tail -5 $$log; status=1; fi; \
	done; exit $$status
