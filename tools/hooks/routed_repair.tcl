# repair of the routed design in rounds, each extracted by the layout tool and routed again; the
# caller sets repair_setup_margin, repair_hold_margin and route_args
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args $route_args
