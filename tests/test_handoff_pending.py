"""The hand-off check's verdict on measured model arcs against the open rows of signoff/pending."""

import pathlib
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))

from handoff_check import (ARC_PORTS, ARCS_ROW, TOLERANCE_PS, Report, check_arcs, optimistic,  # noqa: E402
                           read_pending, settle_pending, verdict_of)

OUTPUTS = {"req_ready", "rsp_valid", "rsp_symbol", "bs_in_ready", "bs_out_valid", "bs_out_data", "bs_out_last",
           "bs_out_bytes", "ctx_in_ready", "ctx_out_valid", "ctx_out_data", "ctx_out_last", "ring_out"}
INPUT_ARCS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
OUTPUT_ARCS = ["clock_to_output_max_rise", "clock_to_output_max_fall", "clock_to_output_min_rise",
               "clock_to_output_min_fall"]

# model less routed in ps, every one pessimistic, as the rows below list them
MISSES = {
    "SS": {("rsp_ready[2]", "hold_rise"): 18.2, ("rsp_ready[2]", "hold_fall"): 16.9,
           ("bs_in_bytes[11]", "hold_rise"): 12.3, ("bs_in_bytes[11]", "hold_fall"): 11.0,
           ("bs_in_ready[3]", "clock_to_output_min_rise"): -9.1, ("bs_in_ready[3]", "clock_to_output_min_fall"): -7.5,
           ("ctx_in_data[0]", "hold_rise"): 6.2},
    "TT": {("rsp_ready[2]", "hold_rise"): 13.8, ("rsp_ready[2]", "hold_fall"): 12.4,
           ("bs_in_bytes[11]", "hold_rise"): 7.7, ("bs_in_ready[3]", "clock_to_output_min_rise"): -5.6},
    "FF": {("rsp_ready[2]", "hold_rise"): 8.4, ("bs_in_bytes[11]", "hold_rise"): 8.4,
           ("bs_in_bytes[11]", "hold_fall"): 5.3},
}
ROWS = ("handoff_arcs_SS  7 of 132 arcs beyond 5 ps, all pessimistic, up to 18.2 ps (rsp_ready[2] hold); "
        "the model's writer shortens a multi-input gate's minimum delay\n"
        "handoff_arcs_TT  4 of 132 arcs beyond 5 ps, all pessimistic, up to 13.8 ps (rsp_ready[2] hold), same cause\n"
        "handoff_arcs_FF  3 of 132 arcs beyond 5 ps, all pessimistic, up to 8.4 ps (rsp_ready[2] hold), same cause\n"
        "macro_lead  4 of 42 macros lead their feeding registers by more than 112 ps at SS, largest 130.9 ps\n")


def measured(corner, changes):
    """132 arcs within 1 ps of the routed block; changes maps (port, arc) to another difference."""
    rows = []
    for interface, ports in ARC_PORTS:
        for port in ports:
            for index, arc in enumerate(OUTPUT_ARCS if port.split("[")[0] in OUTPUTS else INPUT_ARCS):
                routed = 120.0 + 7 * index
                difference = changes.get((port, arc), 0.3 * (index - 1.5))
                rows.append((corner, interface, port, arc, routed + difference, routed, difference, routed))
    return rows


def settle(tmp_path, pending, misses=None, key="handoff_", skipped=()):
    """Verdict and report of the arc checks at every corner, with the rows in pending."""
    misses = MISSES if misses is None else misses
    report = Report()
    arcs = {}
    for corner in ("SS", "TT", "FF"):
        if corner in skipped:
            report.check(f"arcs_{corner}", False, "a timing session did not run")
            continue
        arcs[f"arcs_{corner}"] = measured(corner, misses.get(corner, {}))
        check_arcs(report, corner, arcs[f"arcs_{corner}"], TOLERANCE_PS)
    (tmp_path / "pending").write_text(pending)
    open_items = settle_pending(report, read_pending(tmp_path / "pending", key), arcs, TOLERANCE_PS)
    return verdict_of(report, open_items), report


def changed(corner, changes):
    misses = {name: dict(arcs) for name, arcs in MISSES.items()}
    misses[corner].update(changes)
    return misses


def test_arcs_within_the_tolerance_pass(tmp_path):
    verdict, report = settle(tmp_path, "", misses={})
    assert verdict == "PASS"
    assert report.failed == []


def test_listed_misses_stay_open(tmp_path):
    verdict, report = settle(tmp_path, ROWS)
    assert verdict == "OPEN (arcs_SS, arcs_TT, arcs_FF)"
    assert report.failed == []
    assert "OPEN  arcs_SS: listed in signoff/pending, 7 pessimistic arcs beyond 5 ps, up to 18.20 ps" in report.lines


def test_fewer_and_smaller_misses_stay_open(tmp_path):
    # the row's figure is compared at its own precision
    misses = changed("SS", {("rsp_ready[2]", "hold_rise"): 18.24, ("ctx_in_data[0]", "hold_rise"): 0.0})
    verdict, report = settle(tmp_path, ROWS, misses)
    assert verdict.startswith("OPEN")


def test_unlisted_miss_fails(tmp_path):
    verdict, report = settle(tmp_path, "".join(line + "\n" for line in ROWS.splitlines()
                                               if not line.startswith("handoff_arcs_TT")))
    assert report.failed == ["arcs_TT"]
    assert verdict == "FAIL (arcs_TT)"


