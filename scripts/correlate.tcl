proc give_up {why} {
    puts "FAIL  correlate  $why"
    puts "CORRELATE FAIL"
    exit 1
}

foreach name {CONTEXT MODE CORNER ENDPOINTS RESULTS SIGNOFF_SOLVER SIGNOFF_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set context $::env(CONTEXT)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$context ni {level flat}} {
    give_up "CONTEXT is $context, not level or flat"
}
if {$context eq "level"} {
    if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {mud_solver mud_top}} {
        give_up "a level context needs LEVEL, mud_solver or mud_top"
    }
    set design $::env(LEVEL)
} else {
    set design mud_top
}
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/mud_solver"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set libraries [expr {[info exists ::env(LIBRARIES)] ? $::env(LIBRARIES) : ($context eq "level" ? "signoff" : "stock")}]
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
set spef_first [expr {[info exists ::env(SPEF_FIRST)] ? $::env(SPEF_FIRST) : ($context eq "level")}]
set run [dict get [list mud_solver $::env(SIGNOFF_SOLVER) mud_top $::env(SIGNOFF_TOP)] $design]
set sdc $constraints/$design.$mode.sdc

proc need_file {path} {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
    return $path
}

# libraries
# a level reads the list that its own sign-off run read at this mode and
# corner; an entry that no longer exists, such as a view of a release built
# in another folder, is looked up by name in VIEWS
set listing [need_file $run/timing/$mode/$corner/sta.tcl]
set file [open $listing]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> signoff_libraries]} {
    give_up "no library list in $listing"
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$context eq "level"} {
    set wanted $signoff_libraries
} else {
    set wanted {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend wanted $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
        }
    }
    foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
        lappend wanted $nldm/$memory.lib
    }
}
foreach library $wanted {
    set tail [file tail $library]
    if {[string match *_SEQ_* $tail]} {
        set rewritten [lsearch -inline -glob $signoff_libraries */$tail]
        if {$libraries eq "signoff"} {
            set library $rewritten
        } elseif {$libraries eq "stock"} {
            set library $nldm/$tail
        } else {
            give_up "LIBRARIES is $libraries, not signoff or stock"
        }
    }
    if {![file isfile $library]} {
        set library $views/$tail
    }
    read_liberty [need_file $library]
}

# netlists
if {$context eq "flat"} {
    read_verilog [need_file $::env(SIGNOFF_SOLVER)/layout/final.v]
}
read_verilog [need_file $run/layout/final.v]
if {![link_design $design]} {
    give_up "$design does not link"
}
set partitions {}
if {$context eq "flat"} {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == mud_solver" *] {get_full_name $cell}]]
    if {[llength $partitions] != 4} {
        give_up "[llength $partitions] partitions in the top netlist, 4 expected"
    }
}

# parasitics
set top_spef [need_file $run/parasitics/$corner.spef]
set solver_spef [need_file $::env(SIGNOFF_SOLVER)/parasitics/$corner.spef]
proc read_parasitics {} {
    global top_spef solver_spef partitions
    read_spef $top_spef
    foreach instance $partitions {
        read_spef -path $instance $solver_spef
    }
}

# port budget reference
# the helper that the constraints source picks the register nearest the
# mean clock arrival over every register it sees, which in the flat design
# includes the partitions'; the top's own run sees the partitions as blocks
proc top_reference {clock} {
    global partitions
    set clock [lindex [get_clocks $clock] 0]
    set_propagated_clock $clock
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} continue
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        lappend arrivals [list $name [expr {($early + $late) / 2}] $pin]
    }
    if {![llength $arrivals]} {
        give_up "no register of the top sees [get_name $clock]"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]]
    puts [format "note  reference  top registers %d, mean %.3f, nearest %s" [llength $arrivals] $mean [lindex $ranked 0 1]]
    return [list -clock [get_name $clock] -reference_pin [lindex $ranked 0 3]]
}

proc fixed_reference {clock} {
    global reference_pin
    set pin [get_pins -quiet $reference_pin]
    if {[llength $pin] != 1} {
        give_up "reference pin $reference_pin is not in the design"
    }
    return [list -clock $clock -reference_pin $pin]
}

proc replace_reference {command code result operation} {
    global reference
    if {[file tail [lindex $command end]] ne "sdc.tcl"} return
    rename ::at_mean_arrival {}
    if {$reference eq "top"} {
        interp alias {} ::at_mean_arrival {} top_reference
    } else {
        interp alias {} ::at_mean_arrival {} fixed_reference
    }
}

