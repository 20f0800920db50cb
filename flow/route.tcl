set corners {slow fast}
source flow/$::env(LEVEL)/setup.tcl
load_clocked_stage 5_cts

# global route
# the route is judged here: overflow stops it, and so does a setup or hold
# miss that repair on the global routes cannot close
global_route -congestion_report_file $build/6_global_route.congestion.rpt
estimate_parasitics -global_routing
read_clocked_constraints
repair_design

# repair on the global routes, in two rounds, because the routes of the
# first round's new cells can take back setup slack that it gave to hold;
# global-route estimates read hold better than sign-off at FF by up to
# 15.7 ps in the partition and 9.0 ps at the top on 99% of the endpoints
# under 40 ps (release 1.0's final layouts)
set hold_margin [dict get {mud_solver 16 mud_top 9} $level]
for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    bar_hold_cells
    repair_timing -setup -setup_margin 5
    free_hold_cells
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
check_placement

report_clocked_timing $build/6_global_route
save_stage 6_global_route

set setup_limit -20
set hold_limit -5
foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    if {$setup < $setup_limit || $hold < $hold_limit} {
        error "global route at $corner: setup $setup ps, hold $hold ps, short of the $setup_limit and $hold_limit ps to go on"
    }
}

# antennas
repair_antennas -ratio_margin 20

# fill
# decap and filler cells of each threshold voltage, whose implants must
# match their neighbours; they go in ahead of detailed routing, so that the
# router sees their metal
filler_placement [fill_cells]
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/7_detail_route.drc.rpt -droute_time_limit 3000
save_stage 7_detail_route

# the database is saved first, as extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clocked_timing $build/7_detail_route
