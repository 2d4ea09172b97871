# Chains 2 and 3 of the tile cross halfway: their 161st flops trade scan inputs, so both keep 320 flops
set first [[lindex [dict get $chain_flops 2] 160] findITerm SI]
set second [[lindex [dict get $chain_flops 3] 160] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
