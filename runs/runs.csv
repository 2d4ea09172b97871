run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
fie_tile-synth,fie_tile,synthesis,,,,,,1589,9880,fie_tile-synth.rst
mocoa_fie-synth,mocoa_fie,synthesis,,,,,,43047,14880,fie_tile-synth.rst
fie_tile-placed,fie_tile,placement,0.0426,0,-0.0069,0,,1845,10396,fie_tile-placed.rst
fie_tile-scan,fie_tile,placement,-0.3539,-2.8269,-0.0090,0,,1850,10428,fie_tile-scan.rst
fie_tile-scan-budget,fie_tile,placement,0.0350,0,-0.0090,0,,1847,10405,fie_tile-scan.rst
mocoa_fie-placed,mocoa_fie,placement,0.0841,0,,0,,,23350,mocoa_fie-placed.rst
mocoa_fie-scan,mocoa_fie,placement,0.0755,0,,0,,3633,24369,mocoa_fie-scan.rst
mocoa_fie-outline,mocoa_fie,placement,-0.0022,-0.0051,,0,,4934,33334,mocoa_fie-outline.rst
fie_tile-routed-first,fie_tile,sign-off,0.0214,0,0.0079,28,0,1941,11076,fie_tile-routed.rst
fie_tile-signoff,fie_tile,sign-off,0.0256,0,0.0110,0,0,1939,11249,fie_tile-signoff.rst
mocoa_fie-cts,mocoa_fie,clock tree,0.0300,0,0.0100,,,5258,33416,mocoa_fie-route.rst
mocoa_fie-route,mocoa_fie,routing,0.0602,0,0.0023,0,0,5295,34749,mocoa_fie-route.rst
mocoa_fie-signoff-first,mocoa_fie,sign-off,0.0097,0,0.0082,0,0,5431,36433,mocoa_fie-signoff.rst
mocoa_fie-signoff,mocoa_fie,sign-off,0.0664,0,0.0022,0,0,5295,34749,mocoa_fie-signoff.rst
