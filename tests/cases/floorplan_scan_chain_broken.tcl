# Deliberate bad input for the floorplan check: the scan input of one core_clk flop left open, which
# breaks its chain there
# Expect: FAIL: scan flop u_coherence.u_tracker.allocate_held$_DFFE_PP_ is on no chain

set flop [[ord::get_db_block] findInst {u_coherence.u_tracker.allocate_held$_DFFE_PP_}]
[$flop findITerm SI] disconnect
