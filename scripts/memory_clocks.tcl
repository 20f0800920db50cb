# memory clock arrivals against their aim, on a sign-off run's netlist and
# parasitics at one corner
#
# The aim of each memory's clock pin is the mean rising arrival of its
# level's registers less the lead that the memory clock table gives for the
# level (Architecture and floorplan, section Clock). The registers are the
# level's own edge-triggered flops; memories, partitions, clock gates and
# lockup latches are left out of the mean. Each arrival is midway between
# early and late, as the port budgets' mean arrival is.
#
# Writes one row a memory with its arrival, aim and miss (arrival less aim,
# positive when late), and the worst slacks of its write and read paths.
# At SS each miss is judged against the table's tolerance; at FF the rows
# are written for the record and not judged.

proc give_up {why} {
    puts "FAIL  memory_clocks  $why"
    puts "MEMORY CLOCKS FAIL"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
    return $path
}

foreach name {LEVEL CORNER SIGNOFF_RUN RESULTS AIMS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
if {$level ni {mud_solver mud_top}} {
    give_up "no level $level"
}
if {$corner ni {SS TT FF}} {
    give_up "no corner $corner in sign-off's runs"
}
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# the lead of the level's memories, from the memory clock table
set lead ""
set tolerance ""
set aims [open [need_file $::env(AIMS)]]
while {[gets $aims line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} {
        give_up "unparsed line in $::env(AIMS): $line"
    }
    lassign $line name key value
    if {$name eq $level && $key in {lead tolerance}} {
        set $key $value
    }
}
close $aims
foreach key {lead tolerance} {
    if {![string is double -strict [set $key]]} {
        give_up "no $key for $level in $::env(AIMS)"
    }
}

# libraries: the list that sign-off's own script read in mode func at this
# corner, with its rewritten libraries taken from the run folder and, at the
# top, the partition's timing view from VIEWS
set listing [need_file $run/timing/func/$corner/sta.tcl]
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
        if {![info exists ::env(VIEWS)] || $::env(VIEWS) eq ""} {
            give_up "VIEWS is not set, and the top reads the partition's timing view"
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
    read_lef [need_file $platform/lef/$macro.lef]
}
if {$level eq "mud_top"} {
    read_lef [need_file $::env(VIEWS)/mud_solver.lef]
}
read_verilog [need_file $run/layout/final.v]
if {[catch {link_design $level} message]} {
    give_up "$level does not link: $message"
}
set spef [need_file $run/parasitics/$corner.spef]
read_spef $spef

# the level's own constraints, read as sign-off reads them
set ::clock_tree_built 1
read_sdc [need_file constraints/$level.func.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# the ingress registers of the top, which take the port bits against the
# mean, are summed apart as well, by entry, since each entry has a clock
# gate of its own
set groups {}
if {$level eq "mud_top"} {
    foreach unit {u_mf_ingress u_gram_ingress} {
        foreach entry {0 1 2} {
            lappend groups "$unit.g_entry\[$entry\]"
        }
    }
}
set group_sum {}
set group_count {}
foreach group $groups {
    dict set group_sum $group 0.0
    dict set group_count $group 0
}
set registers 0
set sum 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set register [get_cells -of_objects $pin]
    set cell [get_property $register ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} {
        give_up "no rising clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr registers
    set group [join [lrange [split [get_full_name $register] .] 0 1] .]
    if {$group in $groups} {
        dict incr group_count $group
        dict set group_sum $group [expr {[dict get $group_sum $group] + $arrival}]
    }
}
if {$registers == 0} {
    give_up "no register of $level is clocked"
}
set mean [expr {$sum / $registers}]
set aim [expr {$mean - $lead}]
puts [format "note  memory_clocks  %s at %s: %d registers arrive at %.2f ps on average, and the memories' aim at SS is %s ps earlier" \
    $level $corner $registers $mean $lead]

# worst slack of the paths into a memory's data inputs (write) and out of
# its clock pin (read)
proc worst_slack {delay side pins} {
    set ends [find_timing_paths -path_delay $delay $side $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return untimed
    }
    return [format %.2f [get_property [lindex $ends 0] slack]]
}

# ingress registers must not lag the mean, at either corner
set misses 0
foreach group $groups {
    if {[dict get $group_count $group] == 0} {
        give_up "no register of $group"
    }
    set group_mean [expr {[dict get $group_sum $group] / [dict get $group_count $group]}]
    set text [format "%s, %d registers at %.2f ps on average, a lead of %+.2f ps over the mean" \
        $group [dict get $group_count $group] $group_mean [expr {$mean - $group_mean}]]
    if {$group_mean <= $mean} {
        puts "PASS  ingress_clock  $text, not later"
    } else {
        puts "FAIL  ingress_clock  $text, later than the mean"
        incr misses
    }
}

set results [open $::env(RESULTS) w]
puts $results [join {level corner memory arrival mean aim miss write_setup write_hold read_setup read_hold} \t]
set memories 0
foreach pin [get_pins -hierarchical */clk] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $cell]} continue
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} {
        give_up "no rising clock arrival at [get_full_name $pin]"
    }
    set memory [get_cells -of_objects $pin]
    set name [get_full_name $memory]
    set inputs [get_pins -of_objects $memory -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $pin]
    set slacks {}
    foreach delay {max min} {
        lappend slacks [worst_slack $delay -to $inputs]
    }
    foreach delay {max min} {
        lappend slacks [worst_slack $delay -from $pin]
    }
    puts $results [join [concat [list $level $corner $name [format %.2f $arrival] [format %.2f $mean] \
        [format %.2f $aim] [format %.2f [expr {$arrival - $aim}]]] $slacks] \t]
    set miss [expr {$arrival - $aim}]
    set text [format "%s at %.2f ps, aim %.2f ps, miss %+.2f ps" $name $arrival $aim $miss]
    if {$corner ne "SS"} {
        puts [format "note  memory_clocks  %s at %.2f ps, %.2f ps ahead of the registers' mean" $name $arrival [expr {$mean - $arrival}]]
    } elseif {abs($miss) <= $tolerance} {
        puts "PASS  memory_clocks  $text, within $tolerance ps"
    } else {
        puts "FAIL  memory_clocks  $text, beyond $tolerance ps"
        incr misses
    }
    incr memories
}
puts $results "end\t$memories"
close $results
if {$memories == 0} {
    give_up "no memory clock pin in $level"
}
if {$misses} {
    puts "MEMORY CLOCKS FAIL"
    exit 1
}
puts "MEMORY CLOCKS PASS"
exit 0
