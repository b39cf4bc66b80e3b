# laypnr: repair on extracted wires after detailed routing, routing and
# extracting again after each round. Hold is aimed 8 ps past the 10 ps
# uncertainty, for the specification's +5 ps at sign-off: the flow's hold at
# FF has stood within 1 ps of sign-off's since each corner reads its own
# parasitics. The 15 ps aim of release 1.0 cost about 3,000 buffers on scan
# paths that met hold by 0 to 15 ps without them. Setup keeps 20 ps, since
# the register gates left the range loop at +13.5 ps with 10 (run 018).
repair_routed_timing -setup_margin 20 -hold_margin 8 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
