# Timing of the paths through the spares that the metal fix of 1.2.1 uses, on the parasitics that the finish
# stage wrote, one mode (func, scan_en low) and setup at SS, hold at FF. A report, not a check: sign-off and
# flat timing judge the layout. The finish stage's own timing lines are read before any parasitics reach the
# timer, so their figures are those of wires without resistance or capacitance.

set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set corners {slow fast}
read_db $results/final.odb
source flow/mocoa_fie/libraries.tcl
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/mocoa_fie.func.sdc

# The used spares are those that the plan moves pins onto.
set plan [open $::env(METAL_PLAN)]
set used [lsort -unique [regexp -all -inline {spare_c[0-9]+_[a-z0-9]+_[0-9]+} [read $plan]]]
close $plan
if {![llength $used]} {
  error "metal spare timing: no spare named in $::env(METAL_PLAN)"
}
set pins [get_pins -of_objects [get_cells $used]]
puts [format "metal spare timing: %d spares of the plan, %d pins" [llength $used] [llength $pins]]

foreach {check corner} {max slow min fast} {
  set name [dict get {max setup min hold} $check]
  puts [format "metal spare timing: whole top, %s %s: WNS %.1f ps" $name $corner \
    [sta::worst_slack -$check -scene $corner]]
  report_checks -path_delay $check -scenes $corner -through $pins -group_path_count 20 -endpoint_path_count 1 \
    -format end > $reports/metal_spare_${name}_ends.rpt
  report_checks -path_delay $check -scenes $corner -through $pins -group_path_count 3 \
    -format full_clock_expanded -digits 1 > $reports/metal_spare_${name}_paths.rpt
  set paths [find_timing_paths -path_delay $check -scenes $corner -through $pins -group_path_count 1]
  if {![llength $paths]} {
    error "metal spare timing: no $name path through the spares at $corner"
  }
  set worst [lindex $paths 0]
  puts [format "metal spare timing: through the spares, %s %s: worst %.1f ps, %s to %s" $name $corner \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
