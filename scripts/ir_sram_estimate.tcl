# Static drop of one rail of the signed-off top, with the SRAMs at Liberty plus macro_mw and at macro_mw alone

package require json

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc contents {path} {
  if {![file isfile $path]} {
    error "missing file: $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Inputs
set run [setting IR_RUN]
set rail [setting IR_RAIL]
set config [setting IR_CONFIG]
set block_runs [setting IR_BLOCK_RUNS]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : [pwd]}]
file mkdir $out

set odb_file $run/layout/final.odb
set table_file $run/power/instances.tsv
set record_file $run/ir/$rail.tcl
foreach path [list $odb_file $table_file $record_file] {
  if {![file isfile $path]} {
    error "missing file: $path"
  }
}

# Feed points of the rail
set config_text [contents $config]
if {![regexp -indices "\\ysources\\.$rail\\s*=\\s*\\\[" $config_text found]} {
  error "$config has no sources.$rail"
}
set depth 0
set start [lindex $found 1]
for {set index $start} {$index < [string length $config_text]} {incr index} {
  switch -- [string index $config_text $index] {
    "\[" { incr depth }
    "\]" { incr depth -1 }
  }
  if {$depth == 0} break
}
if {$depth != 0} {
  error "$config: sources.$rail does not close"
}
regsub -all {#[^\n]*} [string range $config_text $start $index] {} source_text
set points {}
foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]} $source_text] {
  lappend points [list $layer $x $y]
}
regsub -all {\[\s*"\w+"\s*,\s*-?[0-9.]+\s*,\s*-?[0-9.]+\s*\]} $source_text {} rest
if {[llength $points] == 0 || [string trim [string map {\[ {} \] {} , {}} $rest]] ne ""} {
  error "$config: unreadable sources.$rail"
}

