# partition budgets of mode shift, from the partition's own constraints
set budget_file $::env(PARTITION_SDC)
set budget_source [open $budget_file]
set budget_lines [split [read $budget_source] \n]
close $budget_source
set budgets [dict create]
foreach line $budget_lines {
    set line [string trim $line]
    if {[regexp {^create_clock\s.*-period\s+([0-9.]+)\s} $line -> value]} {
        dict set budgets period $value
    } elseif {[regexp {^set_(input|output)_delay\s} $line]} {
        if {![regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+\[(all_inputs -no_clocks|all_outputs)\]$} \
            $line -> direction side value ports]
            || ($direction eq "input") != ($ports eq "all_inputs -no_clocks")} {
            give_up "unparsed port budget in $budget_file: $line"
        }
        if {[dict exists $budgets $direction,$side]} {
            give_up "a second $side $direction budget in $budget_file: $line"
        }
        dict set budgets $direction,$side $value
    }
}
foreach key {period input,max input,min output,max output,min} {
    if {![dict exists $budgets $key]} {
        give_up "no $key budget in $budget_file"
    }
}
set period [dict get $budgets period]
set input_max [dict get $budgets input,max]
set input_min [dict get $budgets input,min]
set output_max [dict get $budgets output,max]
set output_min [dict get $budgets output,min]
puts [format "note  scan_budgets  %s: input %s to %s ps, output %s to %s ps outside, period %s ps" \
    $budget_file $input_min $input_max $output_min $output_max $period]

# mean clock arrival of each partition instance and of the top
# the registers are those that at_mean_arrival counts, midway
# between the early and the late arrival at each clock pin
set arrivals [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_solver\d+)/} $name -> instance] ? $instance : "top"}]
    dict lappend arrivals $level [expr {($early + $late) / 2}]
}
set means [dict create]
foreach level [concat $partitions top] {
    if {![dict exists $arrivals $level]} {
        give_up "no register of $level sees clk"
    }
    set values [dict get $arrivals $level]
    dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "note  scan_budgets  mean clock arrivals %s" \
    [join [lmap level [concat $partitions top] {format "%s %.1f" $level [dict get $means $level]}] ", "]]

