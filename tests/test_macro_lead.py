"""The macro lead verdict on small session tables: a clean block, the open row and what it must not cover."""

import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "flow" / "macro_lead.py"
sys.path.insert(0, str(REPOSITORY / "flow"))

import macro_lead  # noqa: E402
COLUMNS = ["macro", "clock_early", "clock_late", "feed_registers", "feed_other", "feed_early", "feed_late", "lead_in",
           "capture_registers", "capture_other", "capture_late", "lead_out", "input_slack", "input_slack_unbuffered",
           "clock_to_output_min", "input_wire_min", "input_path_min", "input_hold", "input_credit", "read_slack",
           "read_clock_to_output", "read_path_min", "read_hold", "read_credit", "gate", "gate_setup", "gate_hold"]
MACROS = [f"gen_lane\\[{lane}\\].u_table.u_macro" for lane in range(6)]

# two macros above 112 ps at SS, the largest by 130.9 ps, as the open row states
LEADS = {"SS": [70.2, 84.5, 96.0, 108.3, 121.4, 130.9], "FF": [31.9, 40.6, 48.2, 55.0, 61.7, 67.4]}
ROW = ("macro_lead  2 of 6 macros lead their feeding registers by more than 112 ps at SS, largest 130.9 ps "
       "(lane 5); every lead at FF lies in the window\n")
OTHER_ROWS = "pyrrhotite_ec:record:cell_area_um2  the spare cells add to the cell area\n"


def write_sessions(folder, changes=None):
    """Session tables at SS and FF; changes maps (corner, macro index) to columns and their values."""
    changes = changes or {}
    folder.mkdir(exist_ok=True)
    for corner, leads in LEADS.items():
        lines = [f"# corner {corner}", "\t".join(COLUMNS)]
        for index, (macro, lead) in enumerate(zip(MACROS, leads)):
            row = {column: "12.000" for column in COLUMNS}
            row.update(macro=macro, feed_registers="64", feed_other="0", capture_registers="64", capture_other="0",
                       lead_in=f"{lead:.3f}", lead_out=f"{lead + 6:.3f}", clock_early="180.000",
                       clock_late="190.000", gate=macro.replace("u_macro", "u_gate.u_icg"), gate_setup="420.000",
                       gate_hold="35.000", read_clock_to_output="196.200", read_path_min="23.200")
            row.update(changes.get((corner, index), {}))
            lines.append("\t".join(row[column] for column in COLUMNS))
        lines.append(f"# macros {len(leads)} seconds 3")
        (folder / f"{corner}.tsv").write_text("\n".join(lines) + "\n")


def run_check(tmp_path, pending, changes=None):
    write_sessions(tmp_path / "sessions", changes)
    (tmp_path / "pending").write_text(pending)
    (tmp_path / "final").mkdir(exist_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--sessions", str(tmp_path / "sessions"),
                             "--final", str(tmp_path / "final"), "--corners", "SS", "FF",
                             "--pending", str(tmp_path / "pending")], capture_output=True, text=True, timeout=60)
    lines = result.stdout.splitlines()
    verdict = next((line for line in lines if line.startswith("macro_lead ")), "")
    return result.returncode, verdict, lines


def in_window(corner="SS"):
    return {(corner, 4): {"lead_in": "101.000"}, (corner, 5): {"lead_in": "104.000"}}


def test_block_in_the_window_passes(tmp_path):
    status, verdict, lines = run_check(tmp_path, OTHER_ROWS, in_window())
    assert status == 0, "\n".join(lines)
    assert verdict.split()[1] == "pass"
    assert lines[-1] == "macro_lead: PASS"
    assert (tmp_path / "final" / "macro_lead.rst").read_text().startswith("Macro clock lead at SS")


def test_listed_miss_stays_pending(tmp_path):
    status, verdict, lines = run_check(tmp_path, OTHER_ROWS + ROW)
    assert status == 0, "\n".join(lines)
    assert verdict.split()[1] == "pending"
    assert lines[-1] == "macro_lead: PASS"


def test_fewer_and_smaller_leads_stay_pending(tmp_path):
    # the row's figure is compared at its own precision
    status, verdict, lines = run_check(tmp_path, ROW, {("SS", 4): {"lead_in": "100.000"},
                                                       ("SS", 5): {"lead_in": "130.940"}})
    assert status == 0, "\n".join(lines)
    assert verdict.split()[1] == "pending"


