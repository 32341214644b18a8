# steps that the layout scripts take through the layout tool's own commands; the scripts find
# them in the environment
export ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl
export WIRING_CHECK_HOOK := tools/hooks/wiring_check.tcl
export HOLD_REPAIR_HOOK := tools/hooks/hold_repair.tcl
export CLOCK_TREE_HOOK := tools/hooks/clock_tree.tcl
export CLOCK_ARRIVAL_HOOK := tools/hooks/clock_arrival.tcl
LAYOUT_HOOKS := $(ROUTED_REPAIR_HOOK) $(WIRING_CHECK_HOOK)