if {$reference eq "signoff"} {
    set facts [need_file $run/timing/$mode/$corner/sta.tsv]
    set reference_pin [lindex [split [exec grep -m1 ^reference $facts] \t] 2]
    if {$reference_pin eq ""} {
        give_up "no reference pin in $facts"
    }
} elseif {$reference ni {"" top}} {
    set reference_pin $reference
}

# constraints
if {$spef_first} {
    read_parasitics
}
set ::clock_tree_built 1
if {$reference ne ""} {
    trace add execution source leave replace_reference
}
read_sdc [need_file $sdc]
if {$reference ne ""} {
    trace remove execution source leave replace_reference
}
if {![info exists outside] || [llength $outside] != 4} {
    give_up "the constraints set no port budget reference"
}
set reference_name [get_full_name [lindex $outside 3]]
puts "note  reference  port budgets count from $reference_name"

# the flat design's memories take the derate of their own level's constraints
if {$context eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
}
set_propagated_clock [all_clocks]
read_parasitics

if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
    source [need_file $::env(EXTRA_TCL)]
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    give_up "no count of unannotated drivers"
}
puts "note  parasitics  $unannotated drivers without parasitics"

# endpoints
# one line each: level, check, endpoint in the level's own naming, and
# sign-off's slack, start point and the list it came from, carried through
set checks {}
foreach name $::env(ENDPOINTS) {
    set file [open [need_file $name]]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        lassign $fields level check
        if {[llength $fields] != 6 || $level ni {mud_solver mud_top} || $check ni {setup hold}} {
            give_up "unparsed endpoint line in $name: $line"
        }
        if {$context eq "level" && $level ne $design} {
            give_up "an endpoint of $level in a session of $design: $line"
        }
        lappend checks $fields
    }
    close $file
}
if {![llength $checks]} {
    give_up "no endpoints in $::env(ENDPOINTS)"
}

# the partition's endpoints are timed in each copy; a pin that is a port of
# the partition is hierarchical in the flat design and is timed through
proc copies {level name} {
    global context partitions
    if {$context eq "flat" && $level eq "mud_solver"} {
        return [lmap instance $partitions {list $instance $instance/$name}]
    }
    return [list [list - $name]]
}

proc find_target {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        if {[get_property $pin is_hierarchical]} {
            return [list -through $pin]
        }
        return [list -to $pin]
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        return [list -to $port]
    }
    return {}
}

proc numbers_of {line} {
    regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)*)(.*)$} $line -> numbers text
    return [list $numbers [string trim $text]]
}

# figures of one path from its full_clock_expanded report: the launch clock
# pin is the last pin before the start point, the capture clock pin the last
# pin of the required side
proc read_path {text startpoint} {
    set side arrival
    set launch {}
    set capture {}
    set started 0
    set figures [dict create external 0.0 crpr 0.0 check 0.0 uncertainty 0.0]
    foreach line [split $text \n] {
        lassign [numbers_of $line] numbers description
        set count [llength $numbers]
        if {$count == 0} {
            continue
        }
        set time [lindex $numbers end]
        set delay [expr {$count >= 2 ? [lindex $numbers end-1] : ""}]
        if {[string match "clock * (* edge)" $description]} {
            if {[dict exists $figures arrival]} {
                set side required
                dict set figures capture_edge $time
            } else {
                dict set figures launch_edge $time
            }
            continue
        }
        regexp {^[v^] (.*)$} $description -> description
        switch -glob -- $description {
            "clock source latency" continue
            "clock network delay*" { return -code error "ideal clock in the report" }
            "input external delay" { dict set figures external $delay; set started 1; continue }
            "output external delay" { dict set figures check [expr {-$delay}]; continue }
            "data arrival time" {
                if {![dict exists $figures arrival]} {
                    dict set figures arrival $time
                }
                continue
            }
            "data required time" {
                if {![dict exists $figures required]} {
                    dict set figures required $time
                }
                continue
            }
            "clock uncertainty" { dict set figures uncertainty $delay; continue }
            "clock reconvergence pessimism" { dict set figures crpr $delay; continue }
            "library * time" { dict set figures check $delay; continue }
            "slack (*)" { dict set figures slack $time; continue }
        }
        if {![regexp {^(\S+)( \(\S+\))?$} $description -> pin]} {
            return -code error "unparsed report line: $line"
        }
        if {$side eq "arrival"} {
            if {!$started && $pin eq $startpoint} {
                set started 1
            }
            if {!$started} {
                set launch [list $pin $time]
            }
        } else {
            set capture [list $pin $time]
        }
    }
    foreach key {arrival required slack launch_edge capture_edge} {
        if {![dict exists $figures $key]} {
            return -code error "no $key in the report"
        }
    }
    if {![llength $launch] || ![llength $capture]} {
        return -code error "no clock path in the report"
    }
    dict set figures launch_pin [lindex $launch 0]
    dict set figures launch [expr {[lindex $launch 1] - [dict get $figures launch_edge]}]
    dict set figures capture_pin [lindex $capture 0]
    dict set figures capture [expr {[lindex $capture 1] - [dict get $figures capture_edge]}]
    dict set figures data [expr {[dict get $figures arrival] - [lindex $launch 1] - [dict get $figures external]}]
    return $figures
}

