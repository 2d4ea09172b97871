# Swap every flop for its scan twin and tie the scan enable
# The twin has two more pins, which swapMaster refuses, so each flop is made anew under its own name.
# Chains are stitched after placement, so SI stays open here. The clock gates keep their test enable on
# scan_en from the RTL.

source flow/common/platform.tcl

read_db $::env(FIE_TILE_BUILD)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

write_db $::env(FIE_TILE_BUILD)/3_scan.odb
write_def $::env(FIE_TILE_BUILD)/3_scan.def
