# ASAP7 technology, cells and wire values

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corner]} {
  set corner SS
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Timing views
# SIMPLE RVT FF has two releases, and the older is taken, as for every other group. A stage that repairs
# hold names its corners (slow, typical, fast) in corners before it sources this file.
proc cell_liberty {group vt tag} {
  global platform
  lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0
}
if {[info exists corners]} {
  define_corners {*}$corners
}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    if {[info exists corners]} {
      foreach name $corners {
        read_liberty -corner $name [cell_liberty $group $vt [dict get {slow SS typical TT fast FF} $name]]
      }
    } else {
      read_liberty [cell_liberty $group $vt $corner]
    }
  }
}

# Wire values
source $platform/setRC.tcl

# Barred cells
# As in synthesis: no flop without a scan twin, no latch, no falling edge, no fractional drive.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count 4
