# Timing of the routed top on its extracted parasitics, in one mode: setup at SS and hold at FF

set results $::env(MOCOA_FIE_RESULTS)
set reports $::env(MOCOA_FIE_REPORTS)
set mode $::env(MOCOA_FIE_MODE)
set corners {slow fast}
read_db $results/final.odb
source [file dirname [info script]]/libraries.tcl
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
# The SDC follows the parasitics, since its port budgets count from the registers' mean clock arrival on the
# extracted wires, as sign-off reads them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [file dirname $::env(MOCOA_FIE_SDC)]/mocoa_fie.$mode.sdc

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/final_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/final_${mode}_hold.rpt
foreach {check corner} {max slow min fast} {
  set name [dict get {max setup min hold} $check]
  puts [format "final %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $name $corner \
    [sta::worst_slack -$check -scene $corner] [sta::total_negative_slack -$check -scene $corner]]
}
