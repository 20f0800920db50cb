foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set area [ord::get_die_area]
set png $::env(PICTURE_PNG)
set fine $::env(PICTURE_FINE)

proc save_view {file size shown hidden} {
    set options {}
    foreach control $shown {
        lappend options -display_option [list $control true]
    }
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    save_image -area $::area {*}$size {*}$options $file
}

# cells or wires alone
# At whole-die scale cells less than about two pixels high are not drawn
# and every wire fills at least a pixel, so cells or wires are drawn alone
# at 0.1 um per pixel and averaged down into a shade under the outlines.
if {$::env(PICTURE_SHADE) eq "cells"} {
    save_view $fine {-resolution 0.1} {Instances/StdCells/*} {
        Nets/* Layers/* Blockages/* Instances/Macro
        Instances/Physical/* Misc/Instances/* {Misc/Scale bar}
    }
    set shade {-level 0,40% +level-colors black,#7090e0}
} else {
    save_view $fine {-resolution 0.1} {Nets/Signal Nets/Clock Layers/*} {
        Nets/Power Nets/Ground Instances/* Blockages/* {Misc/Scale bar}
    }
    set shade {-level 0,60%}
}

# die, macro and partition outlines
save_view $png [list -width $::env(PICTURE_WIDTH)] {Instances/Macro Misc/Instances/Names} {
    Nets/* Layers/* Blockages/* Instances/StdCells/* Instances/Physical/*
    {Misc/Scale bar}
}

# 128 colours keep the file small
set size [exec identify -format %wx%h $png]
exec convert $fine -scale $size! {*}$shade ( $png -transparent black ) -composite \
    -colors 128 $png
file delete $fine

# spare groups
# Highlights need the GUI, so each group is boxed on the finished picture in
# a colour of its own, at least 12 pixels across to show at whole-die scale.
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            dict lappend groups $group [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
        }
    }
    if {[dict size $groups] == 0} {
        error "no spare instance in $::env(PICTURE_DEF)"
    }

    lassign [split [exec identify -format %wx%h $png] x] width height
    lassign $area left bottom right top
    set pixels [expr {$width / ($right - $left)}]
    set boxes {}
    foreach group [lsort -integer [dict keys $groups]] {
        set xs {}
        set ys {}
        foreach {x0 y0 x1 y1} [dict get $groups $group] {
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        set x_low [expr {([tcl::mathfunc::min {*}$xs] - $left) * $pixels}]
        set x_high [expr {([tcl::mathfunc::max {*}$xs] - $left) * $pixels}]
        set y_low [expr {$height - ([tcl::mathfunc::max {*}$ys] - $bottom) * $pixels}]
        set y_high [expr {$height - ([tcl::mathfunc::min {*}$ys] - $bottom) * $pixels}]
        set grow_x [expr {max(2, (12 - ($x_high - $x_low)) / 2.0)}]
        set grow_y [expr {max(2, (12 - ($y_high - $y_low)) / 2.0)}]
        set hue [expr {fmod($group * 137.508, 360.0)}]
        lappend boxes -stroke [format "hsl(%.0f,100%%,60%%)" $hue] -draw [format "rectangle %.0f,%.0f %.0f,%.0f" \
            [expr {$x_low - $grow_x}] [expr {$y_low - $grow_y}] [expr {$x_high + $grow_x}] [expr {$y_high + $grow_y}]]
    }

    set legend "spare groups ([dict size $groups]), one colour each"
    exec convert $png -fill none -strokewidth 2 {*}$boxes \
        -background black -gravity south -splice 0x24 -gravity northwest \
        -stroke white -draw "rectangle 6,[expr {$height + 6}] 18,[expr {$height + 18}]" \
        -stroke none -fill white -font DejaVu-Sans -pointsize 14 -annotate +26+[expr {$height + 4}] $legend \
        -colors 128 $png
}

# edited nets
# Each net that the metal-only stage touched is drawn as lines from its
# spare to every pin of the net, over a white box on the spare.
if {[info exists ::env(PICTURE_EDITS)]} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [split [exec identify -format %wx%h $png] x] width full_height
    lassign $area left bottom right top
    set pixels [expr {$width / ($right - $left)}]
    set die_height [expr {($top - $bottom) * $pixels}]
    proc pixel {x y} {
        global units pixels left bottom die_height
        return [format "%.0f,%.0f" [expr {($x / $units - $left) * $pixels}] [expr {$die_height - ($y / $units - $bottom) * $pixels}]]
    }

    set stream [open $::env(PICTURE_EDITS)]
    set lines [split [read $stream] "\n"]
    close $stream
    set draws {}
    set edits 0
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line verb path nets spare new_net
        set inst [[ord::get_db_block] findInst $spare]
        if {$inst eq "NULL"} {
            error "edit '$line': no spare $spare in $::env(PICTURE_DEF)"
        }
        incr edits
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set names [split $nets ,]
        if {$new_net ne "-"} {
            lappend names $new_net
        }
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "edit '$line': no net $name in $::env(PICTURE_DEF)"
            }
            foreach iterm [$net getITerms] {
                set pin_box [[$iterm getInst] getBBox]
                set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                lappend draws -draw "line [pixel $cx $cy] [pixel $px $py]"
            }
            foreach bterm [$net getBTerms] {
                set pin_box [$bterm getBBox]
                set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                lappend draws -draw "line [pixel $cx $cy] [pixel $px $py]"
            }
        }
        lassign [split [pixel $cx $cy] ,] sx sy
        lappend draws -draw [format "rectangle %d,%d %d,%d" [expr {$sx - 4}] [expr {$sy - 4}] [expr {$sx + 4}] [expr {$sy + 4}]]
    }

    set legend [expr {$edits == 0 ? "no metal-only edits" : "metal-only edits ($edits): the spare used and its nets"}]
    exec convert $png -fill none -stroke black -strokewidth 6 {*}$draws -stroke white -strokewidth 2 {*}$draws \
        -background black -gravity south -splice 0x24 -gravity northwest \
        -stroke white -strokewidth 2 -draw "line 6,[expr {$full_height + 12}] 18,[expr {$full_height + 12}]" \
        -stroke none -fill white -font DejaVu-Sans -pointsize 14 -annotate +26+[expr {$full_height + 4}] $legend \
        -colors 128 $png
}

if {[info exists ::env(PICTURE_MONITOR)] && $::env(PICTURE_MONITOR)} {
    source flow/picture_monitor.tcl
    lassign $area left bottom right top
    mark_monitor $png $left $top [expr {[exec identify -format %w $png] / ($right - $left)}]
}
