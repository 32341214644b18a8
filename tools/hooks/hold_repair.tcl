# hold repair that pads only the ends that miss the margin; the caller sets hold_margin and
# setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
