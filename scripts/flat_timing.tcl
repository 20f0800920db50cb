set failures 0

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

proc give_up {why} {
    puts "FAIL  run  $why"
    puts "FLAT TIMING FAIL"
    exit 1
}

foreach name {MODE CORNER SDC TOP_NETLIST SOLVER_NETLIST REPORTS} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    give_up "no libraries for corner $corner"
}
foreach name {SDC TOP_NETLIST SOLVER_NETLIST} {
    if {![file isfile $::env($name)]} {
        give_up "no file $::env($name) for $name"
    }
}
set reports $::env(REPORTS)
file mkdir $reports

# the scan hops between partitions are held to the partition's own budgets
# of mode shift, so that mode needs its constraints
if {$mode eq "shift"} {
    if {![info exists ::env(PARTITION_SDC)]} {
        give_up "PARTITION_SDC is not set"
    }
    if {![file isfile $::env(PARTITION_SDC)]} {
        give_up "no file $::env(PARTITION_SDC) for PARTITION_SDC"
    }
}

# libraries of one corner, the same files as sign-off reads
# one corner a session, as sign-off times them, so that no figure mixes two
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
}

# the memories have one typical view, which stands in at both corners
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# both levels flat: the partition netlist takes the place of its abstract
read_verilog $::env(SOLVER_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design mud_top]} {
    give_up "the netlists do not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == mud_solver" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    give_up "[llength $partitions] partitions in the top netlist, 4 expected"
}

# a clock port that still drives its registers directly has no tree yet
set clock_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
set tree [expr {$clock_loads <= 64}]

# parasitics, the top's own and each partition's under its instance
# a file that is named but missing fails the run; only a run given no
# parasitics at all times without wires
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
set annotated 1
foreach name {TOP_SPEF SOLVER_SPEF} {
    if {![info exists ::env($name)]} {
        set annotated 0
    } elseif {![file isfile $::env($name)]} {
        give_up "no file $::env($name) for $name"
    }
}
if {!$annotated && [info exists ::env(REQUIRE_PARASITICS)]} {
    give_up "the parasitics of both levels are required and were not given"
}

proc read_parasitics {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(SOLVER_SPEF)
    }
}

# port budget reference
# the top's sign-off counts the port budgets from the register nearest the
# mean clock arrival of the top's own registers, as the partitions are
# blocks there; the helper that the constraints source would also count
# every partition register, so its choice is replaced by the top's own
proc top_mean_arrival {clock} {
    global partitions tree
    set clock [lindex [get_clocks $clock] 0]
    if {!$tree} {
        return [list -clock [get_name $clock]]
    }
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
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend arrivals [list [expr {($early + $late) / 2}] $name $pin]
        }
    }
    if {![llength $arrivals]} {
        give_up "no register of the top sees [get_name $clock]"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] {*}[lrange $entry 1 2]}]]
    # REFERENCE_REGISTER names the clock pin to count from instead, so that
    # two layouts that differ by a metal-only change are timed against the
    # same register: the nearest one can change with a shift of the mean by
    # a thousandth of a picosecond, which moves every port budget at once
    if {[info exists ::env(REFERENCE_REGISTER)]} {
        set given [lsearch -exact -index 1 -inline $arrivals $::env(REFERENCE_REGISTER)]
        if {![llength $given]} {
            give_up "the given reference register $::env(REFERENCE_REGISTER) is no top register of [get_name $clock]"
        }
        puts [format "note  reference  port budgets count from %s, as given (nearest the mean of %d top registers (%.1f ps) is %s)" \
            [lindex $given 1] [llength $arrivals] $mean [lindex $ranked 0 1]]
        return [list -clock [get_name $clock] -reference_pin [lindex $given 2]]
    }
    puts [format "note  reference  port budgets count from %s, nearest the mean of %d top registers (%.1f ps)" \
        [lindex $ranked 0 1] [llength $arrivals] $mean]
    return [list -clock [get_name $clock] -reference_pin [lindex $ranked 0 2]]
}

proc own_reference {command code result operation} {
    if {[file tail [lindex $command end]] eq "sdc.tcl"} {
        rename ::at_mean_arrival {}
        interp alias {} ::at_mean_arrival {} top_mean_arrival
    }
}

