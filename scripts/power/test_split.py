import csv
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "power")
SCRIPT = os.path.join(ROOT, "scripts", "power", "split.py")


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    return tmp_path / "case"


def run_split(case, config=None):
    command = [sys.executable, SCRIPT, "--run", str(case / "run"), "--def", str(case / "final.def"),
               "--lef", str(case / "cells.lef"), "--config", str(config or case / "config.toml"),
               "--out", str(case / "out")]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def failure(case, config=None):
    result = run_split(case, config)
    assert result.returncode != 0, result.stdout
    return result.stderr


def read_split(case):
    with open(case / "out" / "split.tsv") as stream:
        return {(row["table"], row["row"], row["clock"]): row for row in csv.DictReader(stream, delimiter="\t")}


def total(rows, table, row, clock=""):
    return float(rows[(table, row, clock)]["total_mw"])


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# GOOD CASE
def test_good_case_adds_up(case):
    result = run_split(case)
    assert result.returncode == 0, result.stderr
    rows = read_split(case)
    assert total(rows, "class", "clock tree") == pytest.approx(0.0803)
    assert total(rows, "class", "sequential") == pytest.approx(0.0505)
    assert total(rows, "class", "combinational") == pytest.approx(0.0114)
    assert total(rows, "class", "cells, total") == pytest.approx(0.1422)
    assert total(rows, "class", "SRAM macros") == pytest.approx(2.1299)
    assert total(rows, "unit", "u_alpha") == pytest.approx(0.0445)
    assert total(rows, "unit", "repair buffers") == pytest.approx(0.0031)


def test_good_case_clocks_and_domains(case):
    assert run_split(case).returncode == 0
    rows = read_split(case)
    assert total(rows, "clock tree", "total", "core_clk") == pytest.approx(0.0552)
    assert total(rows, "clock tree", "clock gates", "core_clk") == pytest.approx(0.0051)
    assert total(rows, "clock tree", "total", "lane_clk") == pytest.approx(0.0251)
    assert total(rows, "domain", "registers, ungated clock", "core_clk") == pytest.approx(0.0383)
    assert total(rows, "domain", "registers, gated clock", "core_clk") == pytest.approx(0.0021)
    assert total(rows, "domain", "combinational", "core_clk") == pytest.approx(0.0052)
    assert total(rows, "domain", "combinational", "lane_clk") == pytest.approx(0.0020)
    assert total(rows, "domain", "combinational feeding both domains", "both") == pytest.approx(0.0031)


def test_good_case_hold_and_holding_registers(case):
    assert run_split(case).returncode == 0
    rows = read_split(case)
    assert total(rows, "hold buffers", "all") == pytest.approx(0.003)
    assert total(rows, "hold buffers", "to SRAM inputs through buffers") == pytest.approx(0.002)
    ungated = rows[("holding, ungated", "u_alpha.table_data", "core_clk")]
    assert float(ungated["total_mw"]) == pytest.approx(0.0202)
    assert ungated["cells"] == "2"
    assert ("holding, ungated", "u_alpha.count", "core_clk") not in rows
    assert total(rows, "holding, gated", "u_alpha.state", "core_clk") == pytest.approx(0.0021)


# BAD INPUTS
def test_fails_on_line_cut_short(case):
    path = case / "run" / "power" / "instances.tsv"
    path.write_text(path.read_text()[:-20])
    assert "cut short" in failure(case)


def test_fails_on_missing_lines(case):
    path = case / "run" / "power" / "instances.tsv"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:-4]))
    assert "are not in the table" in failure(case)


def test_fails_on_missing_column(case):
    path = case / "run" / "power" / "instances.tsv"
    lines = [line.split("\t") for line in path.read_text().splitlines()]
    path.write_text("".join("\t".join(fields[:4] + fields[5:]) + "\n" for fields in lines))
    assert "column leakage_w missing" in failure(case)


def test_fails_on_value_that_is_no_number(case):
    edit(case / "run" / "power" / "instances.tsv", "hold3\tBUFx2_ASAP7_75t_R\t5e-7", "hold3\tBUFx2_ASAP7_75t_R\tnan?")
    assert "not a number" in failure(case)


def test_fails_when_sum_differs_from_report(case):
    path = case / "run" / "report.json"
    report = json.loads(path.read_text())
    report["figures"]["power_mw"] += 0.02
    path.write_text(json.dumps(report))
    assert "the table sums to" in failure(case)


def test_fails_on_report_without_figure(case):
    path = case / "run" / "report.json"
    report = json.loads(path.read_text())
    del report["figures"]["macro_power_mw"]
    path.write_text(json.dumps(report))
    assert "macro_power_mw" in failure(case)


def test_fails_on_instance_missing_from_layout(case):
    edit(case / "run" / "power" / "instances.tsv", "hold3\t", "hold9\t")
    assert "not in" in failure(case)


def test_fails_without_clock_root(case):
    edit(case / "final.def", "- lane_clk + NET lane_clk", "- lane_clock + NET lane_clk")
    edit(case / "final.def", "( PIN lane_clk )", "( PIN lane_clock )")
    assert "clock root lane_clk" in failure(case)


def test_fails_on_unreadable_activity_line(case):
    path = case / "run" / "activity" / "activity.tcl"
    path.write_text('set "::so::activity(hold1.Y)" {1.2e+06\n' + path.read_text())
    assert "cannot read the line" in failure(case)


def test_fails_without_macro_assumption(case):
    config = case / "limits_without_macros.toml"
    config.write_text((case / "limits.toml").read_text().replace("fakeram_256x64 = 2.5", "fakeregfile_128x64 = 2.0"))
    assert "no power.macro_mw entry for fakeram_256x64" in failure(case, config)