def test_miss_without_its_row_fails(tmp_path):
    status, verdict, lines = run_check(tmp_path, OTHER_ROWS)
    assert status == 1
    assert verdict.split()[1] == "FAIL"


def test_listed_row_that_passes_fails(tmp_path):
    status, verdict, lines = run_check(tmp_path, ROW, in_window())
    assert status == 1
    assert "remove the row" in verdict
    assert lines[-1] == "macro_lead: FAIL"


@pytest.mark.parametrize("changes, reason", [
    ({("SS", 3): {"lead_in": "112.400"}}, "3 macros above 112 ps at SS, the row lists 2"),
    ({("SS", 5): {"lead_in": "131.000"}}, "leads by 131.0 ps at SS, the row allows up to 130.9 ps"),
    ({("FF", 0): {"lead_in": "26.000"}}, "lead_in below the window (FF"),
    ({("SS", 0): {"lead_in": "22.500"}}, "lead_in below the window (SS"),
    ({("FF", 5): {"lead_in": "113.000"}}, "lead_in above the window (FF"),
    ({("SS", 2): {"lead_in": "-"}}, "no feeding register (SS"),
    ({("SS", 1): {"gate": "-", "gate_setup": "-", "gate_hold": "-"}}, "no clock gate at the clock pin (SS"),
    ({("FF", 1): {"gate_hold": "-0.800"}}, "clock gate enable hold slack negative (FF"),
    ({("SS", 3): {"gate_setup": "-2.100"}}, "clock gate enable setup slack negative (SS"),
], ids=["more_macros", "larger_lead", "below_at_FF", "below_at_SS", "above_at_FF", "no_register", "no_gate",
        "enable_hold", "enable_setup"])
def test_fault_beyond_the_row_fails(tmp_path, changes, reason):
    status, verdict, lines = run_check(tmp_path, OTHER_ROWS + ROW, changes)
    assert status == 1, "\n".join(lines)
    assert verdict.split()[1] == "FAIL"
    assert lines[-1] == "macro_lead: FAIL"
    assert any(reason in line for line in lines), "\n".join(lines)


@pytest.mark.parametrize("row", [
    "macro_lead  two macros lead their feeding registers by more than the window at SS\n",
    "macro_lead  2 of 6 macros lead their feeding registers by more than 112 ps at SS (lane 5)\n",
    "macro_lead\n",
    ROW.replace("112 ps", "120 ps"),
    ROW.replace("of 6", "of 42"),
    ROW.replace("at SS", "at TT"),
], ids=["words", "no_largest", "no_text", "other_bound", "other_count", "other_corner"])
def test_row_not_matching_the_check_fails(tmp_path, row):
    status, verdict, lines = run_check(tmp_path, OTHER_ROWS + row)
    assert status == 1, "\n".join(lines)
    assert lines[-1] == "macro_lead: FAIL"


ROW_BELOW = ROW.replace("largest 130.9 ps (lane 5);", "largest 130.9 ps (lane 5); 1 of 6 by less than 27 ps at FF, "
                        "least 26.9 ps (lane 0);")


def test_listed_lead_below_stays_pending(tmp_path):
    status, verdict, lines = run_check(tmp_path, ROW_BELOW, {("FF", 0): {"lead_in": "26.940"}})
    assert status == 0, "\n".join(lines)
    assert verdict.split()[1] == "pending"


@pytest.mark.parametrize("changes, reason", [
    ({("FF", 0): {"lead_in": "26.800"}}, "leads by 26.8 ps at FF, the row allows down to 26.9 ps"),
    ({("FF", 0): {"lead_in": "26.900"}, ("FF", 1): {"lead_in": "26.950"}}, "2 macros below 27 ps at FF, the row lists 1"),
    ({("SS", 0): {"lead_in": "26.950"}}, "lead_in below the window (SS"),
], ids=["smaller_lead", "more_macros", "other_corner"])
def test_lead_below_beyond_the_row_fails(tmp_path, changes, reason):
    status, verdict, lines = run_check(tmp_path, ROW_BELOW, changes)
    assert status == 1, "\n".join(lines)
    assert any(reason in line for line in lines), "\n".join(lines)


def test_row_listed_twice_fails(tmp_path):
    status, verdict, lines = run_check(tmp_path, ROW + ROW)
    assert status == 1


def test_committed_row_is_understood():
    row = macro_lead.pending_row(REPOSITORY / "signoff" / "pending")
    if row is not None:
        match = macro_lead.ROW.match(row)
        assert match, row
        assert float(match.group(3)) == 112