# constraints of the top, read once the parasitics are in, so that the
# reference register is chosen on real wires as in sign-off; the
# partitions' memories get the derate that their own level's constraints
# give them, which the top's file leaves out
if {$annotated} {
    read_parasitics
}
if {$tree} {
    set ::clock_tree_built 1
}
trace add execution source leave own_reference
read_sdc $::env(SDC)
trace remove execution source leave own_reference
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
if {$tree} {
    set_propagated_clock [all_clocks]
    puts "note  clocks  propagated through the tree"
} else {
    puts "note  clocks  ideal: the clock port drives $clock_loads pins directly, so no tree is built yet"
}

# the parasitics once more, since a load that the constraints set is
# timed wrongly until they are read again
if {$annotated} {
    read_parasitics
    puts "note  parasitics  $parasitics, both levels"

    # a net that no file names is timed without wire, which a partition
    # read under the wrong instance path would show in bulk; outputs that
    # drive nothing, as on the spare cells, are unannotated too and are set
    # apart, and the allowance covers the rest
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set cells [llength [get_cells -hierarchical *]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        give_up "no count of unannotated drivers: $annotation"
    }
    set listed 0
    set open_outputs 0
    foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
        set name [string trim $line]
        if {[string match "Found * partially unannotated drivers*" $name]} {
            break
        }
        if {$name eq ""} {
            continue
        }
        incr listed
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
                incr open_outputs
            }
        }
    }
    if {$listed != $unannotated} {
        give_up "$listed unannotated drivers listed, $unannotated counted"
    }
    set driving [expr {$unannotated - $open_outputs}]
    verdict parasitics/$mode/$corner [expr {$driving <= $cells / 100}] \
        "$driving drivers with loads and without parasitics among $cells cells, at most 1%; $open_outputs more drive nothing"
} else {
    puts "note  parasitics  none: wires are not timed, as no parasitics of both levels were given"
    set parasitics "none, wires not timed"
}

# every report opens with what it was timed from
proc open_report {name title} {
    global reports mode corner parasitics annotated
    set file [open $reports/$name w]
    puts $file $title
    puts $file "design: mud_top flat, with the partition netlist under u_solver0 to u_solver3"
    puts $file "mode $mode, corner $corner, constraints $::env(SDC)"
    puts $file "netlists: $::env(TOP_NETLIST), $::env(SOLVER_NETLIST)"
    if {$annotated} {
        puts $file "parasitics: $parasitics, $::env(TOP_SPEF) and $::env(SOLVER_SPEF) under each partition"
    } else {
        puts $file "parasitics: $parasitics"
    }
    puts $file "estimates: the SRAMs are abstract models with one typical timing view, derated by 10% each way at every"
    puts $file "corner, so every figure of a path that starts or ends at a memory, and every clock arrival at a"
    puts $file "memory's clock pin, is an estimate"
    puts $file ""
    close $file
    return $reports/$name
}

# paths
proc is_memory {pin} {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] == 0} {
        return 0
    }
    return [string match fakeram* [get_property $cell ref_name]]
}

proc describe {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return "[get_full_name $start] to [get_full_name $end]"
}

proc through_memory {path} {
    return [expr {[is_memory [get_property $path startpoint]] || [is_memory [get_property $path endpoint]]}]
}

