# Deliberate bad input for the kind check of make cell-kinds: one buffer under a name that neither the
# flow, the project's scripts nor an ECO gives, as a repair step with a new naming scheme would add.
# Expect: fits no kind

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "case: no BUFx2_ASAP7_75t_L in the libraries"
}
set buffer [odb::dbInst_create $block $master "case_buffer"]
$buffer setLocation 0 0
$buffer setPlacementStatus PLACED
