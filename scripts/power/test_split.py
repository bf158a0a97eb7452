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
sys.path.insert(0, os.path.dirname(SCRIPT))
import split  # noqa: E402


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    return tmp_path / "case"


def run_split(case, config=None, slack=None):
    command = [sys.executable, SCRIPT, "--run", str(case / "run"), "--def", str(case / "final.def"),
               "--lef", str(case / "cells.lef"), "--config", str(config or case / "config.toml"),
               "--out", str(case / "out")]
    if slack:
        command += ["--slack", str(slack)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def failure(case, config=None, slack=None):
    result = run_split(case, config, slack)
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


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


# LOW THRESHOLD VOLTAGE CASE
# The NAND becomes SLVT and hold3 LVT, each with a master copied from its RVT one.
def low_threshold(case):
    lef = case / "cells.lef"
    text = lef.read_text()
    for old, new in (("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_SL"), ("BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L")):
        block = text[text.index(f"MACRO {old}\n"):text.index(f"END {old}\n") + len(f"END {old}\n")]
        text = text.replace("END LIBRARY", block.replace(old, new) + "\nEND LIBRARY")
    lef.write_text(text)
    edit(case / "final.def", "u_alpha._10_ NAND2x1_ASAP7_75t_R", "u_alpha._10_ NAND2x1_ASAP7_75t_SL")
    edit(case / "final.def", "hold3 BUFx2_ASAP7_75t_R", "hold3 BUFx2_ASAP7_75t_L")
    table = case / "run" / "power" / "instances.tsv"
    edit(table, "u_alpha._10_\tNAND2x1_ASAP7_75t_R", "u_alpha._10_\tNAND2x1_ASAP7_75t_SL")
    edit(table, "hold3\tBUFx2_ASAP7_75t_R", "hold3\tBUFx2_ASAP7_75t_L")
    path = case / "run" / "report.json"
    report = json.loads(path.read_text())
    report["figures"]["setup_slack_func_SS_ns"] = 0.0282
    path.write_text(json.dumps(report))
    slack = case / "cells.tsv"
    slack.write_text("instance\tcell\tslack_ps\n"
                     "u_alpha._10_\tNAND2x1_ASAP7_75t_SL\t30.200\n"
                     "hold3\tBUFx2_ASAP7_75t_L\t250.000\n"
                     "input1\tBUFx2_ASAP7_75t_R\t60.000\n"
                     "_20_\tTIELOx1_ASAP7_75t_R\tunconstrained\n")
    return slack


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


def test_good_case_repair_buffers(case):
    assert run_split(case).returncode == 0
    rows = read_split(case)
    assert total(rows, "repair buffers", "input ports") == pytest.approx(0.0031)
    assert total(rows, "repair buffers", "hold") == pytest.approx(0.003)
    assert total(rows, "repair buffers", "setup") == 0
    assert total(rows, "repair buffers", "all") == pytest.approx(0.0061)
    trees = {row["root_net"]: row for row in read_table(case / "out" / "repair_trees.tsv")}
    assert sorted(trees) == ["din", "table_q1", "word_q"]
    assert trees["word_q"]["unit"] == "u_beta"
    assert trees["word_q"]["buffers"] == "2"
    assert float(trees["word_q"]["total_mw"]) == pytest.approx(0.002)
    assert trees["din"]["driver"] == "port"


def test_good_case_clock_levels(case):
    assert run_split(case).returncode == 0
    rows = read_split(case)
    assert total(rows, "clock levels", "level 1", "core_clk") == pytest.approx(0.0501)
    assert total(rows, "clock levels", "level 2", "core_clk") == pytest.approx(0.0051)
    assert rows[("clock level registers", "level 1", "core_clk")]["cells"] == "3"
    assert total(rows, "clock level registers", "level 2", "core_clk") == pytest.approx(0.0021)
    assert rows[("clock level registers", "level 1", "lane_clk")]["cells"] == "1"
    assert total(rows, "registers by master", "SDFHx1_ASAP7_75t_R") == pytest.approx(0.0505)


def test_good_case_holding_groups(case):
    assert run_split(case).returncode == 0
    rows = read_split(case)
    size_two = rows[("holding groups by size", "groups of 2 or more holding registers", "core_clk")]
    assert size_two["toggles_per_cycle_percent"] == "1"
    assert float(size_two["total_mw"]) == pytest.approx(0.0202)
    size_four = rows[("holding groups by size", "groups of 4 or more holding registers", "core_clk")]
    assert size_four["cells"] == "0"
    groups = read_table(case / "out" / "holding_ungated.tsv")
    assert [row["group"] for row in groups] == ["u_alpha.table_data"]
    assert float(groups[0]["load_cycles_at_most_percent"]) == pytest.approx(0.1)


def test_good_case_low_threshold(case):
    result = run_split(case, slack=low_threshold(case))
    assert result.returncode == 0, result.stderr
    rows = read_split(case)
    assert total(rows, "low threshold", "all", "SLVT") == pytest.approx(0.0041)
    assert total(rows, "low threshold", "u_alpha", "SLVT") == pytest.approx(0.0041)
    assert total(rows, "low threshold", "hold buffers", "LVT") == pytest.approx(0.001)
    assert total(rows, "low threshold by slack", "25-50 ps", "SLVT") == pytest.approx(0.0041)
    assert total(rows, "low threshold by slack", ">= 200 ps", "LVT") == pytest.approx(0.001)
    assert "offset of +2.0 ps" in (case / "out" / "split.md").read_text()


# BAD INPUTS
def test_sum_check_fails_on_differing_sums():
    parts, whole = split.Sum(), split.Sum()
    parts.add({"internal": 1.0, "switching": 0.0, "leakage": 0.0})
    whole.add({"internal": 1.0, "switching": 0.1, "leakage": 0.0})
    with pytest.raises(split.SplitError, match="the rows give"):
        split.check_sum("test", parts, whole)


def test_fails_on_repair_cell_that_is_no_buffer(case):
    edit(case / "final.def", "u_alpha._10_", "rebuffer9")
    edit(case / "run" / "power" / "instances.tsv", "u_alpha._10_", "rebuffer9")
    assert "not a buffer" in failure(case)


def test_fails_on_repair_buffer_without_input_net(case):
    edit(case / "final.def", "( PIN din ) ( input1 A )", "( PIN din )")
    assert "the input of input1 is on no net" in failure(case)


def test_fails_on_clock_gate_off_the_tree(case):
    edit(case / "final.def", "( clkbuf_0_core_clk Y ) ( u_alpha.u_gate.u_icg CLK )", "( clkbuf_0_core_clk Y )")
    assert "reached from no clock root" in failure(case)


def test_fails_on_ungated_register_without_toggle_rate(case):
    path = case / "run" / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(keepends=True)
                            if "table_data\\[1\\]" not in line))
    assert "have no toggle rate" in failure(case)


def test_fails_on_low_threshold_cell_without_slack(case):
    slack = low_threshold(case)
    edit(slack, "hold3\tBUFx2_ASAP7_75t_L\t250.000\n", "")
    assert "have no slack" in failure(case, slack=slack)


def test_fails_on_slack_that_is_no_number(case):
    slack = low_threshold(case)
    edit(slack, "30.200", "30,2")
    assert "slack is not a number" in failure(case, slack=slack)


def test_fails_on_slack_of_another_master(case):
    slack = low_threshold(case)
    edit(slack, "hold3\tBUFx2_ASAP7_75t_L", "hold3\tBUFx4_ASAP7_75t_L")
    assert "in the slack file" in failure(case, slack=slack)


def test_fails_without_setup_slack_figure(case):
    slack = low_threshold(case)
    path = case / "run" / "report.json"
    report = json.loads(path.read_text())
    del report["figures"]["setup_slack_func_SS_ns"]
    path.write_text(json.dumps(report))
    assert "setup_slack_func_SS_ns" in failure(case, slack=slack)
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
