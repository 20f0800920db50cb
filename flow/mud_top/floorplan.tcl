source flow/mud_top/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(PNR_SDC)

# core size
# the four partitions in a row and the column of reorder macros east of
# them fix the width, 1.8:1 the height; the band above the partitions holds
# the top's logic
set partition [[ord::get_db] findMaster mud_solver]
set reorder_master [[ord::get_db] findMaster fakeram7_256x256]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set track_grid 0.192
set site_width 0.054
set row_height 0.270

# the west margin puts the first partition on both the site and the track
# grid, so that no sliver of row is left beside it
set margin_x 1.728
set margin_y 1.08
set partition_step [expr {ceil(($partition_width + 10) / $track_grid) * $track_grid}]
set column_gap 12
set row_width [expr {3 * $partition_step + $partition_width + $column_gap + [microns [$reorder_master getWidth]]}]
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {round($core_width / 1.8 / $row_height) * $row_height}]
set band_bottom [expr {$margin_y + $partition_height}]
set band_top [expr {$margin_y + $core_height}]
puts "core $core_width x $core_height um, band [expr {$band_top - $band_bottom}] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] $band_top]
source $platform/openRoad/make_tracks.tcl
set core_east [expr {$margin_x + $core_width}]

# partitions
# west to east in name order, on the grid of the m5 and m7 tracks so that
# their pins and the top's wires meet on track
set x $margin_x
foreach inst [instances_of_master mud_solver] {
    place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation R0 -exact
    set x [expr {$x + $partition_step}]
}

# reorder macros
# a turned macro has its m4 pins in a line under its own m4 obstruction,
# where no via of the kit reaches them, so both stand upright in a column
# at the east edge, from the north edge down, with their pins facing west,
# 2 um apart for the pins at the edge between them
set stack_gap 2.16
set y [expr {$band_top + $stack_gap}]
foreach inst [instances_of_master fakeram7_256x256] {
    set y [expr {$y - [microns [$reorder_master getHeight]] - $stack_gap}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_east - [microns [$reorder_master getWidth]]}] $y] -orientation R0
}

# monitor keep-out
# no cells and no wires on m1 to m4 in 25 x 25 um, a third of the way in
set keepout_x [expr {$margin_x + $core_width / 3 - 12.5}]
set keepout_y [expr {($band_bottom + $band_top) / 2 - 12.5}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + 25}] [expr {$keepout_y + 25}]]
create_blockage -region $keepout
lassign [lmap value $keepout {dbu $value}] keepout_left keepout_bottom keepout_right keepout_top
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
        $keepout_left $keepout_bottom $keepout_right $keepout_top
}

# rows under the keep-out are split at its edges, so that the taps end the
# rows there and none falls inside
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_step [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set west_sites [expr {($keepout_left - $row_x) / $site_step}]
    set east_x [expr {$row_x + int(ceil(double($keepout_right - $row_x) / $site_step)) * $site_step}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_step}]
    odb::dbRow_destroy $row
    odb::dbRow_create [block] ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_step
    odb::dbRow_create [block] ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_step
}

# no rows below the reorder column
# the column reaches down beside u_solver3, and the area under it is left
# empty, so that the top's cells stay in the band and in the channel west of
# the column, where the lower macro's pins face
set column_west [dbu [expr {$core_east - [microns [$reorder_master getWidth]]}]]
set column_bottom [dbu $y]
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $column_bottom || [$box xMax] <= $column_west} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_step [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set sites [expr {($column_west - $row_x) / $site_step}]
    odb::dbRow_destroy $row
    odb::dbRow_create [block] $name $site $row_x $row_y $orient HORIZONTAL $sites $site_step
}

# scan flops
source flow/scan_swap.tcl

# pins
# ingress on the west edge and egress on the east edge, both within the
# band, egress on m6 only as it passes over the reorder column; clock,
# reset, status and scan in the middle of the north edge
set band_from [expr {$band_bottom + 1}]
set band_to [expr {$band_top - 1}]
spread_pins [concat [port_bits in_mf_*]] west M4 $band_from $band_to
spread_pins [concat [port_bits in_gram_*]] west M6 $band_from $band_to
spread_pins [concat [port_bits out_data*] [port_bits out_first] [port_bits out_valid] [port_bits out_ready]] east M6 $band_from $band_to
set middle [expr {$margin_x + $core_width / 2}]
spread_pins [concat [port_bits scan_in*] [port_bits rst_n] [port_bits clk] [port_bits scan_en] \
    [port_bits stat_*] [port_bits scan_out*]] north M5 [expr {$middle - 10}] [expr {$middle + 10}]

# taps
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

save_stage 1_floorplan
