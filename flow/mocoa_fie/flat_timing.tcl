# Flat timing of the routed top with every tile's own netlist and parasitics, one corner and mode a session
# The tiles are read as netlists, not as their timing views, so the top's and the tiles' trees, the tile
# pins' wires and every register inside a tile are timed together. One corner a session, because with
# several loaded a generated view or a mixed latency could hide a hold miss.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set tag [dict get {slow SS fast FF} $corner]

# Cells and SRAMs
# The kit's SIMPLE views describe a few arcs from output pins, which OpenSTA reads past with a warning each.
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Both netlists, with the tile as a module of the top
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mocoa_fie

# Parasitics of the top, then of each tile copy
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == fie_tile" *]
if {[llength $tiles] != 16} {
  error "flat timing: [llength $tiles] tile instances found, 16 expected"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# The SDC is read after the parasitics, since its port budgets count from the registers' mean clock
# arrival on the extracted wires.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [file dirname $::env(MOCOA_FIE_SDC)]/mocoa_fie.$mode.sdc
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics, or the figures are not those of the layout. Unused adder outputs
# drive nets without a load, which extraction leaves out.
set annotation $reports/flat_${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set unloaded 0
foreach line [split [read $channel] \n] {
  if {[regexp {^Found} $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [get_pins [string trim $line]]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    error "flat timing: [get_full_name $pin] drives [llength $loads] loads without parasitics"
  }
  incr unloaded
}
close $channel
puts "flat parasitics: every loaded net annotated, $unloaded unloaded drivers without parasitics"

# Setup and hold, with the closest paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $reports/flat_${mode}_${corner}_hold.rpt

set failed 0
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  set worst [sta::worst_slack -$check]
  set total [sta::total_negative_slack -$check]
  set endpoints [sta::endpoint_violation_count $check]
  puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $mode $name $corner $worst $total $endpoints]
  if {$worst < 0} {
    set failed 1
  }
}
if {$failed} {
  error "flat timing: negative slack in mode $mode at the $corner corner"
}
