# monitor keep-out and corridor
# Both are boxed on a finished picture from the layout's obstructions: the
# keep-out is the one on M4, and the corridor is the M7 one beside it.
proc mark_monitor {png left top pixels} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set keepout {}
    set upper {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
        switch [[$box getTechLayer] getName] {
            M4 { set keepout $rect }
            M7 { lappend upper $rect }
        }
    }
    set corridor [lsearch -inline -not -exact $upper $keepout]
    if {$keepout eq "" || $corridor eq ""} {
        error "no monitor keep-out and corridor among the obstructions"
    }

    set draws {}
    foreach rect [list $keepout $corridor] color {yellow cyan} {
        lassign $rect x0 y0 x1 y1
        lappend draws -stroke $color -draw [format "rectangle %.0f,%.0f %.0f,%.0f" \
            [expr {($x0 - $left) * $pixels}] [expr {($top - $y1) * $pixels}] \
            [expr {($x1 - $left) * $pixels}] [expr {($top - $y0) * $pixels}]]
    }
    set height [exec identify -format %h $png]
    exec convert $png -fill none -strokewidth 2 {*}$draws \
        -background black -gravity south -splice 0x24 -gravity northwest \
        -stroke yellow -draw "rectangle 6,[expr {$height + 6}] 18,[expr {$height + 18}]" \
        -stroke cyan -draw "rectangle 190,[expr {$height + 6}] 202,[expr {$height + 18}]" \
        -stroke none -fill white -font DejaVu-Sans -pointsize 14 \
        -annotate +26+[expr {$height + 4}] "monitor keep-out" -annotate +210+[expr {$height + 4}] "monitor corridor" \
        -colors 128 $png
}
