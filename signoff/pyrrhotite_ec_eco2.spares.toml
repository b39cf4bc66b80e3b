# Written by flow/eco_assign.py from the ECO's spare assignment; make eco-config
# copies it into signoff/, and make eco-gate fails while the two differ.

[frozen]
start = "build/final/pyrrhotite_ec.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 2 is a metal-only change on the base's routed database: spares are reused in place and only the touched nets are routed"

# u_ring.committed[6] is spare_r01c02_flop1 and u_config.cfg_mode[6] is spare_r02c02_flop1
[[crossing]]
scheme = "qualified"
from = ["spare_r01c02_flop1"]
to = ["spare_r02c02_flop1"]
reason = "committed bit 6 on a reused spare flop changes only at the ring's move into its committed registers, like the other committed bits, and the core's copy of it, another reused flop, captures it only on its synchronised request"
