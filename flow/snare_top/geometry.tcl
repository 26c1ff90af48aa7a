# ============================================================================
# geometry.tcl
# Partition, strip and gap positions of the top
# ============================================================================

# Everything is found from the core box and the partition's own outline,
# in um. The south row sits on the core's lower edge and the north row
# under its upper edge, and the strip takes what lies between the gaps.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set die_x_low   [expr {[$die xMin] / double($dbu)}]
set die_x_high  [expr {[$die xMax] / double($dbu)}]
set core_x_low  [expr {[$core xMin] / double($dbu)}]
set core_x_high [expr {[$core xMax] / double($dbu)}]
set core_y_low  [expr {[$core yMin] / double($dbu)}]
set core_y_high [expr {[$core yMax] / double($dbu)}]

set channel_master [[ord::get_db] findMaster snare_channel]
set channel_width  [expr {[$channel_master getWidth]  / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]

set gap $::env(PARTITION_GAP)

# Columns and rows
set west_x      $core_x_low
set east_x      [expr {$core_x_high - $channel_width}]
set south_y     $core_y_low
set north_y     [expr {$core_y_high - $channel_height}]
set strip_low   [expr {$south_y + $channel_height + $gap}]
set strip_high  [expr {$north_y - $gap}]

# Vertical gaps between the two columns
set gap_x_low   [expr {$west_x + $channel_width}]
set gap_x_high  $east_x