proc time_path {check target {from {}}} {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay {*}$from {*}$target -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set startpoint [get_full_name [get_property [lindex $ends 0] startpoint]]
    sta::redirect_string_begin
    report_checks -path_delay $delay {*}$from {*}$target -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pin} -digits 4
    set text [sta::redirect_string_end]
    if {[catch {read_path $text $startpoint} figures]} {
        give_up "cannot read the path to [get_full_name [lindex $target 1]]: $figures"
    }
    dict set figures startpoint $startpoint
    dict set figures memory [regexp {\(fakeram[^)]*\)} $text]
    dict set figures text $text
    return $figures
}

set timed {}
foreach fields $checks {
    lassign $fields level check name
    set worst {}
    foreach copy [copies $level $name] {
        lassign $copy instance pin
        set target [find_target $pin]
        if {![llength $target]} {
            give_up "no pin or port $pin"
        }
        set figures [time_path $check $target]
        if {![dict size $figures]} {
            give_up "no $check path to $pin"
        }
        dict set figures copy $instance
        dict set figures target $target
        if {![dict size $worst] || [dict get $figures slack] < [dict get $worst slack]} {
            set worst $figures
        }
    }
    lappend timed [list $fields $worst]
}

# derates, read off the same paths timed again with every derate at 1
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
    set_timing_derate -early 1.0 -cell_delay $memories
    set_timing_derate -late 1.0 -cell_delay $memories
}

proc ratio {derated plain} {
    if {abs($plain) < 0.001} {
        return 1.000
    }
    return [format %.3f [expr {$derated / $plain}]]
}

set results [open $::env(RESULTS) w]
set paths [open [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : "$::env(RESULTS).paths"}] w]
puts $results [join {context level mode corner libraries reference check endpoint copy slack launch_pin launch capture_pin capture
    data external crpr check_time uncertainty slack_underated launch_derate data_derate capture_derate memory startpoint
    signoff_slack signoff_startpoint source} \t]
foreach entry $timed {
    lassign $entry fields figures
    lassign $fields level check name
    set startpoint [dict get $figures startpoint]
    set from [expr {[llength [get_pins -quiet $startpoint]] ? [list -from [get_pins $startpoint]] : [list -from [get_ports $startpoint]]}]
    set plain [time_path $check [dict get $figures target] $from]
    if {![dict size $plain]} {
        give_up "no $check path from $startpoint without derates"
    }
    set row [list $context $level $mode $corner $libraries $reference_name $check $name [dict get $figures copy]]
    foreach key {slack launch_pin launch capture_pin capture data external crpr check uncertainty} {
        set value [dict get $figures $key]
        lappend row [expr {[string is double -strict $value] ? [format %.4f $value] : $value}]
    }
    lappend row [format %.4f [dict get $plain slack]]
    foreach key {launch data capture} {
        lappend row [ratio [dict get $figures $key] [dict get $plain $key]]
    }
    lappend row [dict get $figures memory] $startpoint {*}[lrange $fields 3 5]
    puts $results [join $row \t]
    puts $paths "### $context $level $mode $corner $check $name [dict get $figures copy]"
    puts $paths [dict get $figures text]
}
puts $results "end\t[llength $timed]"
close $results
close $paths
puts "note  correlate  [llength $timed] end points timed in the $context context"
puts "CORRELATE DONE"
exit 0
