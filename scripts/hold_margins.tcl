proc give_up {why} {
    puts "FAIL  run  $why"
    puts "HOLD MARGINS FAIL"
    exit 1
}

foreach name {LEVEL CORNER STAGE DATABASE OUT} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set level $::env(LEVEL)
if {$level ni {mud_solver mud_top}} {
    give_up "no level $level"
}
set stage $::env(STAGE)
if {$stage ni {placement global_route extraction spef}} {
    give_up "no stage $stage"
}
set inputs DATABASE
if {$stage eq "spef"} {
    lappend inputs SPEF
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        give_up "no file for $name"
    }
}
set out $::env(OUT)
file mkdir $out

source flow/common.tcl
source flow/corners.tcl

# libraries of one corner, as the flow reads them; CORNER takes sign-off's
# name of the corner
set corner [lindex [dict keys [dict filter $corner_tags value $::env(CORNER)]] 0]
if {$corner eq ""} {
    give_up "no libraries for corner $::env(CORNER)"
}

# the top reads the partition's abstract and timing view from the build
# folder beside its own
if {$level eq "mud_top"} {
    set partition [file join [file dirname [file dirname [file normalize $::env(DATABASE)]]] mud_solver]
    set view $partition/mud_solver_$corner.lib
    foreach file [list $partition/mud_solver.lef $view] {
        if {![file isfile $file]} {
            give_up "no partition view $file"
        }
    }
    set block_views [list $partition/mud_solver.lef [dict create $corner $view]]
    puts "note  partition  $view"
}
read_corner_libraries [list $corner]
read_db $::env(DATABASE)

# constraints behind the tree
# read on placement estimates, as after the clock tree, so that every stage
# counts the port budgets from the same reference register
read_clock_wire_settings
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable
set reference [lindex [at_mean_arrival clk] end]
puts "note  constraints  constraints/$level.func.sdc, scan_en free, port budgets from [get_full_name $reference]"

# one stage a session: after an extraction the estimates of the layout tool
# foretell it, and the global routes need the wires gone
switch $stage {
    placement {
        # the estimates that the constraints were read on
    }
    global_route {
        # the flow routes a placed database without wires; this session's
        # copy loses them and is never written
        set layers {
            mud_solver {M2-M6 M4-M6}
            mud_top {M2-M7 M4-M7}
        }
        lassign [dict get $layers $level] signal_layers clock_layers
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach net [[block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            $net clearGuides
        }
        global_route
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    }
    spef {
        read_spef $::env(SPEF)
    }
}

# a net without parasitics is timed without wire; outputs that drive
# nothing are unannotated at every stage, hence the allowance
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "no count of unannotated drivers: $annotation"
}
set cells [llength [get_cells *]]
if {$unannotated > $cells / 100} {
    give_up "$unannotated drivers without parasitics among $cells cells"
}

# hold slack of every endpoint, worst path each
set paths [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    give_up "no hold endpoint"
}
set file [open $out/$stage.tsv w]
puts $file "endpoint\tslack_ps\tstartpoint"
foreach path $paths {
    puts $file [join [list [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]]] \t]
}
close $file
puts [format "note  %s  %d endpoints, worst hold %.1f ps, %d drivers unannotated among %d cells" \
    $stage [llength $paths] [worst_slack -min] $unannotated $cells]

puts "HOLD MARGINS DONE"
exit 0
