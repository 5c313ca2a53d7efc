# The outputs of top chains 70 and 71 swapped at their ports.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set first [$block findBTerm {scan_out[70]}]
set second [$block findBTerm {scan_out[71]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(BAD_DB)
