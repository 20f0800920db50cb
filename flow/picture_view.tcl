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

if {[info exists ::env(PICTURE_MONITOR)] && $::env(PICTURE_MONITOR)} {
    source flow/picture_monitor.tcl
    lassign $area left bottom right top
    mark_monitor $::env(PICTURE_PNG) $left $top [expr {1.0 / $resolution}]
}
