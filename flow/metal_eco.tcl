# metal-only change
# A stage on the routed base layout that changes wires and vias alone. It
# reads the level's list of netlist edits, maps each added gate onto the
# nearest unused spare of its kind within the plan's reach, cuts the
# spare's tie, connects it, and routes again only the nets that it touched:
# an incremental global route, then a detailed route. It never adds,
# removes, moves or resizes an instance, fillers and taps included, and
# stops with an error where an edit would, or where no spare lies in reach.
#
# The list holds one edit a line, '#' starting a comment:
#   buffer INSTANCE/PIN KIND    a spare of the kind between a load pin and its net
#   load INSTANCE/PIN KIND      a spare buffer's input on the net of a pin, its
#                               output open: wire and pin load that slow the net
#   gate KIND PIN=NET ...       a spare of the kind joined to nets, new ones made
#   connect INSTANCE/PIN NET    a pin moved onto a net, made if new
#   disconnect INSTANCE/PIN     a pin taken off its net
# Kinds are those of the spare mix (flow/spares.tcl): inv buf hb1 hb2 nand
# nor aoi oai ao22 xor.
#
# Settings, from Architecture and floorplan, section Spare cells:
#   spare_reach           Manhattan distance in um from an edit to its spare
#   worst_setup_fall_ps   most that the worst setup slack at slow may lose
#   setup_fall_ps         most that a setup end point may lose, unless it
#   setup_floor_ps        keeps at least this much slack after the edits
# Hold may not fall: at each corner the worst hold slack after the edits is
# at least the base's, and the stage names every end point below it.
# It also stops where setup or hold at either corner ends below zero, and on
# a detailed route that does not end clean.

load_clocked_stage base
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_clocked_constraints

# every instance as the base holds it, fillers and taps included
proc instance_census {} {
    set lines {}
    foreach inst [[block] getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $lines]
}

# setup slack of every end point: register data pins, macro inputs and output ports
proc setup_endpoints {} {
    set pins [all_registers -data_pins]
    foreach inst [macro_instances] {
        lappend pins {*}[get_pins -of_objects $inst -filter "direction == input"]
    }
    return [concat $pins [all_outputs]]
}

