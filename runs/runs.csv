run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,record
fie_tile-synth,fie_tile,synthesis,,,,,,1589,9880,84ce44c,fie_tile-synth.rst
mocoa_fie-synth,mocoa_fie,synthesis,,,,,,43047,14880,84ce44c,fie_tile-synth.rst
fie_tile-placed,fie_tile,placement,0.0426,0,-0.0069,0,,1845,10396,e99749b,fie_tile-placed.rst
fie_tile-scan,fie_tile,placement,-0.3539,-2.8269,-0.0090,0,,1850,10428,418f978,fie_tile-scan.rst
fie_tile-scan-budget,fie_tile,placement,0.0350,0,-0.0090,0,,1847,10405,418f978,fie_tile-scan.rst
mocoa_fie-placed,mocoa_fie,placement,0.0841,0,,0,,,23350,b6f58b8,mocoa_fie-placed.rst
mocoa_fie-scan,mocoa_fie,placement,0.0755,0,,0,,3633,24369,e79ccda,mocoa_fie-scan.rst
mocoa_fie-outline,mocoa_fie,placement,-0.0022,-0.0051,,0,,4934,33334,a7cc7f3,mocoa_fie-outline.rst
fie_tile-routed-first,fie_tile,sign-off,0.0214,0,0.0079,28,0,1941,11076,0d4645b,fie_tile-routed.rst
fie_tile-signoff,fie_tile,sign-off,0.0256,0,0.0110,0,0,1939,11249,d730a2e,fie_tile-signoff.rst
mocoa_fie-cts,mocoa_fie,clock tree,0.0300,0,0.0100,,,5258,33416,c64a94d,mocoa_fie-route.rst
mocoa_fie-route,mocoa_fie,routing,0.0602,0,0.0023,0,0,5295,34749,c64a94d,mocoa_fie-route.rst
mocoa_fie-signoff-first,mocoa_fie,sign-off,0.0097,0,0.0082,0,0,5431,36433,8cb0425,mocoa_fie-signoff.rst
mocoa_fie-signoff,mocoa_fie,sign-off,0.0664,0,0.0022,0,0,5295,34749,0ec0e92,mocoa_fie-signoff.rst
mocoa_fie-signoff-clean,mocoa_fie,sign-off,0.0664,0,0.0022,0,0,5295,34749,e825a00,mocoa_fie-signoff.rst
mocoa_fie-route-hold10,mocoa_fie,routing,0.0461,0,0.0121,0,0,5389,36381,e205a9e,mocoa_fie-route.rst
mocoa_fie-flat,mocoa_fie,flat timing,0.0136,0,0.0116,,,,216365,e205a9e,mocoa_fie-flat.rst
mocoa_fie-signoff-hold10,mocoa_fie,sign-off,0.0548,0,0.0110,0,0,5389,36381,04adb47,mocoa_fie-signoff.rst
fie_tile-signoff-clean-checkout,fie_tile,sign-off,0.0256,0,0.0110,0,0,1924,11249,91b4961,signoff-clean.rst
mocoa_fie-signoff-clean-checkout,mocoa_fie,sign-off,0.0548,0,0.0110,0,0,5389,36381,91b4961,signoff-clean.rst
mocoa_fie-route-leaf-scan,mocoa_fie,routing,0.0258,0,0.0126,0,0,5313,33820,9047792,mocoa_fie-clock.rst
mocoa_fie-signoff-leaf-scan,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5313,33820,9047792,mocoa_fie-clock.rst
mocoa_fie-flat-leaf-scan,mocoa_fie,flat timing,0.0136,0,0.0116,,,,,9047792,mocoa_fie-clock.rst
fie_tile-release-1.0,fie_tile,sign-off,0.0256,0,0.0110,0,0,1924,11249,52ec239,release-1.0.rst
mocoa_fie-release-1.0,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5313,33820,52ec239,release-1.0.rst
fie_tile-release-1.0.1,fie_tile,sign-off,0.0256,0,0.0110,0,0,1924,11249,c14a67b,release-1.0.1.rst
mocoa_fie-release-1.0.1,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5313,33820,c14a67b,release-1.0.1.rst
mocoa_fie-eco-1.1,mocoa_fie,eco,0.0258,0,0.0126,0,0,5388,34441,f04e4b7,mocoa_fie-eco.rst
fie_tile-release-1.1,fie_tile,sign-off,0.0256,0,0.0110,0,0,1924,11249,6a83e9f,release-1.1.rst
mocoa_fie-release-1.1,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5388,34441,6a83e9f,release-1.1.rst
fie_tile-spares-1.2,fie_tile,eco,0.0242,0,0.0110,0,0,1943,11409,23220d0,spares-1.2.rst
mocoa_fie-spares-1.2,mocoa_fie,eco,0.0259,0,0.0126,6,0,5478,35302,23220d0,spares-1.2.rst
fie_tile-release-1.2,fie_tile,sign-off,0.0242,0,0.0110,0,0,1943,11409,23220d0,release-1.2.rst
mocoa_fie-release-1.2,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5478,35302,23220d0,release-1.2.rst
mocoa_fie-metal-1.2.1,mocoa_fie,eco,0.0258,0,0.0126,0,0,5478,35302,a8b9f7f,metal-1.2.1.rst
mocoa_fie-metal-signoff-1.2.1,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5478,35302,a8b9f7f,metal-1.2.1.rst
fie_tile-release-1.2.1,fie_tile,sign-off,0.0242,0,0.0110,0,0,1943,11409,1512d01,release-1.2.1.rst
mocoa_fie-release-1.2.1,mocoa_fie,sign-off,0.0324,0,0.0119,0,0,5478,35302,1512d01,release-1.2.1.rst
fie_tile-study-2.0,fie_tile,placement,0.0143,0,,,,,,b1c6dac,grade-2.0-study.rst
mocoa_fie-study-2.0,mocoa_fie,clock tree,-0.0209,,,,,,,b1c6dac,grade-2.0-study.rst
fie_tile-signoff-2.0,fie_tile,sign-off,0.0187,0,0.0112,0,0,1977,11812,d544fec,grade-2.0-layouts.rst
mocoa_fie-signoff-2.0,mocoa_fie,sign-off,0.0071,0,0.0112,0,0,5371,35155,d544fec,grade-2.0-layouts.rst
fie_tile-clean-2.0,fie_tile,sign-off,0.0187,0,0.0112,0,0,1977,11812,751f9a0,grade-2.0-clean.rst
mocoa_fie-clean-2.0,mocoa_fie,sign-off,0.0071,0,0.0112,0,0,5371,35155,751f9a0,grade-2.0-clean.rst
fie_tile-release-2.0,fie_tile,sign-off,0.0187,0,0.0112,0,0,1977,11812,9b4d90f,release-2.0.rst
mocoa_fie-release-2.0,mocoa_fie,sign-off,0.0071,0,0.0112,0,0,5371,35155,9b4d90f,release-2.0.rst
fie_tile-2.1-first-gates,fie_tile,global route,-0.0113,,0.0122,0,,,,uncommitted,power-2.1-layouts.rst
fie_tile-2.1-no-dual-drive-gates,fie_tile,global route,0.0012,0,0.0122,0,,,,uncommitted,power-2.1-layouts.rst
fie_tile-2.1-output-ungated,fie_tile,global route,-0.0094,,0.0124,0,,,,uncommitted,power-2.1-layouts.rst
fie_tile-2.1-split-gates,fie_tile,global route,0.0126,0,0.0126,0,,,,uncommitted,power-2.1-layouts.rst
fie_tile-2.1,fie_tile,sign-off,0.0123,0,0.0115,0,0,1997,12077,6431031,power-2.1-layouts.rst
mocoa_fie-2.1-top-holds-trial,mocoa_fie,route,-0.0158,,0.0054,0,,,,uncommitted,power-2.1-layouts.rst
mocoa_fie-2.1-tree-of-2.0,mocoa_fie,sign-off,0.0043,0,0.0105,0,0,5556,,uncommitted,power-2.1-layouts.rst
mocoa_fie-2.1,mocoa_fie,sign-off,0.0022,0,0.0106,0,0,4715,32293,ec2c6a2,power-2.1-layouts.rst
fie_tile-release-2.1-first,fie_tile,sign-off,0.0123,0,0.0115,0,0,1997,12077,9413b7e,release-2.1-first.rst
mocoa_fie-release-2.1-first,mocoa_fie,sign-off,0.0022,0,0.0106,0,0,4715,32293,9413b7e,release-2.1-first.rst
mocoa_fie-2.1-mask-new-layout,mocoa_fie,sign-off,-0.0137,,0.0121,,,,,uncommitted,fixes-2.1.rst
mocoa_fie-2.1-mask-firm,mocoa_fie,sign-off,0.0460,0,0.0118,,,,,uncommitted,fixes-2.1.rst
mocoa_fie-2.1-mask-firm-new-plan,mocoa_fie,sign-off,0.0218,0,0.0112,,,,,uncommitted,fixes-2.1.rst
mocoa_fie-2.1-mask-free-new-plan,mocoa_fie,route,-0.0224,,0.0121,,,,,uncommitted,fixes-2.1.rst
mocoa_fie-2.1-mask-firm-stacked,mocoa_fie,route,0.0168,0,0.0122,,,,,uncommitted,fixes-2.1.rst
mocoa_fie-2.1-eco,mocoa_fie,sign-off,0.0022,0,0.0106,0,0,4715,32289,0f934b7,fixes-2.1.rst
fie_tile-release-2.1,fie_tile,sign-off,0.0123,0,0.0115,0,0,1997,12077,2724cf9,release-2.1.rst
mocoa_fie-release-2.1,mocoa_fie,sign-off,0.0022,0,0.0106,0,0,4715,32289,2724cf9,release-2.1.rst
fie_tile-release-2.1-handoff,fie_tile,sign-off,0.0123,0,0.0115,0,0,1997,12077,3090fdf,handoff-2.1.rst
mocoa_fie-release-2.1-handoff,mocoa_fie,sign-off,0.0022,0,0.0106,0,0,4715,32289,3090fdf,handoff-2.1.rst
