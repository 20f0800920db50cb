source flow/mud_top/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# rails and the m5 and m6 straps feed the band as inside a partition, the m6
# straps in line with the partitions' own; the mesh on m8 and m9 spans the
# die, with m9 pins at the bump pitch of 40 um and m8 straps at half that
# pitch, so that no point of an m7 strap lies more than 10 um from an m8
# strap of its net
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 3.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 15.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# m7 straps carry the mesh down to m6; a stack straight from m6 to m9 left
# m7 pads wider than m7's 0.64 um limit and v6 cuts closer than 45 nm, so
# each pair of layers is joined on its own, with cut pitches that keep the
# v6, v7 and v8 spacing. The straps stand 10 um apart for each net: at
# 40 um, a 0.544 um strap (0.74 ohm/um) fed every 40 um dropped about 17 mV
# under a partition, and no vdd strap crossed the reorder column, whose
# macros then drew their current through the band's m1 rails. At 10 um each
# partition meets about twelve straps of each net and each reorder macro
# three.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10 -offset 5.528
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# the m7 straps drop onto the partitions' m6 strap pins where they cross
define_pdn_grid -name partitions -macro -cells mud_solver -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# reorder macros
# m5 straps over each macro reach its m4 supply bars, and m6 straps carry
# them up to the mesh
define_pdn_grid -name reorder -macro -cells fakeram7_256x256 -halo {1 1 1 1}
add_pdn_stripe -grid reorder -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid reorder -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 3.08
add_pdn_connect -grid reorder -layers {M4 M5}
add_pdn_connect -grid reorder -layers {M5 M6}
add_pdn_connect -grid reorder -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# monitor corridor
# the monitor's readout climbs out of the keep-out and runs north to the
# die edge on m5 to m7. The corridor takes the widest window over the
# keep-out that no m5 or m7 strap runs along, so its tracks are free from
# end to end and only the m6 straps cross it. The top's signal wiring is
# kept off m5 to m7 over the keep-out and in the corridor; the obstructions
# go in after the grid, which would otherwise cut its straps at them.
set keepout {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4"} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "no keep-out obstruction on M4"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set die_top [[[block] getDieArea] yMax]

set straps {}
foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getName] ni {M5 M7} || [$wire yMax] <= $keepout_top || [$wire yMin] >= $die_top} {
                continue
            }
            set spacing [$layer getSpacing]
            lappend straps [list [expr {[$wire xMin] - $spacing}] [expr {[$wire xMax] + $spacing}]]
        }
    }
}
set corridor {}
set edge $keepout_left
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap left right
    if {$left > $edge && $left <= $keepout_right} {
        if {$corridor eq "" || $left - $edge > [lindex $corridor 1] - [lindex $corridor 0]} {
            set corridor [list $edge $left]
        }
    }
    set edge [expr {max($edge, $right)}]
}
if {$edge < $keepout_right && ($corridor eq "" || $keepout_right - $edge > [lindex $corridor 1] - [lindex $corridor 0])} {
    set corridor [list $edge $keepout_right]
}
lassign $corridor corridor_left corridor_right

set summary {}
foreach name {M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set grid [[block] findTrackGrid $layer]
    set tracks 0
    if {[$layer getDirection] eq "VERTICAL"} {
        foreach x [$grid getGridX] {
            if {$x - $half >= $corridor_left && $x + $half <= $corridor_right} {
                incr tracks
            }
        }
    } else {
        set crossing {}
        foreach net {VDD VSS} {
            foreach swire [[[block] findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq $name
                        && [$wire xMin] < $corridor_right && [$wire xMax] > $corridor_left} {
                        lappend crossing [list [$wire yMin] [$wire yMax]]
                    }
                }
            }
        }
        foreach y [$grid getGridY] {
            if {$y - $half < $keepout_top || $y + $half > $die_top} {
                continue
            }
            set free 1
            foreach strap $crossing {
                if {$y + $half > [lindex $strap 0] && $y - $half < [lindex $strap 1]} {
                    set free 0
                }
            }
            incr tracks $free
        }
    }
    if {$tracks < 16} {
        error "the monitor corridor holds $tracks tracks of $name"
    }
    lappend summary "$name $tracks"
    foreach area [list $keepout [list $corridor_left $keepout_top $corridor_right $die_top]] {
        odb::dbObstruction_create [block] $layer {*}$area
    }
}
puts [format "monitor corridor %.3f to %.3f um, %.3f um wide, north of %.3f um; tracks %s" \
    [microns $corridor_left] [microns $corridor_right] [microns [expr {$corridor_right - $corridor_left}]] \
    [microns $keepout_top] [join $summary ", "]]

save_stage 2_power
