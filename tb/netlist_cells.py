#!/usr/bin/env python3
"""Cell models under the names that a netlist uses, for a netlist simulation."""

import argparse
import os
import re
from pathlib import Path

from scan_shift import cell_models, fail, kit_models, used_cells

# The kit's flops are tables that update their output at once, so a flop
# behind a clock gate or buffer, clocked a few deltas late, samples data that
# an ungated flop has already changed. The flops are modelled with
# nonblocking assignments instead, which take effect only after every clock
# edge of the time step.
FLOPS = {
    "DFFHQN": ("QN, D, CLK", "D, CLK", "~D"),
    "SDFH": ("QN, D, SE, SI, CLK", "D, SE, SI, CLK", "~(SE ? SI : D)"),
}


def flop_models(modules):
    for name in list(modules):
        match = re.match(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_R$", name)
        if not match:
            continue
        pins, inputs, value = FLOPS[match.group(1)]
        modules[name] = (f"module {name} ({pins});\n  output reg QN;\n  input {inputs};\n\n"
                         f"  always @(posedge CLK) QN <= {value};\nendmodule")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    cells = used_cells(netlist)
    modules, primitives = kit_models(args.models)
    flop_models(modules)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(cell_models(cells, modules, primitives))
    print(f"netlist_cells: {len(cells)} cell types of {netlist}, models in {out}")


if __name__ == "__main__":
    main()
