# Deliberate bad input for the release goals of make cell-kinds: 2,500 hold buffers strung between the
# output buffers of tx_data0[0], tx_data1[0], tx_data2[0] and tx_data3[0] and their ports, 625 a port,
# as a hold repair that pads transmit outputs would. Placed cells, hold buffers and hold buffers on
# transmit outputs all go over their goals.
# Expect: cell kinds: 3 of 3 release goals missed

set block [ord::get_db_block]
set master ""
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]} [$inst getName]]} {
    set master [$inst getMaster]
    break
  }
}
if {$master eq ""} {
  error "case: the database has no hold buffer to copy"
}
foreach lane {0 1 2 3} {
  set port [$block findBTerm "tx_data${lane}\[0\]"]
  set net [$port getNet]
  for {set i 0} {$i < 625} {incr i} {
    set buffer [odb::dbInst_create $block $master "hold0case_tx${lane}_$i"]
    set next [odb::dbNet_create $block "hold0case_tx${lane}_net$i"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  $port connect $net
}