proc setup_slacks {} {
    set slacks [dict create]
    foreach pin [setup_endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}

proc find_iterm {path} {
    set split [string last / $path]
    if {$split < 0} {
        error "metal change: '$path' is no instance pin"
    }
    set inst [[block] findInst [string range $path 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "metal change: no instance [string range $path 0 [expr {$split - 1}]]"
    }
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal change: no pin $path"
    }
    return $iterm
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# where an added gate should stand: the mean of the pins on the nets it joins
proc net_point {nets} {
    set sx 0
    set sy 0
    set n 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [iterm_point $iterm] x y
            incr sx $x
            incr sy $y
            incr n
        }
    }
    if {$n == 0} {
        return {}
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# the nearest unused spare of a kind within reach, or an error naming the gate
proc take_spare {kind point gate} {
    global spares_taken spare_reach
    set best {}
    lassign $point px py
    foreach inst [spare_instances] {
        if {![regexp "^spare_\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]]} {
            continue
        }
        if {[dict exists $spares_taken [$inst getName]] || ![spare_unused $inst]} {
            continue
        }
        set box [$inst getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $inst]
        }
    }
    if {$best eq {} || [lindex $best 0] > [dbu $spare_reach]} {
        set nearest [expr {$best eq {} ? "none left" : "the nearest is [format %.1f [microns [lindex $best 0]]] um away"}]
        error "metal change: no unused $kind spare within $spare_reach um of $gate ($nearest)"
    }
    set inst [lindex $best 1]
    dict set spares_taken [$inst getName] 1
    return $inst
}

proc touch_net {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# a spare's signal pins off its tie net, its marks lifted while it is wired
proc untie_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {
            $net setDoNotTouch 0
            touch_net $net
            $iterm disconnect
        }
    }
}

proc get_or_make_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc apply_edit {words line} {
    global edits_done eco_nets
    set verb [lindex $words 0]
    switch -- $verb {
        buffer {
            lassign $words verb path kind
            set load [find_iterm $path]
            set net [$load getNet]
            if {$net eq "NULL"} {
                error "metal change: $path sits on no net"
            }
            set spare [take_spare $kind [iterm_point $load] "the $kind on $path"]
            untie_spare $spare
            set inputs [signal_pins $spare INPUT]
            set outputs [signal_pins $spare OUTPUT]
            if {[llength $inputs] != 1 || [llength $outputs] != 1} {
                error "metal change: a $kind spare is no buffer ($line)"
            }
            set new_net [get_or_make_net "eco_net_[incr eco_nets]"]
            touch_net $net
            touch_net $new_net
            $load disconnect
            $load connect $new_net
            [lindex $outputs 0] connect $new_net
            [lindex $inputs 0] connect $net
            $spare setDoNotTouch 1
            lappend edits_done [list buffer $path [$net getName] [$spare getName] [$new_net getName]]
        }
        load {
            lassign $words verb path kind
            set pin [find_iterm $path]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                error "metal change: $path sits on no net"
            }
            set spare [take_spare $kind [iterm_point $pin] "the $kind load on $path"]
            untie_spare $spare
            set inputs [signal_pins $spare INPUT]
            if {[llength $inputs] != 1} {
                error "metal change: a $kind spare has [llength $inputs] inputs, a load takes one ($line)"
            }
            touch_net $net
            [lindex $inputs 0] connect $net
            $spare setDoNotTouch 1
            lappend edits_done [list load $path [$net getName] [$spare getName] -]
        }
        gate {
            set kind [lindex $words 1]
            set joins {}
            set nets {}
            foreach pair [lrange $words 2 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin name]} {
                    error "metal change: '$pair' is no PIN=NET ($line)"
                }
                lappend joins $pin $name
                set existing [[block] findNet $name]
                if {$existing ne "NULL"} {
                    lappend nets $existing
                }
            }
            set point [net_point $nets]
            if {$point eq {}} {
                error "metal change: the $kind gate joins no net with pins ($line)"
            }
            set spare [take_spare $kind $point "the $kind gate of '$line'"]
            untie_spare $spare
            foreach {pin name} $joins {
                set iterm [$spare findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "metal change: [[$spare getMaster] getName] has no pin $pin ($line)"
                }
                set net [get_or_make_net $name]
                touch_net $net
                $iterm connect $net
            }
            foreach iterm [signal_pins $spare INPUT] {
                if {[$iterm getNet] eq "NULL"} {
                    error "metal change: input [$iterm getName] of the $kind gate is left open ($line)"
                }
            }
            $spare setDoNotTouch 1
            lappend edits_done [list gate $kind [join [dict values $joins] ,] [$spare getName] -]
        }
        connect {
            lassign $words verb path name
            set iterm [find_iterm $path]
            touch_net [$iterm getNet]
            set net [get_or_make_net $name]
            touch_net $net
            $iterm disconnect
            $iterm connect $net
            lappend edits_done [list connect $path $name - -]
        }
        disconnect {
            lassign $words verb path
            set iterm [find_iterm $path]
            touch_net [$iterm getNet]
            $iterm disconnect
            lappend edits_done [list disconnect $path - - -]
        }
        default {
            error "metal change: '$verb' is no edit of the metal layers; it would add, remove, move or resize an instance ($line)"
        }
    }
}

# the edits
set spares_taken [dict create]
set touched [dict create]
set edits_done {}
set eco_nets 0
set stream [open $edit_list]
set edits {}
foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
        lappend edits $line
    }
}
close $stream
puts "metal change: [llength $edits] edits from $edit_list"

set base_census [instance_census]
if {[llength $edits] > 0} {
    set base_setup [setup_slacks]
    set base_worst [dict create]
    foreach corner {slow fast} {
        dict set base_worst $corner [list [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    set base_pin_slack [dict create]
    foreach line $edits {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] in {buffer load}} {
            set pin [get_pins [string map {[ \\[ ] \\]} [lindex $words 1]]]
            dict set base_pin_slack [lindex $words 1] [list [get_property $pin slack_min] [get_property $pin slack_max]]
        }
    }
    global_route -start_incremental
    foreach line $edits {
        apply_edit [regexp -all -inline {\S+} $line] $line
    }
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[string match spare_*_lo $name]} {
            $net setDoNotTouch 1
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/9_metal_eco.drc.rpt -droute_time_limit 1800
    set violations 0
    if {[file exists $build/9_metal_eco.drc.rpt]} {
        set report [open $build/9_metal_eco.drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $report]]
        close $report
    }
    if {$violations > 0} {
        error "metal change: the detailed route left $violations violations ($build/9_metal_eco.drc.rpt)"
    }
} else {
    puts "metal change: no edits; the final layout is the base"
}

