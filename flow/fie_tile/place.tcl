# Timing-driven placement at the slow corner around the fixed slices

source flow/common/platform.tcl
source flow/common/constraints.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/5_pdn.odb
read_constraints $::env(FIE_TILE_SDC)
set reports $::env(FIE_TILE_BUILD)/reports
file mkdir $reports

# Global placement
# At a density of 0.70 the logic between the depth columns and the blender packed to 115% of what the
# router can fill there, and global routing overflowed on up to 25 gcell edges. Routability-driven
# placement at 0.55 spreads the busiest gcells to 94% and routes with no overflow.
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/fie_tile/chains.tcl

# Port buffers
# Sign-off asks for a buffer between every switching input and logic. Inputs that reach registers alone
# (the broadcast into in_reg) keep their direct path, and the rest get a buffer beside their pin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set logic 1
    }
  }
  if {$logic} {
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {[[$block getCoreArea] yMin] + 1000}]]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -location $location \
      -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
    if {$keep_port_buffers} {
      foreach iterm [[$bterm getNet] getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    puts "port buffer on [$bterm getName]"
  }
}

# Electrical repair, setup repair and legal places
# scan_en is free here, so its fanout of about 2,600 enables gets a buffer tree from the electrical repair.
# The setup repair then buffers the chain hops and the scan ports, which the timed placement never saw.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Flow checks
check_constraints $reports/place_check_setup.txt
check_macros
check_supplies {VDD VSS}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup.txt
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 > $reports/place_inputs.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 > $reports/place_outputs.txt
report_checks -path_delay max -to [get_pins -hierarchical */ENA] -group_path_count 5 > $reports/place_clock_gates.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max
report_tns
report_design_area

write_db $::env(FIE_TILE_BUILD)/6_place.odb
write_def $::env(FIE_TILE_BUILD)/6_place.def

# Congestion probe
# A global route of the placed tile, not saved, shows where the wires will crowd.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