# worst slack of one kind at one corner; a figure whose path starts or ends
# at a memory rests on its typical view and is marked as an estimate, and
# the worst path clear of the memories is given beside it
proc judge_slack {kind delay} {
    global mode corner reports
    set paths [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        verdict $kind/$mode/$corner 0 "no timed path"
        return
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    dict set ::judged $kind $slack
    set detail [format "%.1f ps, %s" $slack [describe $worst]]
    if {[through_memory $worst]} {
        append detail " (estimate: the memory's typical view)"
        foreach path $paths {
            if {![through_memory $path]} {
                append detail [format "; clear of memories %.1f ps, %s" [get_property $path slack] [describe $path]]
                break
            }
        }
    }
    verdict $kind/$mode/$corner [expr {$slack >= 0}] $detail
    if {$kind eq "hold" && [info exists ::env(HOLD_GOAL)]} {
        verdict hold_goal/$mode/$corner [expr {$slack >= $::env(HOLD_GOAL)}] \
            [format "%.1f ps, at least %s ps, the release's goal above the requirement's 0 ps" $slack $::env(HOLD_GOAL)]
    }

    set file [open_report $kind.txt "Worst $kind paths, twenty per path group"]
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded >> $file

    # the ten worst endpoints, one path each
    set file [open [open_report ${kind}_endpoints.txt "Ten worst $kind endpoints"] a]
    puts $file [format "%10s  %-64s  %s" "slack (ps)" "start point" "end point"]
    foreach path [lrange $paths 0 9] {
        set note [expr {[through_memory $path] ? "  (estimate)" : ""}]
        puts $file [format "%10.1f  %-64s  %s%s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $note]
    }
    close $file
}

# setup at the slow corner, hold at both
set judged [dict create]
if {$corner eq "SS"} {
    judge_slack setup max
}
judge_slack hold min

# end point slacks, for the comparison of two layouts
# Names lose the escapes that some netlist writers add, so that two runs and
# a hand-written list of end points agree. The file is renamed into place
# only once complete, and a file whose worst slack misses the judged worst
# path stops the run, since an end point would then be missing from it.
proc slack_field {value} {
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return $value
    }
    if {![string is double -strict $value]} {
        give_up "unreadable slack '$value' in the end point list"
    }
    if {abs($value) >= 1e29} {
        return [expr {$value > 0 ? "INF" : "-INF"}]
    }
    return [format %.3f $value]
}

if {[info exists ::env(ENDPOINTS)]} {
    set endpoints [all_registers -data_pins]
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend endpoints $pin
        }
    }
    lappend endpoints {*}[all_outputs]

    # the timer's own end points add the clock gates' enables; its output
    # pins are left out, as they are full adders' carry pins read inside
    # the cell and not checked
    foreach pin [sta::endpoints] {
        if {[get_property $pin direction] eq "input"} {
            lappend endpoints $pin
        }
    }
    set rows {}
    set worst_dumped [dict create]
    foreach pin $endpoints {
        set setup [slack_field [get_property $pin slack_max]]
        set hold [slack_field [get_property $pin slack_min]]
        foreach kind {setup hold} {
            set value [set $kind]
            if {[string is double -strict $value] && (![dict exists $worst_dumped $kind] || $value < [dict get $worst_dumped $kind])} {
                dict set worst_dumped $kind $value
            }
        }
        lappend rows "[string map {\\ {}} [get_full_name $pin]]\t$setup\t$hold"
    }
    set rows [lsort -unique $rows]
    set names [lsort -unique [lmap row $rows {lindex [split $row \t] 0}]]
    if {[llength $names] != [llength $rows]} {
        give_up "[expr {[llength $rows] - [llength $names]}] end point names repeat in the end point list"
    }
    dict for {kind slack} $judged {
        if {![dict exists $worst_dumped $kind] || abs([dict get $worst_dumped $kind] - $slack) > 0.01} {
            give_up [format "the end point list's worst %s slack is %s ps, the worst path's %.3f ps" \
                $kind [expr {[dict exists $worst_dumped $kind] ? [dict get $worst_dumped $kind] : "missing"}] $slack]
        }
    }
    file mkdir [file dirname $::env(ENDPOINTS)]
    set file [open $::env(ENDPOINTS).part w]
    puts $file "endpoint\tsetup_${mode}_${corner}_ps\thold_${mode}_${corner}_ps"
    puts $file [join $rows \n]
    close $file
    file rename -force $::env(ENDPOINTS).part $::env(ENDPOINTS)
    puts "note  endpoints  [llength $rows] end points with their setup and hold slack written to $::env(ENDPOINTS)"
}

