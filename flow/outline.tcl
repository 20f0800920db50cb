set site_width 0.054
set row_height 0.270
set reorder_gap 2.16

# the top's outline for a partition of the given die, as {core_width core_height}:
# the band above the partition row holds an upright reorder macro and the gap
# below it, and the core is 1.8 times as wide as it is tall
proc top_outline {partition_height} {
    global site_width row_height reorder_gap
    set reorder [[ord::get_db] findMaster fakeram7_256x256]
    set band [expr {[microns [$reorder getHeight]] + $reorder_gap}]
    set core_height [expr {ceil(($partition_height + $band) / $row_height) * $row_height}]
    set core_width [expr {round(1.8 * $core_height / $site_width) * $site_width}]
    return [list $core_width $core_height]
}

# margins of the top's core inside its die; the west margin puts the first
# partition on both the site and the track grid
set top_margin_x 1.728
set top_margin_y 1.08
set partition_margin 1.08

proc die_goal {level} {
    set limits [open signoff/$level.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $text -> goal]} {
        error "signoff/$level.limits.toml gives no die area goal"
    }
    return $goal
}
