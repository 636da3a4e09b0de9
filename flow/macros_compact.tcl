# Macro placement of the compact outline: macros paired across shared channels, the
# lane stacks of both rows one above the other, the lanes' east column beside them

source $::env(LRE_FLOW_DIR)/macro_common.tcl

# A channel beside a pin edge holds rows of 14 um with taps. Macros back to back keep
# a gap just under two row halos, so that no row fits in it.
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {14.0 + 2 * $halo}]
set closed [expr {2 * $halo - 0.054}]

# A channel is rounded up to the site grid, so that it never falls under its width
proc snap_up {value origin step} {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]
}

# South row, west to east: the group table faces the west channel; the branch tables
# face each other across the walker's channel; lane 1's stacks face each other across
# their own channel, with the east column beyond
set group_x [snap_up [expr {$::core_x0 + $channel}] $::core_x0 0.054]
set branch0_x [snap [expr {$group_x + $table_width + $closed}] $::core_x0 0.054]
set branch1_x [snap_up [expr {$branch0_x + $table_width + $channel}] $::core_x0 0.054]
set stack_west_x [snap [expr {$branch1_x + $table_width + $closed}] $::core_x0 0.054]
set stack_east_x [snap_up [expr {$stack_west_x + $table_width + $channel}] $::core_x0 0.054]
set east_column [expr {$core_x1 - $stack_east_x - $table_width}]
if {$east_column < $channel} {
  utl::error FLW 921 [format "east column of %.2f um is under %.2f" $east_column $channel]
}

# North row: the header buffers face each other across the ingress channel, the first
# flush with the west edge, the second backing onto lane 0's stacks, which stand over
# lane 1's
set header1_x [snap [expr {$stack_west_x - $closed - $header_width}] $::core_x0 0.054]
set header0_x $::core_x0
set header_gap [expr {$header1_x - $header0_x - $header_width}]
if {$header_gap < $channel} {
  utl::error FLW 922 [format "gap between the header buffers is %.2f um, under %.2f" $header_gap $channel]
}

set north_y(header) [snap [expr {$core_y1 - $header_height}] $core_y0 2.16]
set north_y(table) [snap [expr {$core_y1 - $table_height}] $core_y0 2.16]
set south_y $core_y0

put_macro $header0 $header0_x $north_y(header) MY
put_macro $header1 $header1_x $north_y(header) R0
put_macro $lane0_stack0 $stack_west_x $north_y(table) MY
put_macro $lane0_stack1 $stack_east_x $north_y(table) R0
put_macro $group_table $group_x $south_y R0
put_macro $branch0 $branch0_x $south_y MY
put_macro $branch1 $branch1_x $south_y R0
put_macro $lane1_stack0 $stack_west_x $south_y MY
put_macro $lane1_stack1 $stack_east_x $south_y R0
puts [format "Channels: west %.2f, ingress %.2f, walker %.2f, lanes %.2f, east column %.2f um" \
  [expr {$group_x - $::core_x0}] $header_gap [expr {$branch1_x - $branch0_x - $table_width}] \
  [expr {$stack_east_x - $stack_west_x - $table_width}] $east_column]

# Crossing track budget
# The west-to-east wires pass the lane stacks' west edge in the band between the rows,
# on M4 and M6, or over a row on M6, since the SRAMs block M1 to M4 and M5 and M7 run
# north to south. A third of the tracks is left to power straps and local wiring.
set crossing [west_east_crossings]
set band [expr {$north_y(table) - ($south_y + $table_height)}]
set band_tracks [expr {$band * [tracks_per_um {M4 M6}]}]
set row_tracks [expr {2 * $table_height * [tracks_per_um M6]}]
set budget [expr {($band_tracks + $row_tracks) * 2.0 / 3.0}]
puts [format "Crossings: %d wires cross west to east; at the lane stacks %.0f tracks in the %.1f um band and %.0f on M6 over the rows, %.0f to use" \
  $crossing $band_tracks $band $row_tracks $budget]
if {$crossing > $budget} {
  utl::error FLW 923 [format "%d crossing wires over a budget of %.0f tracks" $crossing $budget]
}
