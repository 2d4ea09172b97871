# Tile chain 3 skips tile 7: tile 8 takes its scan input from the net that enters tile 7
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fie_tile" && [regexp {tile[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set skipped [[dict get $tiles 7] findITerm "scan_in\[3\]"]
set cut [[dict get $tiles 8] findITerm "scan_in\[3\]"]
set bypass [$skipped getNet]
$cut disconnect
$cut connect $bypass
