source flow/$::env(LEVEL)/setup.tcl
read_db $build/$::env(STAGE).odb
read_parasitic_settings
set failures {}

# constraints that match nothing
# every query of the constraints is wrapped so that an empty answer counts
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_as_read
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_as_read {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(PNR_SDC)
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints
if {![check_setup -unconstrained_endpoints -no_clock]} {
    lappend failures "unconstrained or unclocked endpoints (listed above)"
}

# macros
# inside the core, on the manufacturing grid, fixed, and apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# supply
# every supply pin of every instance on its net, and both nets in one piece
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net is not in one piece: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
