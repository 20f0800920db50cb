load_clocked_stage 7_detail_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_clocked_constraints
report_clocked_timing $build/8_eco.before

# input ports that sign-off reads worse than the flow take a hold margin of
# their own, as an earlier minimum input delay, until the constraints are
# read again for the final reports
if {[info exists port_hold_margin]} {
    lassign $port_hold_margin margin ports
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports $ports]
}

# register clock pins that the flat timing check reads worse than the flow
# take a hold margin of their own, as a larger hold uncertainty than the
# constraints' 10 ps, until the constraints are read again
if {[info exists endpoint_hold_margin]} {
    lassign $endpoint_hold_margin margin pins
    set_clock_uncertainty -hold [expr {10 + $margin}] [get_pins $pins]
}

# a round on the routed database, only where something is left to repair,
# with the hold floor that the level's own file sets
set electrical [llength [split [string trim [read [open $build/8_eco.before.electrical.txt]]] "\n"]]
set open_ends 0
foreach corner {slow fast} {
    if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < $hold_floor} {
        set open_ends 1
    }
}
if {$open_ends || $electrical > 1} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    free_hold_cells
    repair_hold $hold_floor
    detailed_placement
    global_route -end_incremental
    filler_placement [fill_cells]
    global_connect
    check_placement
    detailed_route -output_drc $build/8_eco.drc.rpt -droute_time_limit 1800
} else {
    puts "eco: setup, hold, slew, capacitance and fanout are met on the extracted route, nothing to repair"
}
save_stage 8_eco

# the base layout, on which the metal-only stage makes its changes
write_db $build/base.odb
write_def $build/base.def
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_clocked_constraints
report_clocked_timing $build/8_eco
