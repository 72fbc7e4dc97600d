63b6e5b9b1dfe7e67331ce54a32addc7d24a24d0634997c64030ab55791013f7  build/lane_errors/flow/rushlight_ctb_final.def
