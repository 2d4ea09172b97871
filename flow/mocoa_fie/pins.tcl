# mocoa_fie pins

set results $::env(MOCOA_FIE_RESULTS)
set_thread_count $::env(THREADS)

read_db $results/power.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(MOCOA_FIE_SDC)

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Box around every instance of a master, in um
proc extent_of {master_name} {
  set extent {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$extent eq ""} {
      set extent $corners
    }
    lassign $extent x0 y0 x1 y1
    set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  lmap value $extent {ord::dbu_to_microns $value}
}

# Pins of the release that a speed grade replaces
# A speed grade is a drop-in for that release, so every signal pin takes the release's layer, shape and place
# from its routed DEF instead of being placed anew. The supply pins come from the grid, as before.
proc copy_pins {def_path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $def_path]
  set section ""
  set name ""
  set copied 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set section pins
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$section ne "pins"} {
      continue
    } elseif {[regexp {^\s+- (\S+) \+ NET .*\+ USE SIGNAL} $line -> name]} {
      set shape {}
    } elseif {[regexp {^\s+- } $line]} {
      set name ""
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || $shape eq ""} {
        error "pins: $name of $def_path has no port or no shape here"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      lassign $shape layer x0 y0 x1 y1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
        [expr {$y + $y1}]
      # The database knows a DEF pin that is FIXED as LOCKED.
      $bpin setPlacementStatus [string map {FIXED LOCKED} $status]
      incr copied
    } elseif {![regexp {^\s+\+ PORT} $line]} {
      error "pins: unread line of $def_path: $line"
    }
  }
  close $channel
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no pin in $def_path"
    }
  }
  puts "pins: $copied signal pins copied from $def_path"
}

if {[info exists ::env(MOCOA_FIE_PINS_FROM)]} {
  copy_pins $::env(MOCOA_FIE_PINS_FROM)
} else {
  # South edge
  # The AXI pins run from the west edge of the window SRAMs to the east edge of the output SRAMs, the
  # read channel in the west part and the write channel in the east part, which ends under the corridor.
  # Each channel gets a share of the edge in proportion to its pins, so both have the same pitch, and clk
  # and rst_n sit between them.
  set read_pins [port_names {axi_araddr[*] axi_arvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
    axi_rready}]
  set write_pins [port_names {axi_awaddr[*] axi_awvalid axi_awready axi_wdata[*] axi_wlast axi_wvalid axi_wready
    axi_bresp[*] axi_bvalid axi_bready}]
  set axi_west [lindex [extent_of fakeram_256x64] 0]
  set axi_east [lindex [extent_of fakeram7_64x256] 2]
  set split [expr {$axi_west + ($axi_east - $axi_west) * [llength $read_pins] \
    / double([llength $read_pins] + [llength $write_pins])}]
  set_io_pin_constraint -region bottom:$axi_west-[expr {$split - 0.5}] -pin_names $read_pins
  set_io_pin_constraint -region bottom:[expr {$split + 0.5}]-$axi_east -pin_names $write_pins

  # clk and rst_n go on M5 tracks (offset 0.012, pitch 0.048) in the gap between the channels.
  set track [expr {round(($split - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk -layer M5 -location [list [expr {$track - 0.096}] 0.1] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$track + 0.096}] 0.1] -force_to_die_boundary

  # West edge
  # APB, sideband, scan inputs and the top's own chain outputs face the SW leg, below the notch. The
  # tile chains leave from the north edge of tile 15, so their outputs sit above the highest tile row.
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set tiles_top [lindex [extent_of fie_tile] 3]
  set_io_pin_constraint -region left:2-[expr {$height / 2 - 2}] -pin_names [port_names {
    pclk presetn apb_* frame_* scan_en scan_in[*] scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5]
  }]
  set_io_pin_constraint -region left:$tiles_top-[expr {$height - 2}] -pin_names [port_names {
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  }]

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

  # Report
  puts [format "AXI read pins from x = %.3f to %.3f um, write pins to %.3f um, clk at %.3f um" \
    $axi_west $split $axi_east [expr {$track - 0.096}]]
}

write_db $results/pins.odb
