"""The spare-cell report on a small layout written here: a passing base and ECO, and the faults it must catch."""

import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "flow" / "spare_report.py"
UNITS = 1000

# master: width in um, pins as (name, direction, use)
MASTERS = {
    "SDFHx1_ASAP7_75t_L": (1.296, [("D", "INPUT", "SIGNAL"), ("SI", "INPUT", "SIGNAL"), ("SE", "INPUT", "SIGNAL"),
                                   ("CLK", "INPUT", "CLOCK"), ("QN", "OUTPUT", "SIGNAL")]),
    "NAND2xp5_ASAP7_75t_R": (0.162, [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "NOR2xp67_ASAP7_75t_R": (0.270, [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "INVx1_ASAP7_75t_R": (0.162, [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "AO22x1_ASAP7_75t_R": (0.432, [("A1", "INPUT", "SIGNAL"), ("A2", "INPUT", "SIGNAL"), ("B1", "INPUT", "SIGNAL"),
                                   ("B2", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "AOI21xp5_ASAP7_75t_R": (0.216, [("A1", "INPUT", "SIGNAL"), ("A2", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                     ("Y", "OUTPUT", "SIGNAL")]),
    "OAI21xp5_ASAP7_75t_R": (0.216, [("A1", "INPUT", "SIGNAL"), ("A2", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                     ("Y", "OUTPUT", "SIGNAL")]),
    "XOR2xp5_ASAP7_75t_R": (0.486, [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "BUFx4_ASAP7_75t_R": (0.378, [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "HB1xp67_ASAP7_75t_R": (0.216, [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "TIELOx1_ASAP7_75t_R": (0.162, [("L", "OUTPUT", "SIGNAL")]),
    "ICGx1_ASAP7_75t_R": (1.026, [("ENA", "INPUT", "SIGNAL"), ("SE", "INPUT", "SIGNAL"), ("CLK", "INPUT", "CLOCK"),
                                  ("GCLK", "OUTPUT", "SIGNAL")]),
}
GROUP = [("flop0", "SDFHx1_ASAP7_75t_L"), ("flop1", "SDFHx1_ASAP7_75t_L"), ("nand0", "NAND2xp5_ASAP7_75t_R"),
         ("nand1", "NAND2xp5_ASAP7_75t_R"), ("nor0", "NOR2xp67_ASAP7_75t_R"), ("nor1", "NOR2xp67_ASAP7_75t_R"),
         ("inv0", "INVx1_ASAP7_75t_R"), ("inv1", "INVx1_ASAP7_75t_R"), ("ao0", "AO22x1_ASAP7_75t_R"),
         ("aoi0", "AOI21xp5_ASAP7_75t_R"), ("oai0", "OAI21xp5_ASAP7_75t_R"), ("xor0", "XOR2xp5_ASAP7_75t_R"),
         ("buf0", "BUFx4_ASAP7_75t_R"), ("buf1", "BUFx4_ASAP7_75t_R"), ("delay0", "HB1xp67_ASAP7_75t_R"),
         ("tie0", "TIELOx1_ASAP7_75t_R")]

# six groups on a 30 um grid over a 90 by 54 um core, and the registers of each region between them
GROUPS = {f"r{row:02d}c{column:02d}": (15 + 30 * column, 13.5 + 27 * row) for row in range(2) for column in range(3)}
REGISTERS = {
    "gen_lane\\[0\\].u_lane.state\\[0\\]$_SDFFE_PP0P_": (30.0, 27.0, "lane"),
    "gen_lane\\[0\\].u_lane.u_counts.clearing$_SDFFE_PP0P_": (60.0, 27.0, "lane"),
    "u_config.cfg_mode\\[0\\]$_DFFE_PP_": (30.0, 21.6, "root"),
    "u_ring.chain\\[0\\]$_SDFFE_PP0P_": (31.0, 21.6, "ring"),
}


def write_lef(path):
    lines = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t"]
    for master, (width, pins) in MASTERS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 0.270 ;", "  SITE asap7sc7p5t ;"]
        for name, direction, use in pins:
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {name}"]
        lines.append(f"END {master}")
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def spare_pins(master):
    return [name for name, direction, _ in MASTERS[master][1] if direction == "INPUT"]


def write_def(path, drop_group=None, rewire=None, rename=None):
    """A placed design; rewire maps (instance, pin) to another net, rename maps an instance to a new name."""
    rewire = rewire or {}
    rename = rename or {}
    components = []
    nets = {}

    def connect(net, inst, pin):
        net = rewire.get((inst, pin), net)
        if net is not None:
            nets.setdefault(net, []).append((rename.get(inst, inst), pin))

    for group, (x, y) in GROUPS.items():
        if group == drop_group:
            continue
        for index, (member, master) in enumerate(GROUP):
            inst = f"spare_{group}_{member}"
            place_x = round((x - 4 + 1.62 * (index % 6)) * UNITS / 54) * 54
            place_y = round((y - 0.27 + 0.27 * (index // 6)) * UNITS / 270) * 270
            components.append((inst, master, place_x, place_y))
            for pin in spare_pins(master):
                connect(f"spare_{group}_tie", inst, pin)
            connect(f"spare_{group}_tie" if member == "tie0" else None, inst, MASTERS[master][1][-1][0])

    # clock trees: clk through a buffer to the root registers and through a clock gate to the lane's
    components.append(("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 45000, 27000))
    components.append(("gen_lane\\[0\\].u_clock_gate.u_icg", "ICGx1_ASAP7_75t_R", 45000, 27270))
    connect("clk", "PIN", "clk")
    connect("clk", "clkbuf_0_clk", "A")
    connect("clknet_0_clk", "clkbuf_0_clk", "Y")
    connect("clknet_0_clk", "gen_lane\\[0\\].u_clock_gate.u_icg", "CLK")
    connect("lane_clk", "gen_lane\\[0\\].u_clock_gate.u_icg", "GCLK")
    connect("ring_clk", "PIN", "ring_clk")
    for inst, (x, y, tree) in REGISTERS.items():
        components.append((inst, "SDFHx1_ASAP7_75t_L", round(x * UNITS / 54) * 54, round(y * UNITS / 270) * 270))
        connect({"lane": "lane_clk", "root": "clknet_0_clk", "ring": "ring_clk"}[tree], inst, "CLK")
        connect("n1", inst, "D")
        connect(f"{inst}_q", inst, "QN")
    connect("n1", "PIN", "data_in")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 90000 54000 ) ;"]
    for row in range(200):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * 270} {'FS' if row % 2 else 'N'} DO 1666 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for inst, master, x, y in components:
        lines.append(f"    - {rename.get(inst, inst)} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "PINS 3 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;",
              "    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;",
              "    - data_in + NET n1 + DIRECTION INPUT + USE SIGNAL ;", "END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 100 200 ) ( 300 * ) ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run_report(tmp_path, *options, **layout):
    write_lef(tmp_path / "cells.lef")
    write_def(tmp_path / "small.def", **layout)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "small.def"),
                             "--lef", str(tmp_path / "cells.lef"), *options],
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    return result.returncode, lines


def test_base_passes(tmp_path):
    status, lines = run_report(tmp_path)
    assert status == 0, "\n".join(lines)
    assert lines[-1].startswith("spare_report: PASS 6 groups, 96 spare cells")
    assert any("gen_lane[0].u_clock_gate.u_icg" in line for line in lines)


def test_removed_group_fails_the_reach(tmp_path):
    status, lines = run_report(tmp_path, drop_group="r00c01")
    assert status == 1
    assert lines[-1].startswith("spare_report: FAIL")
    assert any(line.startswith("FAIL flop: the site at") for line in lines)


def test_half_tied_spare_fails(tmp_path):
    status, lines = run_report(tmp_path, "--eco", rewire={("spare_r00c01_nand0", "A"): "n1",
                                                          ("spare_r00c01_nand0", "Y"): "n2"})
    assert status == 1
    assert "FAIL spare_r00c01_nand0: inputs B tied and A on logic" in lines
    assert lines[-1].startswith("spare_report: FAIL")


def test_reused_spare_passes_in_an_eco(tmp_path):
    reused = {("spare_r00c01_nand0", "A"): "n1", ("spare_r00c01_nand0", "B"): "n1",
              ("spare_r00c01_nand0", "Y"): "n3", ("u_config.cfg_mode\\[0\\]$_DFFE_PP_", "D"): "n3"}
    status, lines = run_report(tmp_path, "--eco", rewire=reused)
    assert status == 0, "\n".join(lines)
    assert any(line.split()[:1] == ["spare_r00c01_nand0"] and "A=n1" in line for line in lines)

    status, lines = run_report(tmp_path, rewire=reused)
    assert status == 1


def test_spare_on_another_groups_tie_fails(tmp_path):
    status, lines = run_report(tmp_path, "--eco", rewire={("spare_r00c01_inv0", "A"): "spare_r00c00_tie"})
    assert status == 1
    assert any("spare_r00c01_inv0: input A off its own tie net" in line for line in lines)


def test_bad_names_and_no_spares_fail(tmp_path):
    status, lines = run_report(tmp_path, rename={"spare_r01c02_xor0": "spare_r01c02_mux0"})
    assert status == 1
    assert "FAIL spare name not understood: spare_r01c02_mux0" in lines
    assert "FAIL group r01c02 misses xor0" in lines

    status, lines = run_report(tmp_path, rename={f"spare_{group}_{member}": f"keep_{group}_{member}"
                                                 for group in GROUPS for member, _ in GROUP})
    assert status == 1
    assert lines[-1].startswith("spare_report: FAIL could not run: no spare cell")


def test_cut_def_fails(tmp_path):
    write_lef(tmp_path / "cells.lef")
    write_def(tmp_path / "small.def")
    text = (tmp_path / "small.def").read_text()
    (tmp_path / "cut.def").write_text(text[:text.index("END NETS")])
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "cut.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("spare_report: FAIL could not run")
