# Macro placement from the data flow: header buffers north-west, group and branch
# tables along the south, each lane's label stacks beside its half of the east edge

source $::env(LRE_FLOW_DIR)/macro_common.tcl

# Every gap beside a macro is either closed or holds rows of 14 um, since shorter rows
# get no tap cell; that also leaves more than 10 um of routing in front of a pin edge.
# Macros that stand back to back keep a closed gap just under two row halos, so that no
# row fits in it and their obstructions and supply bars stay apart.
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {14.0 + 2 * $halo}]
set closed [expr {2 * $halo - 0.054}]

# North row, west to east: header buffers 0 and 1 both facing west, lane 0's stacks.
# South row: group table, branch tables, lane 1's stacks. The east column gets half
# of what the fuller row leaves, and the other half widens the west side.
set core_width [expr {$core_x1 - $::core_x0}]
set north_spare [expr {$core_width - 2 * $header_width - 2 * $table_width - 4 * $channel - $closed}]
set south_spare [expr {$core_width - 5 * $table_width - 5 * $channel - $closed}]
set spare [expr {min($north_spare, $south_spare)}]
if {$spare < 0} {
  utl::error FLW 921 [format "macro rows need %.2f um more width" [expr {-$spare}]]
}
set east_column [expr {$channel + $spare / 2}]

# Lane stacks face each other across their own channel; the west one is mirrored
set stack_east_x [snap [expr {$core_x1 - $east_column - $table_width}] $::core_x0 0.054]
set stack_west_x [snap [expr {$stack_east_x - $channel - $table_width}] $::core_x0 0.054]

# Branch tables face the walker between them; branch 1 backs onto lane 1's west stack
set branch1_x [snap [expr {$stack_west_x - $closed - $table_width}] $::core_x0 0.054]
set branch0_x [snap [expr {$branch1_x - $channel - $table_width}] $::core_x0 0.054]

# Header buffer 1 backs onto lane 0's west stack and faces header buffer 0 across a
# channel; both take their write data from the ingress logic on their west side
set header1_x [snap [expr {$stack_west_x - $closed - $header_width}] $::core_x0 0.054]
set header0_x [snap [expr {$header1_x - $channel - $header_width}] $::core_x0 0.054]

# Group table faces east into the group channel
set group_x [snap [expr {$::core_x0 + $channel + 0.054}] $::core_x0 0.054]

set west_gap [expr {$header0_x - $::core_x0}]
set header_gap [expr {$header1_x - $header0_x - $header_width}]
set group_gap [expr {$branch0_x - $group_x - $table_width}]
foreach {gap what} [list $west_gap "west edge and header buffer 0" $header_gap "header buffers" \
    $group_gap "group table and branch tables"] {
  if {$gap < $channel} {
    utl::error FLW 922 [format "gap between %s is %.2f um, under %.2f" $what $gap $channel]
  }
}

set north_y(header) [snap [expr {$core_y1 - $header_height}] $core_y0 2.16]
set north_y(table) [snap [expr {$core_y1 - $table_height}] $core_y0 2.16]
set south_y $core_y0

put_macro $header0 $header0_x $north_y(header) R0
put_macro $header1 $header1_x $north_y(header) R0
put_macro $lane0_stack0 $stack_west_x $north_y(table) MY
put_macro $lane0_stack1 $stack_east_x $north_y(table) R0
put_macro $group_table $group_x $south_y MY
put_macro $branch0 $branch0_x $south_y MY
put_macro $branch1 $branch1_x $south_y R0
put_macro $lane1_stack0 $stack_west_x $south_y MY
put_macro $lane1_stack1 $stack_east_x $south_y R0

# Central band for the west-to-east wires
set crossing [west_east_crossings]

# A third of the M4 and M6 tracks is left to power straps and local wiring
set tracks_per_um [tracks_per_um {M4 M6}]
set band_needed [expr {max(25.0, $crossing / ($tracks_per_um * 2.0 / 3.0))}]
set band [expr {min($north_y(header), $north_y(table)) - ($south_y + $table_height)}]
puts [format "Band: %d wires cross west to east, %.1f tracks per um on M4 and M6, %.1f um needed, %.1f um free" \
  $crossing $tracks_per_um $band_needed $band]
if {$band < $band_needed} {
  utl::error FLW 923 [format "central band of %.1f um is under %.1f um" $band $band_needed]
}
