# Timing views, at the slow corner unless a stage names its corners (slow, typical, fast) first

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set view_corners [expr {[info exists corners] ? $corners : "slow"}]
if {[info exists corners]} {
  define_corners {*}$corners
}

# The kit's SIMPLE RVT FF view comes in two releases, and the older is taken, as for every other group.
foreach view_corner $view_corners {
  set tag [dict get {slow SS typical TT fast FF} $view_corner]
  set views {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend views [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
    }
  }
  # The SRAMs have a typical view only, which serves every corner.
  lappend views $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib
  lappend views [string map [list _slow.lib _$view_corner.lib] $::env(FIE_TILE_LIB)]
  foreach view $views {
    if {[info exists corners]} {
      read_liberty -corner $view_corner $view
    } else {
      read_liberty $view
    }
  }
}
