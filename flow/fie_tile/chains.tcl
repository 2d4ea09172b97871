# Scan chains by location, sourced by the placement after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {$column_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]

# Flops in order of x
# Equal strips in order of x keep chain k over its own pins where the flop density allows. The columns of
# the store bands are denser than the east of the tile, so the middle chains lie up to two columns west.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set size [expr {[llength $flops] / $chain_count}]
set longer [expr {[llength $flops] % $chain_count}]

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set top_row [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] end]
set constants {}
set first 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$size + ($chain < $longer)}]
  set strip [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count

  # Walk order
  # Bands of rows are taken south to north, west to east and back. Within a band the walk goes up one
  # column and down the next, which keeps most hops in the store bands to one row. A band of height h over
  # a strip of width w, height H and n flops costs about w to cross and h/3 a flop in rises, so
  # h = sqrt(3 w H / n) gives the shortest walk.
  set width [expr {[lindex $strip end 0] - [lindex $strip 0 0]}]
  set band_height [expr {max($row_height, round(sqrt(3.0 * $width * [$core dy] / $count) / $row_height) * $row_height)}]
  set keys {}
  foreach flop $strip {
    lassign $flop x y inst
    set band [expr {($y - [$core yMin]) / $band_height}]
    set column [expr {($x - [$core xMin]) / $column_pitch}]
    set column_rank [expr {$band % 2 ? -$column : $column}]
    set height_rank [expr {($band + $column) % 2 ? -$y : $y}]
    set x_rank [expr {$band % 2 ? -$x : $x}]
    lappend keys [list $band $column_rank $height_rank $x_rank $inst]
  }
  set keys [lsort -integer -index 3 $keys]
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  set keys [lsort -integer -index 0 $keys]
  set order [lmap key $keys { lindex $key 4 }]

  # A chain must not end on a synchronizer's first stage, whose output may feed only the second stage.
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Stitching
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Lockup latch at the scan output
  # It holds the last bit until the falling edge, which gives the next tile's first flop half a cycle of
  # hold margin at the top. The RTL drives scan_out low through a buffer, which stays as the port's driver
  # and now takes the latch.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "chains: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  lappend constants [$buffer_input getNet]
  $buffer_input disconnect

  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $latch_net
  $buffer_input connect $latch_net
  foreach inst [list $latch $buffer] {
    $inst setOrient [$top_row getOrient]
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [[$top_row getBBox] yMin]
    $inst setPlacementStatus PLACED
  }

  puts "scan chain $chain: [llength $order] flops in bands of [expr {$band_height / $row_height}] rows"
}

global_connect

# Tie cells that fed only the scan outputs
foreach net [lsort -unique $constants] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