# arrivals at a partition pin
# a hierarchical pin is no node of the timing graph, so the late arrival is
# read at the cell pins just beyond it and the early one at the cell pin
# just before it; each side errs by a wire segment toward failing
proc pin_arrivals {name instance} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return [list 0 "no pin $name"]
    }
    set direction [get_property $pin direction]
    set drivers {}
    foreach other [get_fanin -to $pin -pin_levels 1] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
            lappend drivers $other
        }
    }
    set loads {}
    foreach other [get_fanout -from $pin -pin_levels 1] {
        if {[get_property $other is_hierarchical] || [get_property $other direction] ne "input"} continue
        set inside [string match $instance/* [get_full_name $other]]
        if {$inside == ($direction eq "input")} {
            lappend loads $other
        }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} {
        return [list 0 "$name has [llength $drivers] drivers and [llength $loads] loads beyond it"]
    }
    set late {}
    foreach load $loads {
        foreach edge {rise fall} {
            lappend late [get_property $load arrival_max_$edge]
        }
    }
    set early {}
    foreach edge {rise fall} {
        lappend early [get_property [lindex $drivers 0] arrival_min_$edge]
    }
    foreach value [concat $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return [list 0 "$name has no arrival ($value)"]
        }
    }
    return [list 1 [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

# scan paths across the partition pins
# each row is one pin: the instance whose budget it is, its role, the pin,
# the pin on the other end of the hop, and the budgets of late and early
# arrival after that instance's mean
set chains [llength [get_ports scan_in*]]
if {$chains == 0 || $chains != [llength [get_ports scan_out*]]} {
    give_up "$chains scan inputs and [llength [get_ports scan_out*]] scan outputs at the top"
}
set first [lindex $partitions 0]
set last [lindex $partitions end]
set rows {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend rows [list $first receiver $first/scan_in\[$chain\] scan_in\[$chain\] $input_max $input_min]
    foreach sender [lrange $partitions 0 end-1] receiver [lrange $partitions 1 end] {
        lappend rows [list $sender sender $sender/scan_out\[$chain\] $receiver/scan_in\[$chain\] \
            [expr {$period - $output_max}] [expr {-$output_min}]]
        lappend rows [list $receiver receiver $receiver/scan_in\[$chain\] $sender/scan_out\[$chain\] $input_max $input_min]
    }
    lappend rows [list $last sender $last/scan_out\[$chain\] top [expr {$period - $output_max}] [expr {-$output_min}]]
}

# every hop must be one timed path from the sender's pin to the receiver's
set file [open [open_report scan_budgets.txt "Scan paths across the partition pins against the partitions' own budgets of mode shift"] a]
puts $file "budgets: $budget_file, input $input_min to $input_max ps and output $output_min to $output_max ps outside, period $period ps"
puts $file "arrivals count from the mean clock arrival of the partition instance that owns the pin"
puts $file "late arrivals are read at the first cells beyond the pin, early ones at the cell that drives it"
puts $file ""
puts $file [format "%-22s  %-22s  %-9s  %9s  %9s  %9s  %9s  %9s  %9s" \
    "pin" "other end" "role" "mean" "late" "at most" "early" "at least" "margin"]
set results [dict create]
set measured_at [dict create]
foreach row $rows {
    lassign $row instance role name other late_budget early_budget
    set group "$instance/[expr {$role eq "sender" ? "scan_out" : "scan_in"}]"
    if {$other ne "top"} {
        set from [expr {$role eq "sender" ? $name : $other}]
        set to [expr {$role eq "sender" ? $other : $name}]
        set ends [lmap end [list $from $to] {get_pins -quiet $end}]
        if {[string match scan_in* $from]} {
            set ends [list [get_ports -quiet $from] [lindex $ends 1]]
        }
        if {"" in $ends || ![llength [find_timing_paths -through [lindex $ends 0] -through [lindex $ends 1] -path_delay max]]} {
            dict lappend results $group [list fail "no timed path from $from to $to"]
            puts $file [format "%-22s  %-22s  %-9s  no timed path" $name $other $role]
            continue
        }
    }
    set measured [pin_arrivals $name $instance]
    if {![lindex $measured 0]} {
        dict lappend results $group [list fail [lindex $measured 1]]
        puts $file [format "%-22s  %-22s  %-9s  %s" $name $other $role [lindex $measured 1]]
        continue
    }
    dict set measured_at $name [lrange $measured 1 2]
    set mean [dict get $means $instance]
    set late [expr {[lindex $measured 1] - $mean}]
    set early [expr {[lindex $measured 2] - $mean}]
    set margin [expr {min($late_budget - $late, $early - $early_budget)}]
    dict lappend results $group [list ok $name $other $role $mean $late $late_budget $early $early_budget]
    puts $file [format "%-22s  %-22s  %-9s  %9.1f  %9.1f  %9.1f  %9.1f  %9.1f  %9.1f" \
        $name $other $role $mean $late $late_budget $early $early_budget $margin]
}
close $file

# one item for each side of each hop and each bound, named by its worst pin
foreach group [dict keys $results] {
    set entries [dict get $results $group]
    set failed [lsearch -all -inline -index 0 $entries fail]
    if {[llength $failed]} {
        foreach kind {setup hold} {
            verdict scan_budget_$kind/$mode/$corner/$group 0 [join [lmap entry $failed {lindex $entry 1}] "; "]
        }
        continue
    }
    lassign [lindex $entries 0] - - other role mean
    set toward [regsub {\[\d+\]$} [expr {$role eq "sender" ? "to $other" : "from $other"}] ""]
    set toward [string map {"to top" "to the top's segment"} $toward]
    set worst [lindex [lsort -real -decreasing -index 5 $entries] 0]
    lassign $worst - name - - mean late late_budget
    verdict scan_budget_setup/$mode/$corner/$group [expr {$late <= $late_budget}] \
        [format "%.1f ps after %s's mean arrival (%.1f ps) at %s, at most %.1f, data %s" \
            $late [lindex [split $group /] 0] $mean $name $late_budget $toward]
    set worst [lindex [lsort -real -increasing -index 7 $entries] 0]
    lassign $worst - name - - mean - - early early_budget
    verdict scan_budget_hold/$mode/$corner/$group [expr {$early >= $early_budget}] \
        [format "%.1f ps after %s's mean arrival (%.1f ps) at %s, at least %.1f, data %s" \
            $early [lindex [split $group /] 0] $mean $name $early_budget $toward]
}

# both budgets of a hop together must leave the period, the wire between the
# pins and the skew of the sender against the receiver outside the two
# partitions; hold needs the early wire to cover the receiver's lateness
foreach sender [lrange $partitions 0 end-1] receiver [lrange $partitions 1 end] {
    set skew [expr {[dict get $means $sender] - [dict get $means $receiver]}]
    set need_late {}
    set have_early {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from $sender/scan_out\[$chain\]
        set to $receiver/scan_in\[$chain\]
        if {![dict exists $measured_at $from] || ![dict exists $measured_at $to]} continue
        lassign [dict get $measured_at $from] from_late from_early
        lassign [dict get $measured_at $to] to_late to_early
        lappend need_late [list [expr {$to_late - $from_late}] $chain]
        lappend have_early [list [expr {$to_early - $from_early}] $chain]
    }
    set hop $sender-$receiver
    if {[llength $need_late] != $chains} {
        foreach kind {setup hold} {
            verdict scan_hop_$kind/$mode/$corner/$hop 0 "[expr {$chains - [llength $need_late]}] of $chains chains not measured"
        }
        continue
    }
    lassign [lindex [lsort -real -decreasing -index 0 $need_late] 0] wire chain
    set outside [expr {$output_max + $input_max}]
    set need [expr {$period + $wire + $skew}]
    verdict scan_hop_setup/$mode/$corner/$hop [expr {$outside >= $need}] \
        [format "output %s and input %s ps outside, %.1f in all, at least %.1f: period %s, wire %.1f, skew %.1f (chain %d)" \
            $output_max $input_max $outside $need $period $wire $skew $chain]
    lassign [lindex [lsort -real -increasing -index 0 $have_early] 0] wire chain
    set outside [expr {$output_min + $input_min}]
    set have [expr {$wire + $skew}]
    verdict scan_hop_hold/$mode/$corner/$hop [expr {$outside <= $have}] \
        [format "output %s and input %s ps outside, %.1f in all, at most %.1f: early wire %.1f, skew %.1f (chain %d)" \
            $output_min $input_min $outside $have $wire $skew $chain]
}
