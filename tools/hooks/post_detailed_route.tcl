# laypnr: repair on extracted wires after detailed routing, routing and
# extracting again after each round. Hold is aimed 11 ps past the 10 ps
# uncertainty, for the specification's +5 ps at sign-off. With an aim of 8 ps
# the sign-off read +5.1 ps on the base with spares (run 024), and an ECO on
# that base moves the ports' reference register and takes up to 2 ps of it
# (run 022). The 15 ps aim of release 1.0 cost about 3,000 buffers on scan
# paths that met hold by 0 to 15 ps without them. Setup keeps 20 ps, since
# the register gates left the range loop at +13.5 ps with 10 (run 018).
repair_routed_timing -setup_margin 20 -hold_margin 11 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