# SRAM power of the specification, from the configuration or the limits it includes
set spec_mw {}
set limits_text {}
if {[regexp {(?n)^include\s*=\s*"([^"]+)"} $config_text -> include]} {
  set limits_text [contents [file join [file dirname [file dirname [file normalize $config]]] $include]]
}
foreach text [list $limits_text $config_text] {
  if {[regexp {(?n)^macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
    foreach entry [split $entries ,] {
      if {![regexp {^\s*"?(\w+)"?\s*=\s*([0-9.eE+-]+)\s*$} $entry -> master milliwatts]} {
        error "unreadable macro_mw entry: $entry"
      }
      dict set spec_mw $master $milliwatts
    }
  }
  foreach {- master milliwatts} [regexp -all -inline {(?n)^macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $text] {
    dict set spec_mw $master $milliwatts
  }
}
if {[dict size $spec_mw] == 0} {
  error "no macro_mw in $config or its include"
}

# Hardened blocks count with their own run's power
set block_mw {}
foreach block_run $block_runs {
  set report [json::json2dict [contents $block_run/report.json]]
  if {![dict exists $report figures power_mw]} {
    error "$block_run/report.json has no power_mw"
  }
  dict set block_mw [dict get $report top] [dict get $report figures power_mw]
}

# Layer resistances and supply as the run recorded them, because the technology in the layout has none
set record_text [contents $record_file]
if {![regexp {set ::so::ohms \[list ([^\]]*)\]} $record_text -> ohms_text]
    || ![regexp {set ::so::volts "([0-9.]+)"} $record_text -> supply]} {
  error "$record_file: no layer resistances or supply"
}
set ohms [regexp -all -inline {[^" ]+} $ohms_text]
if {[llength $ohms] == 0 || [llength $ohms] % 2} {
  error "$record_file: unreadable layer resistances"
}

# Instance power of the workload run
set table [split [string trimright [contents $table_file] \n] \n]
if {[lindex $table 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$table_file: unexpected header"
}
set liberty_w {}
set master_of {}
foreach row [lrange $table 1 end] {
  set fields [split $row \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$table_file: unreadable row: $row"
  }
  dict set liberty_w [lindex $fields 0] [lindex $fields 5]
  dict set master_of [lindex $fields 0] [lindex $fields 1]
}

# Layout
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set net [$block findNet $rail]
if {$net eq "NULL"} {
  error "$rail is not a net of the layout"
}
set ground [expr {[$net getSigType] eq "GROUND"}]

foreach {layer_name value} $ohms {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "layer $layer_name is not in the technology"
  }
  $layer setResistance $value
}
foreach supply_net [$block getNets] {
  switch [$supply_net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0 }
  }
}

# Feed boxes are squares as wide as the wire under each point, kept inside that wire
set shapes {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set feeds {}
foreach point $points {
  lassign $point layer_name x y
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set under {}
  foreach shape $shapes {
    lassign $shape on left low right high
    if {$on eq $layer_name && $left <= $x && $x <= $right && $low <= $y && $y <= $high} {
      set under $shape
      break
    }
  }
  if {$under eq ""} {
    error "feed point $point lies on no wire of $rail"
  }
  lassign $under on left low right high
  set width [expr {min($right - $left, $high - $low)}]
  set x0 [expr {min(max($x - $width / 2, $left), $right - $width)}]
  set y0 [expr {min(max($y - $width / 2, $low), $high - $width)}]
  lappend feeds [list $layer_name $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]]
}
set channel [open $out/$rail.feeds.txt w]
puts $channel [join $feeds \n]
close $channel

# The solver feeds a net at its pins, so the pins become wires and the feed boxes the only pin
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ${rail}_feed]
}
set feed_pin [odb::dbBPin_create $bterm]
foreach feed $feeds {
  odb::dbBox_create $feed_pin [$tech findLayer [lindex $feed 0]] {*}[lrange $feed 1 end]
}
$feed_pin setPlacementStatus FIRM

set instances [$block getInsts]
set missing 0
foreach inst $instances {
  if {![dict exists $liberty_w [string map {\\ {}} [$inst getName]]]} {
    incr missing
  }
}
if {$missing || [llength $instances] != [dict size $liberty_w]} {
  error "$table_file does not list the layout's [llength $instances] instances ($missing missing)"
}
foreach master [dict keys $spec_mw] {
  if {[lsearch -exact [dict values $master_of] $master] < 0} {
    error "macro_mw names $master, which the layout does not use"
  }
}

# Solve the case without the double count first, so that a solver left over from it would show in the second case
foreach case {spec liberty+spec} {
  set total_w 0.0
  set sram_w 0.0
  foreach inst $instances {
    set name [string map {\\ {}} [$inst getName]]
    set master [dict get $master_of $name]
    set watts [dict get $liberty_w $name]
    if {[dict exists $block_mw $master]} {
      set watts [expr {$watts + [dict get $block_mw $master] / 1e3}]
    }
    if {[dict exists $spec_mw $master]} {
      set spec_w [expr {[dict get $spec_mw $master] / 1e3}]
      set watts [expr {$case eq "spec" ? $spec_w : $watts + $spec_w}]
      set sram_w [expr {$sram_w + $watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total_w [expr {$total_w + $watts}]
  }

  set voltage_file $out/$rail.[string map {+ _} $case].voltage.csv
  file delete $voltage_file
  set begin [clock milliseconds]
  analyze_power_grid -net $rail -voltage_file $voltage_file
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]

  set rows [split [string trimright [contents $voltage_file] \n] \n]
  if {[lindex $rows 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage" || [llength $rows] < 2} {
    error "$voltage_file: unexpected contents"
  }
  set worst -1.0
  foreach row [lrange $rows 1 end] {
    lassign [split $row ,] name - - x y volts
    if {![string is double -strict $volts]} {
      error "$voltage_file: unreadable row: $row"
    }
    set drop [expr {$ground ? $volts : $supply - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $name $x $y]
    }
  }
  puts [format "IR_ESTIMATE rail=%s case=%s sram_mw=%.3f total_mw=%.3f worst_mv=%.3f drop_pct=%.4f at=%s x=%s y=%s solve_s=%.1f" \
    $rail $case [expr {$sram_w * 1e3}] [expr {$total_w * 1e3}] [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] \
    {*}$worst_at $seconds]
}
