foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set area $::env(PICTURE_AREA)
if {$area eq ""} {
    set area [ord::get_die_area]
}
set resolution $::env(PICTURE_RESOLUTION)

# shown layers and net types
gui::set_display_controls "Layers/*" visible false
set colors {M5 #40c0ffc0 M6 #ff40ffa0 M7 #ff3030d0 M8 #3070ff70 M9 #ffd000c0}
foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
    if {[dict exists $colors $layer]} {
        gui::set_display_controls "Layers/$layer" color [dict get $colors $layer]
    }
}
gui::set_display_controls "Nets/*" visible false
foreach type $::env(PICTURE_NETS) {
    gui::set_display_controls "Nets/$type" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# cells under a whole-die view
# Cells less than about two pixels high are not drawn, so they are drawn
# alone at 0.1 um per pixel and scaled down into a shade under the view.
if {[info exists ::env(PICTURE_CELLS)]} {
    gui::set_display_controls "Misc/Instances/*" visible false
    save_image -area $area -resolution 0.1 $::env(PICTURE_CELLS)
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
}

if {$::env(PICTURE_CLOCK)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            gui::highlight_net [$net getName] 1
        }
    }
}

if {$::env(PICTURE_NAMES) == 0} {
    gui::set_display_controls "Misc/Instances/Names" visible false
}
foreach {x y text} $::env(PICTURE_LABELS) {
    add_label -position [list $x $y] -color white $text
}

save_image -area $area -resolution $resolution $::env(PICTURE_PNG)

# 128 colours keep the file small
if {[info exists ::env(PICTURE_CELLS)]} {
    set size [exec identify -format %wx%h $::env(PICTURE_PNG)]
    exec convert $::env(PICTURE_CELLS) -resize $size! -level 0,50% +level-colors black,#7090e0 \
        ( $::env(PICTURE_PNG) -transparent black ) -composite \
        -colors 128 $::env(PICTURE_PNG)
    file delete $::env(PICTURE_CELLS)
} else {
    exec convert $::env(PICTURE_PNG) -colors 128 $::env(PICTURE_PNG)
}

# memory and ingress gate clock paths
# Each path is walked back from the sink's clock pin, net by net through
# the driver's clock input, to the clk port, and drawn on the finished
# picture as lines between the stages, since a highlight would colour
# every branch of the shared tree nets.
proc clock_path {iterm} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$iterm getBBox]
    set points [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
    set net [$iterm getNet]
    for {set stage 0} {$stage < 64} {incr stage} {
        if {$net eq "NULL"} {
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk" && [$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                return [concat [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]] $points]
            }
        }
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            }
        }
        if {[llength $drivers] != 1} {
            break
        }
        set driver [lindex $drivers 0]
        set box [$driver getBBox]
        set points [concat [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]] $points]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                lappend inputs [$pin getNet]
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [lindex $inputs 0]
    }
    error "clock path: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not lead back to the clk port"
}

if {$::env(PICTURE_CLOCK_PATHS)} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign $area left bottom right top
    set pixels [expr {1.0 / $resolution}]
    proc pixel {x y} {
        global left top pixels
        return [format "%.0f,%.0f" [expr {($x - $left) * $pixels}] [expr {($top - $y) * $pixels}]]
    }

    # reorder memories, labelled inside their own outline beside the pin
    set memory_lines {}
    set memory_labels {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set path [clock_path [$inst findITerm clk]]
        lappend memory_lines -draw "polyline [lmap {x y} $path {pixel $x $y}]"
        set box [$inst getBBox]
        lassign [split [pixel {*}[lrange $path end-1 end]] ,] px py
        set side [expr {[lindex $path end-1] > ([$box xMin] + [$box xMax]) / 2 / $units ? "left" : "right"}]
        set name [string range [lindex [split [$inst getName] .] end-1] 2 end]
        lappend memory_labels [list $name $side $px $py]
    }
    if {![llength $memory_lines]} {
        error "clock path: no reorder memory in $::env(PICTURE_DEF)"
    }

    # ingress gates, one label a group
    set gate_lines {}
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_((mf|gram)_ingress)\.} [$inst getName] -> group]} {
            set path [clock_path [$inst findITerm CLK]]
            lappend gate_lines -draw "polyline [lmap {x y} $path {pixel $x $y}]"
            dict lappend groups $group [lrange $path end-1 end]
        }
    }
    if {![dict size $groups]} {
        error "clock path: no ingress clock gate in $::env(PICTURE_DEF)"
    }

    set memory_color #ff40ff
    set gate_color #40ff60
    set labels {}
    foreach entry $memory_labels {
        lassign $entry name side px py
        set x [expr {$side eq "left" ? $px - 8 - 7 * [string length $name] : $px + 8}]
        lappend labels -fill $memory_color -annotate +$x+[expr {$py + 12}] $name
    }
    dict for {group sinks} $groups {
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        lassign [split [pixel [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]] ,] px py
        lappend labels -fill $gate_color -annotate +[expr {$px - 20}]+[expr {$py + 8}] $group
    }

    # memory paths wide and gate paths narrow on top, so a shared stage shows both
    set height [exec identify -format %h $::env(PICTURE_PNG)]
    exec convert $::env(PICTURE_PNG) -fill none \
        -stroke black -strokewidth 9 {*}$memory_lines -strokewidth 6 {*}$gate_lines \
        -stroke $memory_color -strokewidth 5 {*}$memory_lines -stroke $gate_color -strokewidth 2 {*}$gate_lines \
        -stroke none -font DejaVu-Sans -pointsize 14 -undercolor black {*}$labels -undercolor none \
        -background black -gravity south -splice 0x24 -gravity northwest \
        -stroke $memory_color -strokewidth 5 -draw "line 6,[expr {$height + 12}] 18,[expr {$height + 12}]" \
        -stroke $gate_color -strokewidth 2 -draw "line 260,[expr {$height + 12}] 272,[expr {$height + 12}]" \
        -stroke none -fill white -pointsize 14 \
        -annotate +26+[expr {$height + 4}] "reorder memory clock paths" \
        -annotate +280+[expr {$height + 4}] "ingress gate clock paths" \
        -colors 128 $::env(PICTURE_PNG)
}

if {[info exists ::env(PICTURE_MONITOR)] && $::env(PICTURE_MONITOR)} {
    source flow/picture_monitor.tcl
    lassign $area left bottom right top
    mark_monitor $::env(PICTURE_PNG) $left $top [expr {1.0 / $resolution}]
}
