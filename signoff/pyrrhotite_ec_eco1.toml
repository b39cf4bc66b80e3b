include = ["signoff/pyrrhotite_ec_eco1.limits.toml", "signoff/pyrrhotite_ec.bumps.toml",
           "signoff/pyrrhotite_ec_eco1.frozen.toml"]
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
# backdoor writes from the bench through the package ahead of it.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/sram_backdoor.sv", "build/eco/src/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/sim/fakeram7_256x256.sv"]

# Scan is stitched after placement of the released block and kept by the ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement; the ECO adds no register"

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

# Size of the ECO, set from the cone comparison before the first complete
# ECO run: 2,813 cells in the new cones and 1,786 released cells left dead,
# with half as many again for repair buffers
[[goal]]
figure = "cells_added"
max = 5000

[[goal]]
figure = "cells_removed"
max = 2000

[[goal]]
figure = "cells_resized"
max = 500

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 10000