@pytest.mark.parametrize("arc, difference", [
    ("hold_rise", -6.2), ("setup_fall", -5.4), ("clock_to_output_max_rise", -8.0), ("clock_to_output_min_fall", 6.1),
])
def test_optimistic_arc_fails_even_when_listed(tmp_path, arc, difference):
    # one of the seven listed arcs turns optimistic, so that the count and the largest stay within the row
    port = "rsp_valid[1]" if arc.startswith("clock") else "ctx_in_data[0]"
    misses = changed("SS", {("ctx_in_data[0]", "hold_rise"): 0.0, (port, arc): difference})
    verdict, report = settle(tmp_path, ROWS, misses)
    assert "arcs_SS" in report.failed
    assert verdict.startswith("FAIL (arcs_SS")
    assert any(line.startswith("FAIL  pending_arcs_SS: 1 optimistic arcs beyond 5 ps") for line in report.lines)


def test_larger_pessimistic_arc_fails(tmp_path):
    verdict, report = settle(tmp_path, ROWS, changed("TT", {("rsp_ready[2]", "hold_rise"): 14.0}))
    assert report.failed == ["arcs_TT"]
    assert any(line.startswith("FAIL  pending_arcs_TT: pessimistic by 14.00 ps (rsp_ready[2] hold_rise")
               and line.endswith("the row allows up to 13.8 ps") for line in report.lines)


def test_more_arcs_than_the_row_fails(tmp_path):
    verdict, report = settle(tmp_path, ROWS, changed("FF", {("req_addr[18]", "setup_rise"): 5.2}))
    assert report.failed == ["arcs_FF"]
    assert "FAIL  pending_arcs_FF: 4 pessimistic arcs beyond 5 ps, the row lists 3" in report.lines


def test_listed_check_that_passes_fails(tmp_path):
    verdict, report = settle(tmp_path, ROWS, changed("FF", {arc: 1.0 for arc in MISSES["FF"]}))
    assert report.failed == ["pending_arcs_FF"]
    assert "FAIL  pending_arcs_FF: listed in signoff/pending but passes: remove the row" in report.lines


def test_check_that_did_not_run_fails(tmp_path):
    verdict, report = settle(tmp_path, ROWS, skipped=("TT",))
    assert report.failed == ["arcs_TT"]
    assert "FAIL  pending_arcs_TT: only a measured arc miss can stay open" in report.lines


@pytest.mark.parametrize("row", [
    "handoff_arcs_SS  7 of 132 arcs of the timing model differ from the routed block by more than 5 ps, all "
    "pessimistic (largest 18.2 ps, rsp_ready[2] hold)",
    "handoff_arcs_SS  7 of 132 arcs beyond 5 ps, all pessimistic (rsp_ready[2] hold)",
    "handoff_arcs_SS",
    "handoff_arcs_SS  7 of 132 arcs beyond 4 ps, all pessimistic, up to 18.2 ps",
    "handoff_arcs_SS  7 of 120 arcs beyond 5 ps, all pessimistic, up to 18.2 ps",
], ids=["old_form", "no_largest", "no_text", "other_tolerance", "other_count"])
def test_row_not_matching_the_check_fails(tmp_path, row):
    rows = "".join(line + "\n" for line in ROWS.splitlines() if not line.startswith("handoff_arcs_SS"))
    verdict, report = settle(tmp_path, rows + row + "\n")
    assert report.failed == ["arcs_SS"]
    assert any(line.startswith("FAIL  pending_arcs_SS: ") for line in report.lines)


def test_rows_under_another_key(tmp_path):
    eco_rows = ROWS.replace("handoff_arcs_SS  7 of", "eco2_handoff_arcs_SS  9 of")
    eco_rows = "".join(line + "\n" for line in eco_rows.splitlines() if line.startswith("eco2_"))
    pending = ROWS.replace("handoff_arcs_SS  7 of 132 arcs beyond 5 ps, all pessimistic, up to 18.2",
                           "handoff_arcs_SS  7 of 132 arcs beyond 5 ps, all pessimistic, up to 17.0") + eco_rows

    verdict, report = settle(tmp_path, pending, key="eco2_handoff_",
                             misses={"SS": MISSES["SS"] | {("req_mode[7]", "hold_fall"): 6.0}})
    assert verdict == "OPEN (arcs_SS)"

    verdict, report = settle(tmp_path, pending, key="handoff_")
    assert report.failed == ["arcs_SS"]


@pytest.mark.parametrize("arc, difference, expected", [
    ("setup_rise", -1.0, True), ("setup_fall", 1.0, False), ("hold_rise", -1.0, True), ("hold_fall", 1.0, False),
    ("clock_to_output_max_rise", -1.0, True), ("clock_to_output_max_fall", 1.0, False),
    ("clock_to_output_min_rise", 1.0, True), ("clock_to_output_min_fall", -1.0, False),
])
def test_optimistic_side(arc, difference, expected):
    assert optimistic(arc, difference) is expected


def test_committed_rows_are_understood():
    rows = read_pending(REPOSITORY / "signoff" / "pending", "handoff_")
    assert rows
    for name, text in rows.items():
        match = ARCS_ROW.match(text)
        assert match, name
        assert match.group(2) == str(4 * sum(len(ports) for _, ports in ARC_PORTS))
        assert float(match.group(3)) == TOLERANCE_PS
