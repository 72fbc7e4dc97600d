dddc94da0722bc0188b882d4ffaeda8231da5251cc0a7738b3edd23751a79894  build/lane_restart/flow/rushlight_ctb_final.def
