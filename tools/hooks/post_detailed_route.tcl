# laypnr: repair on extracted wires after detailed routing, routing and
# extracting again after each round. Hold is aimed 15 ps past the 10 ps
# uncertainty: the flow's hold at FF has stood within 1 ps of sign-off's
# since each corner reads its own parasitics, and a block's hold reads 4 to
# 6 ps worse in flat timing at the parent. A 25 ps aim cost 8 ps of setup and
# 10,000 hold buffers on the layout with M2 rails. Setup keeps 10 ps.
repair_routed_timing -setup_margin 10 -hold_margin 15 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
