"""Tests of the power breakdown of a sign-off run."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
GOOD = ROOT / "tests" / "cases" / "power_breakdown" / "good"


def breakdown(run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--json", str(run / "breakdown.json")],
                          capture_output=True, text=True)


@pytest.fixture
def run(tmp_path):
    copy = tmp_path / "run"
    shutil.copytree(GOOD, copy)
    return copy


def test_registers_split_into_clock_pins_and_data(run):
    result = breakdown(run)
    assert result.returncode == 0, result.stderr
    classes = json.load(open(run / "breakdown.json"))["classes"]
    # both registers see the same clock, so each has the quiet one's 0.96 uW at its clock pin
    assert classes["registers, clock pins"][1] == pytest.approx(1.92)
    assert classes["registers, data"][1] == pytest.approx(0.24)
    assert classes["registers, data"][2] == pytest.approx(0.10)
    assert classes["clock tree"][1] + classes["clock tree"][2] == pytest.approx(1.6)
    assert classes["hold cells"][0] == 1


def test_unparsed_activity_line_fails(run):
    path = run / "activity" / "activity.tcl"
    path.write_text("set ::so::activity(odd) 1\n" + path.read_text())
    result = breakdown(run)
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_register_without_clock_activity_fails(run):
    path = run / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "busy_q" not in line))
    result = breakdown(run)
    assert result.returncode != 0
    assert "no CLK pin activity" in result.stderr


def test_unfinished_group_listing_fails(run):
    path = run / "power" / "clocks.log"
    path.write_text(path.read_text().replace("SCRIPT FINISHED\n", ""))
    result = breakdown(run)
    assert result.returncode != 0


def test_instances_that_miss_the_run_figure_fail(run):
    report = json.load(open(run / "report.json"))
    report["figures"]["power_mw"] = 0.0050
    json.dump(report, open(run / "report.json", "w"))
    result = breakdown(run)
    assert result.returncode != 0
    assert "do not add up" in result.stderr


def test_spare_flop_without_clock_activity_is_a_spare(run):
    path = run / "power" / "instances.tsv"
    path.write_text(path.read_text() + "spare_3_10\tSDFHx1_ASAP7_75t_R\t0.0\t0.0\t1e-09\t1e-09\n")
    result = breakdown(run)
    assert result.returncode == 0, result.stderr
    breakdown_json = json.load(open(run / "breakdown.json"))
    assert breakdown_json["classes"]["spare cells"][0] == 1
    assert breakdown_json["units"]["spare cells"][4] == pytest.approx(0.001)
