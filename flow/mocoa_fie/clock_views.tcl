# Delay of the tile's own clock tree, from its view

# The view gives the delay from the tile's clk pin to its registers (max_clock_tree_path) as a table over
# the pin's slew. Returns {slews delays} of the rising edge.
proc insertion_table {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template delays]} {
    error "no max_clock_tree_path in $view"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> slews]} {
    error "no template $template in $view"
  }
  list [split $slews ,] [split $delays ,]
}

proc interpolate {table value} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1} {incr i} {
    if {$value <= [lindex $slews [expr {$i + 1}]]} {
      break
    }
  }
  lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
  lassign [lrange $delays $i [expr {$i + 1}]] d0 d1
  expr {$d0 + ($d1 - $d0) * ($value - $s0) / ($s1 - $s0)}
}
