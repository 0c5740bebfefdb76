proc snap_down {value grid} {
    return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_up {value grid} {
    return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# partition abstract
set host_lef [setting HOST_LEF]
set lef_file [open $host_lef]
set lef_text [read $lef_file]
close $lef_file
set macro_start [string first "MACRO rre_host" $lef_text]
if {$macro_start < 0 || ![regexp -start $macro_start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> host_width host_height]} {
    error "no SIZE for rre_host in $host_lef"
}

# grids
set row_height 0.270
set site_width 0.054
# common pitch of the M3, M5 and M7 tracks, so a partition's pins stay on the top's tracks
set column_grid 0.576

# outline
# Five partitions, four channels and two edge margins set the width of the south row. The die is
# three times as wide as it is high, unless the spine needs more height, and the spine takes what the
# two rows of partitions leave. The spine minimum carries the crossbar buses that cross its worst cut
# (about 1,560 wires on M2, M4 and M6 besides the straps).
set channel_max 12.0
set edge_y 5.0
set spine_min 70.0
set column_step [snap_down [expr {$host_width + $channel_max}] $column_grid]
set channel_width [format %.3f [expr {$column_step - $host_width}]]
set width_min [expr {5 * $host_width + 4 * $channel_width + 2 * $edge_y}]
set die_height [snap_up [expr {max($width_min / 3.0, 2 * ($host_height + $edge_y) + $spine_min)}] $row_height]
set die_width [format %.3f [expr {3.0 * $die_height}]]
set edge_x [snap_down [expr {($die_width - 5 * $host_width - 4 * $channel_width) / 2.0}] $column_grid]

# notch for the management controller, at least a quarter of the width and 40% of the height
set notch_x [snap_down [expr {0.75 * $die_width}] $site_width]
set notch_y [snap_down [expr {0.6 * $die_height}] $row_height]

# partition rows, south in R0 and north in MX, pin edges facing the spine
set south_y [snap_up $edge_y $row_height]
set north_y [snap_down [expr {$die_height - $edge_y - $host_height}] $row_height]
set partitions {
    {u_host0 0 south}
    {u_host1 0 north}
    {u_host2 1 south}
    {u_host3 1 north}
    {u_host4 2 south}
    {u_host5 2 north}
    {u_host6 3 south}
    {u_host7 4 south}
}

# top rows: the spine and the slot west of the notch; the halo across a channel is half its width,
# so channels keep no rows
set halo_y 2.16
set halo_x [expr {$channel_width / 2.0 + $site_width}]
set north_top [expr {$north_y + $host_height}]
set core_west [snap_down $edge_x $site_width]
set core_east [snap_up [expr {$die_width - $edge_x}] $site_width]
set notch_keepout_x [snap_down [expr {$notch_x - $halo_y}] $site_width]
set notch_keepout_y [snap_down [expr {$notch_y - $halo_y}] $row_height]
set spine_height [format %.3f [expr {$north_y - $south_y - $host_height}]]
if {$spine_height < $spine_min - $row_height} {
    error "spine of $spine_height um is below its minimum"
}

# pins
set pin_layer_vertical M7
set pin_layers_notch {M4 M6}
set pin_depth 0.5
# the notch side pins keep clear of the notch blockage
set pin_clearance 0.1

# power grid
# Bumps stand on a square grid, VDD and VSS in turn, each feeding the M9 straps of its net under its
# pad. The M8 and M9 straps are 1.98 um wide, just under the layers' 2 um limit, and 1.62 um apart,
# over the deck's 1 um for wide metal; at 1.8 um the partitions' VSS pins of top-17 saw 2.01%. M7 straps cross each partition's M6 supply pins every 10.8 um per net,
# and the spine's at the same pitch, each with the stacks of every other rail of its net.
set bump_pitch 30.0
set bump_size 15.0
set mesh_width 1.98
set mesh_pitch 7.2
set mesh_offset 2.0
set strap_width 0.544
set host_strap_pitch 10.8
set spine_strap_pitch 10.8
# span of the spine where the crossbar's cut is densest (2,890 wires at x = 480 um in top-14, 66%
# of the tracks), whose strap columns could keep fewer stacks; none is set, since every fourth
# rail's stack there left the top's cells in it 4.3% under VSS (top-20)
set crossbar_window {}
# spans of the spine whose strap columns are kept clear of cells, and by how much on either side of
# a strap
set crossbar_spans {{420.0 500.0} {610.0 650.0}}
set strap_clearance 0.6
set strap_offset 2.0
set strap_halo 1.6
# extra VSS straps over each partition, by their centre's distance from its west edge: over the
# west edge, the centre and near the east edge of its M6 supply pins, where the sign-off's solver
# lets the partition's current in (see flow/top/pdn.tcl)
set host_vss_extra {0.3 84.969 168.4}

# placement
set place_density 0.35

# routing; signals use M2 to M7, M1 holds only the cells' pins and rails, and a quarter of every
# layer's gcell capacity is kept for the detailed router, as in the kit's own flow
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
