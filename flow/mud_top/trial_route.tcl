source flow/mud_top/setup.tcl
load_stage 4_place_detail

# a trial route for pin access at the reorder macros, whose pins no via
# reached while the macros were turned; nothing of it is saved
pin_access

global_route -congestion_report_file $build/trial_route.congestion.rpt
detailed_route -droute_time_limit 1200 -output_drc $build/trial_route.drc.rpt

set total 0
set near 0
set reorder [lmap inst [instances_of_master fakeram7_256x256] {$inst getName}]
set report [open $build/trial_route.drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr total
    }
    foreach name $reorder {
        if {[string match "*srcs:*inst:$name*" $line]} {
            incr near
            break
        }
    }
}
close $report
puts "trial route: $total violations, $near of them at a reorder macro"
