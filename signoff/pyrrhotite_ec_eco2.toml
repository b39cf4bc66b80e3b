include = ["signoff/pyrrhotite_ec_eco2.limits.toml", "signoff/pyrrhotite_ec.bumps.toml",
           "signoff/pyrrhotite_ec_eco2.spares.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/pyrrhotite_ec.v"
def = "build/eco/final/pyrrhotite_ec.def"
gds = "build/eco/final/pyrrhotite_ec.gds"

# Modes, each from the one constraints file; SIGNOFF_MODE selects the case analysis
[[mode]]
name = "func"
sdc = ["constraints/pyrrhotite_ec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyrrhotite_ec.sdc"]

# Macros, with the patched copy's simulation models. The 256x64 model takes
# backdoor writes from the bench through the package ahead of it, and counts
# its accesses for the counts-off tests.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/sram_backdoor.sv", "build/eco/src/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/sim/fakeram7_256x256.sv"]

# Scan is stitched after placement of the base block and kept by the ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

# Clock-domain crossings of the configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack", "u_config.cfg_wanted", "u_ring.cfg_req"]
reason = "the four-phase handshake between the ring and the core; each control bit enters the other domain through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.committed"]
to = ["u_config.cfg_mode", "u_config.cfg_tile_setup", "u_config.enable_target"]
reason = "the committed registers change only at the ring's copy, before it raises its request, and stay stable until the acknowledge returns; the core captures them only on its synchronised request"

# The base's goals on the sign-off's own figures. Power rests on the macros'
# typical-only views and the stated access power, so these three are
# estimates. The stated access power is 2 mW for each of the 40 256x64 macros
# and 6 mW for each of the two 256x256 macros, 92 mW in all.
[[goal]]
figure = "power_mw"
max = 180

[[goal]]
figure = "macro_liberty_power_mw"
value = "macro_power_mw - 92.0"
max = 50

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 36

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# A metal-only change: no cell added, removed, moved or resized, and few
# nets rerouted. The new logic needs about 50 nets, and the clock leaves,
# scan links and tie nets that it touches about as many again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
