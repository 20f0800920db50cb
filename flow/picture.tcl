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
