proc give_up {why} {
    puts "FAIL  port_slacks  $why"
    puts "PORT SLACKS FAIL"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
    return $path
}

proc need_variable {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

set level [need_variable LEVEL]
set mode [need_variable MODE]
set corner [need_variable CORNER]
set run [need_variable SIGNOFF_RUN]
need_variable SDC
need_variable RESULTS
if {$level eq "mud_top"} {
    need_variable VIEWS
} elseif {$level ne "mud_solver"} {
    give_up "no level $level"
}
if {$corner ni {SS TT FF}} {
    give_up "no corner $corner in sign-off's runs"
}
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# libraries
# the list that sign-off's own script read at this mode and corner, with its
# rewritten SEQ libraries taken from the run folder and, at the top, the
# partition's timing view from VIEWS
set listing [need_file $run/timing/$mode/$corner/sta.tcl]
set file [open $listing]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> signoff_libraries]} {
    give_up "no library list in $listing"
}
if {![regexp {set ::so::here "([^"]*)/timing/} $script -> signoff_folder]} {
    give_up "no run folder in $listing"
}
foreach library $signoff_libraries {
    if {[string match */mud_solver_*.lib $library]} {
        if {$level ne "mud_top"} {
            give_up "$listing reads the partition view $library, so it is no run of $level"
        }
        set library $::env(VIEWS)/mud_solver_$view_corner.lib
    } elseif {[string first $signoff_folder/ $library] == 0} {
        set library $run/[string range $library [string length $signoff_folder/] end]
    }
    read_liberty [need_file $library]
}

# netlist and parasitics of the sign-off run
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "mud_top"} {
    read_lef [need_file $::env(VIEWS)/mud_solver.lef]
}
read_verilog [need_file $run/layout/final.v]
if {[catch {link_design $level} message]} {
    give_up "$level does not link: $message"
}
if {$level eq "mud_top" && [llength [get_cells -quiet -filter "ref_name == mud_solver" *]] != 4} {
    give_up "mud_top does not link with four partitions"
}
set spef [need_file $run/parasitics/$corner.spef]
read_spef $spef

# constraints, read as sign-off reads them: behind the tree, then every
# clock propagated and the parasitics read again
set ::clock_tree_built 1
read_sdc [need_file $::env(SDC)]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

if {![info exists outside] || [llength $outside] != 4} {
    give_up "the constraints set no port budget reference"
}
set reference [get_full_name [lindex $outside 3]]
puts "note  reference  port budgets count from $reference"

# slack of every port: at an output its own, at an input the worst of the
# paths that start there; a port held by case analysis starts none
proc worst_slack_at {port delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return untimed
    }
    return [get_property [lindex $ends 0] slack]
}

set results [open $::env(RESULTS) w]
puts $results [join {port direction setup hold} \t]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set row [list [get_full_name $port] [get_property $port direction]]
    lappend row [worst_slack_at $port max] [worst_slack_at $port min]
    puts $results [join $row \t]
    incr count
}

# the end points of sign-off's own list whose path meets a port, timed here
set facts [open [need_file $run/timing/$mode/$corner/sta.tsv]]
while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role is_port slack endpoint startpoint
    if {!$is_port && [llength [get_ports -quiet $startpoint]] != 1} continue
    set pin [expr {$is_port ? [get_ports $endpoint] : [get_pins $endpoint]}]
    puts $results [join [list listed $side $endpoint $startpoint $slack [get_property $pin slack_$side]] \t]
}
close $facts
puts $results "end\t$count"
close $results
puts "note  port_slacks  $count ports of $level timed in mode $mode at $corner"
puts "PORT SLACKS DONE"
exit 0
