# ============================================================================
# test_reset_sweep.py : the reset sweep's reading of a part's log
# ============================================================================
# A part log that a stop cuts short, or whose lines lack a field, must give
# a problem and never a crash or a silent pass; a complete log gives none.
import sys
from argparse import Namespace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "reset_sweep"))

import reset_sweep as sweep  # noqa: E402

ARGUMENTS = Namespace(first_ps=0, step_ps=8, previous_first_ps=0, previous_step_ps=8)


def complete_log():
    lines = ["reference case=write edge=P offset_ps=0 outcome=okay waits=4 verdict=pass",
             "edge case=write edge_ps=245300 pready_delay_ps=234 last_ps=16"]
    for window in ("P", "P-10ns"):
        for offset in (0, 8, 16):
            lines.append(f"trial case=write edge={window} offset_ps={offset} outcome=okay waits=4 verdict=pass")
    lines.append("SWEEP DONE case=write trials=6")
    return lines


def read(lines):
    rows = {"write": []}
    edges = {"write": set()}
    delays = set()
    problems = []
    sweep.read_part_log(0, Path("part0.log"), lines, ["write"], 1, ARGUMENTS, rows, edges, delays, problems)
    return rows, delays, problems


def test_complete_log_reads_clean():
    rows, delays, problems = read(complete_log())
    assert problems == []
    assert len(rows["write"]) == 6
    assert delays == {234}


def test_line_cut_short_is_a_problem():
    lines = complete_log()
    lines.insert(3, "trial case=b")
    _, _, problems = read(lines)
    assert any("line not read: trial case=b" in problem for problem in problems)


def test_trial_without_offset_is_a_problem():
    lines = complete_log()
    lines.insert(3, "trial case=write edge=P")
    _, _, problems = read(lines)
    assert any("line not read" in problem for problem in problems)


def test_missing_trial_and_end_are_problems():
    lines = [line for line in complete_log() if "offset_ps=16" not in line or "edge=P-10ns" not in line]
    lines = lines[:-1]
    _, _, problems = read(lines)
    assert any("1 trials of write missing" in problem for problem in problems)