# clock insertion and skew
# insertion is the latest arrival at each flop's and memory's clock pin, from
# the clk port; skew is the spread of those arrivals over both levels
set sinks [all_registers -clock_pins -edge_triggered]
set memory_clocks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend memory_clocks $pin
    }
}
set sink_names [dict create]
foreach pin [concat $sinks $memory_clocks] {
    dict set sink_names [get_full_name $pin] $pin
}
set memories [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
if {[llength $memory_clocks] != $memories} {
    give_up "[llength $memory_clocks] memory clock pins for $memories memories"
}

if {$tree} {
    set arrivals {}
    set unclocked {}
    dict for {name pin} $sink_names {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked $name
        } else {
            lappend arrivals $name $arrival
        }
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    if {[llength $unclocked]} {
        verdict clocked/$mode/$corner 0 "[llength $unclocked] clock pins see no clock: [lrange $unclocked 0 4]"
    } else {
        lassign [lrange $ranked 0 1] earliest_pin earliest
        lassign [lrange $ranked end-1 end] latest_pin latest
        set skew [expr {$latest - $earliest}]
        verdict insertion/$mode/$corner [expr {$latest <= 600.0}] \
            [format "%.1f ps at %s, at most 600, over %d clock pins" $latest $latest_pin [dict size $sink_names]]
        verdict skew/$mode/$corner [expr {$skew <= 100.0}] \
            [format "%.1f ps, from %.1f at %s to %.1f at %s, at most 100" $skew $earliest $earliest_pin $latest $latest_pin]

        # the same spread over the flops alone, not judged
        set flop_arrivals {}
        foreach {name arrival} $ranked {
            if {![is_memory [dict get $sink_names $name]]} {
                lappend flop_arrivals $name $arrival
            }
        }
        lassign [lrange $flop_arrivals 0 1] flop_earliest_pin flop_earliest
        lassign [lrange $flop_arrivals end-1 end] flop_latest_pin flop_latest
        set flop_skew [expr {$flop_latest - $flop_earliest}]
        set flop_note [format "%.1f ps, from %.1f at %s to %.1f at %s, over %d flop clock pins without the %d memory clock pins" \
            $flop_skew $flop_earliest $flop_earliest_pin $flop_latest $flop_latest_pin [expr {[llength $flop_arrivals] / 2}] [llength $memory_clocks]]
        puts "note  skew_flops/$mode/$corner  $flop_note"

        # arrivals by level and kind of sink, then at every sink
        set groups [dict create]
        foreach {name arrival} $ranked {
            set level [expr {[regexp {^(u_solver\d+)/} $name -> partition] ? $partition : "top"}]
            set kind [expr {[is_memory [dict get $sink_names $name]] ? "memories" : "flops"}]
            dict lappend groups "$level $kind" $arrival
        }
        set file [open [open_report clock.txt "Clock insertion and skew of clk, from the clk port to every flop and memory clock pin"] a]
        puts $file [format "insertion %.1f ps at %s, at most 600" $latest $latest_pin]
        puts $file [format "skew %.1f ps, from %.1f ps at %s, at most 100" $skew $earliest $earliest_pin]
        puts $file [format "skew over the flops alone %.1f ps, from %.1f ps at %s to %.1f ps at %s, not judged" \
            $flop_skew $flop_earliest $flop_earliest_pin $flop_latest $flop_latest_pin]
        puts $file [format "clock pins %d, of which %d at memories" [dict size $sink_names] [llength $memory_clocks]]
        puts $file ""
        puts $file [format "%-22s  %6s  %14s  %14s  %11s" "sinks" "pins" "earliest (ps)" "latest (ps)" "spread (ps)"]
        foreach group [lsort -dictionary [dict keys $groups]] {
            set values [dict get $groups $group]
            set note [expr {[string match "* memories" $group] ? "  (estimate)" : ""}]
            puts $file [format "%-22s  %6d  %14.1f  %14.1f  %11.1f%s" $group [llength $values] \
                [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $note]
        }
        close $file

        set file [open [open_report clock_arrivals.txt "Latest clock arrival at every flop and memory clock pin, from the clk port"] a]
        puts $file [format "%12s  %s" "arrival (ps)" "clock pin"]
        foreach {arrival name} [lreverse $ranked] {
            puts $file [format "%12.1f  %s" $arrival $name]
        }
        close $file
    }
    report_clock_skew >> [open_report clock_skew.txt "Clock skew of clk, as the timer reports it"]
    report_clock_latency >> [open_report clock_latency.txt "Clock latency of clk, as the timer reports it"]
} else {
    verdict insertion/$mode/$corner 0 "not measured: no clock tree"
    verdict skew/$mode/$corner 0 "not measured: no clock tree"
}

# scan paths across the partition pins against the partition's budgets
if {$mode eq "shift"} {
    if {$tree} {
        source [file join [file dirname [info script]] scan_budgets.tcl]
    } else {
        verdict scan_budgets/$mode/$corner 0 "not measured: no clock tree"
    }
}

if {$failures} {
    puts "FLAT TIMING FAIL ($failures)"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0
