# Power at TT of one routed, placed or clocked level, from each net's activity in a run of the workload

set platform $::env(PLATFORM_DIR)
set period $::env(POWER_PERIOD)
set out $::env(POWER_OUT)

# Libraries at TT
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib [split [string trim $::env(POWER_MACRO_LIBS)]] {
  read_liberty $lib
}

# Layout
if {[info exists ::env(POWER_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [split [string trim $::env(POWER_MACRO_LEFS)]] {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
} else {
  read_db $::env(POWER_DB)
}

# Parasitics
# Without a SPEF the wires are estimated from placement, or from the global routes where there are some.
set_cmd_units -time ns
create_clock -name clk -period $period [get_ports clk]
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  if {$::env(POWER_STAGE) eq "cts"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# Activity of every net
# Each pin of a net takes the net's activity, so nothing is left to the power tool's propagation.
set nets_by_name {}
foreach net [get_nets *] {
  dict set nets_by_name [string map {\\ {}} [get_full_name $net]] $net
}
set activity [open $::env(POWER_ACTIVITY)]
set nets_set 0
set nets_unknown {}
set seen {}
while {[gets $activity line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line name toggles duty
  set duty [expr {min(1.0, max(0.0, $duty))}]
  if {![dict exists $nets_by_name $name]} {
    lappend nets_unknown $name
    continue
  }
  set net [dict get $nets_by_name $name]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity $toggles -duty $duty -clock clk
  }
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity $toggles -duty $duty -clock clk
  }
  dict set seen $name 1
  incr nets_set
}
close $activity

set nets_missing 0
dict for {name net} $nets_by_name {
  if {![dict exists $seen $name] && [llength [get_pins -quiet -of_objects $net]]} {
    incr nets_missing
  }
}

# Groups
# Registers are the flops, the clock network every cell whose outputs carry the clock (buffers, inverters,
# gates), and the hold cells the HB buffers that repair added.
set registers [all_registers -cells]
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    lappend clock_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set clock_cells [lsort -unique $clock_cells]

report_power -digits 6 -format json > $out/groups.json
report_power -digits 6

set all_cells [get_cells *]
report_power -instances $all_cells -digits 6 -format json > $out/instances.json

set groups [open $out/cells.txt w]
foreach cell $all_cells {
  puts $groups "cell [get_full_name $cell] [get_property $cell ref_name]"
}
foreach cell $registers {
  puts $groups "register [get_full_name $cell] [get_property $cell ref_name]"
}
foreach name $clock_cells {
  puts $groups "clock $name [get_property [get_cells $name] ref_name]"
}
foreach cell $all_cells {
  if {[string match HB* [get_property $cell ref_name]]} {
    puts $groups "hold [get_full_name $cell] [get_property $cell ref_name]"
  }
}
close $groups

# The free-running clock's pins keep the clock's own activity, which the tool sets over any other.
set unset 0
set clock_pins 0
dict for {name net} $nets_by_name {
  foreach pin [get_pins -quiet -of_objects $net] {
    switch [lindex [get_property $pin activity] 2] {
      user {}
      clock { incr clock_pins }
      default { incr unset }
    }
  }
}
set notes [open $out/nets.txt w]
puts $notes "nets_set $nets_set"
puts $notes "nets_unknown [llength $nets_unknown] [lrange $nets_unknown 0 9]"
puts $notes "nets_missing $nets_missing"
puts $notes "pins_unset $unset"
puts $notes "clock_pins $clock_pins"
close $notes
puts "power window: $nets_set nets set, [llength $nets_unknown] unknown, $nets_missing without activity,\
  $unset pins unset, $clock_pins at the clock's activity"
