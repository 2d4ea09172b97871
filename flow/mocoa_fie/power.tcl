# mocoa_fie power grid

set results $::env(MOCOA_FIE_RESULTS)
set_thread_count $::env(THREADS)

read_db $results/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 rise through M5 and M6 straps in the channels to M7, which also crosses the
# tiles. M6 straps come only every 10.8 um, because the broadcast needs the channels' M6 tracks.
# M8 and M9 carry the current over the whole L and M9 holds the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# Straps of 1 um and wider that run side by side over 1.8 um must stand 1 um apart on M8 and M9. At a
# pitch of 21.6 um the memory block's 60 mW of SRAMs dropped VDD by 3.2%, over the top's 2.5%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule, so they are spread to 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wide-metal via rule, so they are spread to 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile's grid ends in M6 straps, which the top's M7 straps pick up. The core's straps stop 1 um short
# of a tile, so that the wires leaving its pin strips on M5 do not end beside a strap end.
define_pdn_grid -name tile -macro -cells fie_tile -grid_over_boundary -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 rails. Dense M5 straps over each SRAM join them to the core's M6.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -grid_over_boundary \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# Supply pins
# Straps that end at the die edge come out as pins on their own layer too. Only the M9 straps
# are meant as pins, so each supply pin is rebuilt from its M9 shapes alone.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

# Supply checks
# Every supply pin must sit on its net and every grid shape must reach the M9 pins.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/power.odb
