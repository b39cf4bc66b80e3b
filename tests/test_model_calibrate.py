"""Raising a timing model's optimistic setup and hold tables to the block's own timing."""

import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "flow" / "model_calibrate.py"
sys.path.insert(0, str(REPOSITORY / "flow"))

from model_calibrate import CalibrationError, calibrate, read_timing  # noqa: E402

TABLE = """ values("{a},{b},1.5",\\
 "{c},2.5,3.5",\\
 "4,5,6");"""


def check(kind, rise, fall, related="clk", template="template_1"):
    return f"""      timing() {{
        related_pin : "{related}";
        timing_type : {kind};
        rise_constraint({template}) {{
{TABLE.format(a=rise, b=rise + 1, c=rise + 2)}
        }}
        fall_constraint({template}) {{
{TABLE.format(a=fall, b=fall + 1, c=fall + 2)}
        }}
      }}
"""


def model(data_arcs, template_index='"0,10,20"'):
    return f"""library(block_SS) {{
  time_unit : "1ps";
  lu_table_template(template_1) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1({template_index});
    index_2("0,10,20");
  }}
  cell(block) {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        related_pin : "clk";
        timing_type : min_pulse_width;
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
      }}
    }}
    bus("data") {{
      pin("data[0]") {{
        direction : input;
{data_arcs}
      }}
    }}
    pin("out") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
      }}
    }}
  }}
}}
"""


ARCS = check("setup_rising", -10.86, -18.22) + check("hold_rising", 330.96, 334.32)
TIMING = """# port clock check edge value_ps
data[0] clk setup rise -2.4330
data[0] clk setup fall -18.3000
data[0] clk hold rise 330.9645
data[0] clk hold fall 336.0000
data[0] ring_clk setup rise none
data[0] ring_clk setup fall none
data[0] ring_clk hold rise none
data[0] ring_clk hold fall none
"""


def timing_file(tmp_path, text=TIMING):
    path = tmp_path / "ports.tsv"
    path.write_text(text)
    return read_timing(path)


def values(text, port_kind, edge):
    """The rows of one table as lists of floats, found by timing type and edge."""
    start = text.index(f"timing_type : {port_kind};")
    start = text.index(f"{edge}_constraint", start)
    body = text[text.index("values(", start):text.index(");", start)]
    return [[float(value) for value in row.split(",")] for row in body.split('"')[1::2]]


def test_raises_only_tables_below_the_block(tmp_path):
    text, rows = calibrate(model(ARCS), timing_file(tmp_path))
    # setup rise lay 8.4270 ps below: every entry moves by it
    assert values(text, "setup_rising", "rise")[0] == pytest.approx([-2.43, -1.43, 1.5 + 8.427], abs=0.006)
    assert values(text, "setup_rising", "rise")[2] == pytest.approx([4 + 8.427, 5 + 8.427, 6 + 8.427], abs=0.006)
    # setup fall lay above the block (-18.22 against -18.30): left as written
    assert values(text, "setup_rising", "fall") == values(model(ARCS), "setup_rising", "fall")
    # hold rise within 0.01 ps: left; hold fall 1.68 ps below: raised
    assert values(text, "hold_rising", "rise") == values(model(ARCS), "hold_rising", "rise")
    assert values(text, "hold_rising", "fall")[0][0] == pytest.approx(336.0, abs=0.006)
    raised = {(row[2], row[3]): row[6] for row in rows}
    assert raised == pytest.approx({("setup", "rise"): 8.427, ("setup", "fall"): 0.0, ("hold", "rise"): 0.0,
                                    ("hold", "fall"): 1.68})
    # nothing else changes
    assert text.count("\n") == model(ARCS).count("\n")
    assert "min_pulse_width" in text and "rising_edge" in text


def test_main_writes_model_and_report(tmp_path):
    (tmp_path / "model.lib").write_text(model(ARCS))
    (tmp_path / "ports.tsv").write_text(TIMING)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "model.lib"), str(tmp_path / "ports.tsv"),
                             "--out", str(tmp_path / "out.lib"), "--report", str(tmp_path / "out.rpt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "2 of 4 setup and hold tables raised, largest 8.43 ps" in result.stdout
    assert (tmp_path / "out.lib").read_text().startswith("/* Setup and hold tables raised")
    assert "data[0] clk setup rise -10.86 -2.43 8.43" in (tmp_path / "out.rpt").read_text()


@pytest.mark.parametrize("arcs, timing, message", [
    (ARCS, TIMING.replace("-2.4330", "-2.4x"), "unreadable timing line"),
    (ARCS, TIMING + "data[0] clk setup rise 1.0\n", "given twice"),
    (ARCS, TIMING.replace("data[0] clk hold fall 336.0000\n", ""), "no timing line for clk hold fall"),
    (ARCS, TIMING.replace("data[0] ring_clk setup rise none", "data[0] ring_clk setup rise 5.0"),
     "timed checks without a model arc"),
    (check("setup_rising", -10.86, -18.22), TIMING, "timed checks without a model arc"),
    (ARCS.replace("setup_rising", "recovery_rising"), TIMING, "timing type recovery_rising is not handled"),
    (ARCS.replace('        related_pin : "clk";\n', "", 1), TIMING, "setup_rising without related_pin"),
    (ARCS.replace("fall_constraint", "rise_constraint", 1), TIMING, "rise_constraint tables"),
    (ARCS.replace("template_1", "template_9", 1), TIMING, "does not start at zero slew"),
    (ARCS.replace('values("-10.86', 'values("x', 1), TIMING, "first value cannot be read"),
])
def test_fails_on_what_it_cannot_read(tmp_path, arcs, timing, message):
    with pytest.raises(CalibrationError, match=message):
        calibrate(model(arcs), timing_file(tmp_path, timing))


def test_fails_on_a_template_off_zero(tmp_path):
    with pytest.raises(CalibrationError, match="does not start at zero slew"):
        calibrate(model(ARCS, template_index='"5,10,20"'), timing_file(tmp_path))


def test_main_fails_without_output(tmp_path):
    (tmp_path / "model.lib").write_text(model(ARCS))
    (tmp_path / "ports.tsv").write_text(TIMING.replace("data[0] clk hold rise 330.9645\n", ""))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "model.lib"), str(tmp_path / "ports.tsv"),
                             "--out", str(tmp_path / "out.lib"), "--report", str(tmp_path / "out.rpt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no timing line for clk hold rise" in result.stderr
    assert not (tmp_path / "out.lib").exists()