# nothing placed may differ from the base
set final_census [instance_census]
if {$final_census ne $base_census} {
    set changed {}
    foreach line [concat $base_census $final_census] {
        dict incr count $line
    }
    foreach {line times} $count {
        if {$times == 1} {
            lappend changed $line
        }
    }
    error "metal change: instances differ from the base: [lrange $changed 0 9]"
}
check_spare_census $build/spares.txt
puts "metal change: [llength $final_census] instances, each as in the base"

save_stage 9_metal_eco
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [fill_and_tap_cells] $build/final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_clocked_constraints
write_spef $build/final.spef
report_clocked_timing $build/9_metal_eco
foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    if {[llength $edits] > 0 && ($setup < 0 || $hold < 0)} {
        error "metal change: at $corner, setup $setup ps and hold $hold ps, below zero after the edits"
    }
}

# hold end points of a corner below a slack, worst first
proc hold_endpoints_below {corner slack} {
    set names {}
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $slack \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        lappend names [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $names
}

# each edit with the flow's slack at its pin, then the bounds against the base
set report [open $build/9_metal_eco.edits.txt w]
puts $report "# edits of the metal layers of $level, with the flow's slack on its own extraction (ps)"
puts $report "# edit pin net spare new_net hold_before hold_after setup_before setup_after"
foreach edit $edits_done {
    lassign $edit verb path net spare new_net
    set slacks {- - - -}
    if {$verb in {buffer load}} {
        set pin [get_pins [string map {[ \\[ ] \\]} $path]]
        lassign [dict get $base_pin_slack $path] hold setup
        set slacks [list [format %.1f $hold] [format %.1f [get_property $pin slack_min]] \
            [format %.1f $setup] [format %.1f [get_property $pin slack_max]]]
    }
    puts $report "$verb $path $net $spare $new_net [join $slacks]"
}
if {[llength $edits] > 0} {
    set failures {}

    # worst slack at each corner
    foreach corner {slow fast} {
        lassign [dict get $base_worst $corner] base_setup_worst base_hold_worst
        set final_setup_worst [worst_slack -corner $corner -max]
        set final_hold_worst [worst_slack -corner $corner -min]
        puts $report [format "# %s: worst setup %.1f to %.1f, worst hold %.1f to %.1f" \
            $corner $base_setup_worst $final_setup_worst $base_hold_worst $final_hold_worst]
        if {$corner eq "slow" && $final_setup_worst < $base_setup_worst - $worst_setup_fall_ps} {
            lappend failures [format "the worst setup slack at slow fell from %.1f to %.1f ps, more than %s ps" \
                $base_setup_worst $final_setup_worst $worst_setup_fall_ps]
        }
        if {$final_hold_worst < $base_hold_worst - 0.001} {
            set below [hold_endpoints_below $corner $base_hold_worst]
            puts $report "#   hold end points at $corner below the base's worst of [format %.1f $base_hold_worst] ps: [llength $below]"
            foreach line $below {
                puts $report "#     $line"
            }
            lappend failures [format "hold at %s fell below the base's worst of %.1f ps at %s" \
                $corner $base_hold_worst [join [lrange $below 0 4] ", "]]
        }
    }

    # every setup end point that lost more than the set amount keeps the floor
    set fallen {}
    set short {}
    set final_setup [setup_slacks]
    foreach {pin slack} $base_setup {
        if {![dict exists $final_setup $pin]} {
            continue
        }
        set after [dict get $final_setup $pin]
        if {$slack - $after > $setup_fall_ps} {
            lappend fallen [format "%s %.1f to %.1f" $pin $slack $after]
            if {$after < $setup_floor_ps} {
                lappend short [format "%s %.1f to %.1f" $pin $slack $after]
            }
        }
    }
    puts $report "# setup end points fallen by more than $setup_fall_ps ps: [llength $fallen], of them below $setup_floor_ps ps: [llength $short]"
    foreach line $fallen {
        puts $report "#   $line"
    }
    if {[llength $short] > 0} {
        lappend failures "[llength $short] setup end points fell by more than $setup_fall_ps ps to below $setup_floor_ps ps: [join [lrange $short 0 4] {, }]"
    }
    close $report
    if {[llength $failures] > 0} {
        error "metal change: [join $failures {; }] ($build/9_metal_eco.edits.txt)"
    }
} else {
    close $report
}
