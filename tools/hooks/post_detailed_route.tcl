# laypnr: repair on extracted wires after detailed routing, routing and
# extracting again after each round. The global-route estimate left hold at
# the SRAM data pins about 50 ps short once the wires were extracted, and a
# 10 ps margin here still left input ports 10 ps short at sign-off's FF
# corner, so the margin is 25 ps.
repair_routed_timing -setup_margin 0 -hold_margin 25 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
