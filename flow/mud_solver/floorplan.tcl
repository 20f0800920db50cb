source flow/mud_solver/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(PNR_SDC)

# core size
# sign-off counted 1.22 times the netlist's cell area in the routed partition
# of release 1.1, taps not included, so the core is sized for that at 52.5%;
# with the taps that comes to about 52.7%, under the 53% limit
set utilization 0.525
set growth 1.22
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
puts "core area $core_area um2 for $cell_area um2 of cells and $macro_area um2 of macros"

# aspect
# the tallest core from 1:2 down whose die meets its own goal and gives a top
# within the top's goal, with both reorder macros upright in its band; below
# 1:1.79 the partition is no longer about 1:2, and the search stops
source flow/outline.tcl
set margin $partition_margin
set partition_goal [die_goal mud_solver]
set top_goal [die_goal mud_top]
set core_height [expr {floor(sqrt(2.0 * $core_area) / $row_height / 2) * 2 * $row_height}]
while {1} {
    set core_width [expr {ceil($core_area / $core_height / $site_width / 20) * 20 * $site_width}]
    if {$core_height < 1.79 * $core_width} {
        error "no partition outline of about 1:2 meets the die goals"
    }
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    lassign [top_outline $die_height] top_width top_height
    set top_die [expr {($top_width + 2 * $top_margin_x) * ($top_height + 2 * $top_margin_y)}]
    if {$die_width * $die_height <= $partition_goal && $top_die <= $top_goal} {
        break
    }
    set core_height [expr {$core_height - 2 * $row_height}]
}
puts [format "core %.3f x %.3f um, 1:%.3f, top core %.3f x %.3f um" $core_width $core_height [expr {$core_height / $core_width}] $top_width $top_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# macro columns
# the context macros are mirrored so that their pins, on the west edge of
# the master, face the logic; the gram macros keep R0 for the same reason.
# Macros in a column stand 2 um apart: a pin at the top of one macro
# abutting the obstruction of the next left a spacing fault in a trial route.
set stack_gap 2.16
set core [[block] getCoreArea]
set west [microns [$core xMin]]
set east [microns [$core xMax]]
set south [microns [$core yMin]]

set y $south
foreach inst [instances_of_master fakeram7_64x256] {
    place_macro -macro_name [$inst getName] -location [list $west $y] -orientation MY
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $stack_gap}]
}

set y $south
foreach inst [instances_of_master fakeram_256x128] {
    set width [microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [expr {$east - $width}] $y] -orientation R0
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $stack_gap}]
}

# scan flops
source flow/scan_swap.tcl

# pins
# results and mf vectors above the context column, gram beats above the gram
# column, clock, reset and scan between them
set pins [concat \
    [port_bits res_*] [port_bits mf_*] \
    [port_bits clk] [port_bits rst_n] [port_bits scan_*] \
    [port_bits gram_*]]
spread_pins $pins north M5 [expr {$west + 1}] [expr {$east - 1}]

# taps
# a tap every 24 um keeps every cell within sign-off's 30 um
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# spare cells
# a group within 25 um of every point of the rows, on a 24 um lattice
# (Architecture and floorplan, Spare cells)
insert_spare_groups 24 25
write_spare_census $build/spares.txt

save_stage 1_floorplan
