# Detailed route and antenna check

source flow/common/platform.tcl
source flow/fie_tile/settings.tcl

read_db $::env(FIE_TILE_BUILD)/8_global_route.odb
set reports $::env(FIE_TILE_BUILD)/reports

# Route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/route_drc.rpt
check_placement

# Antennas
# The kit's LEF has no antenna rules, so the check can only find nothing. It stays, so that a platform
# with rules stops here.
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations"
}

write_db $::env(FIE_TILE_BUILD)/9_route.odb
write_def $::env(FIE_TILE_BUILD)/9_route.def
