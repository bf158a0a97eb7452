#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CLOCKS = ["core_clk", "lane_clk"]
# Both resets pass a two-flop synchronizer before the synchronous resets behind them act.
SCAN_OUTPUTS = "scan_out"


def libraries():
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        names += [f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib", f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz", f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz"]
    names += ["fakeregfile_128x64.lib", "fakeram_256x64.lib"]
    return [os.path.join(LIB_DIR, name) for name in names]


def without_scan_outputs(source, target):
    """Copies the netlist with the scan outputs turned into plain wires, as the reference lacks them."""
    text = open(source).read()
    header, body = text.split(";", 1)
    opening, ports = header.split("(", 1)
    names = [name.strip() for name in ports.rsplit(")", 1)[0].split(",")]
    header = opening + "(" + ",\n    ".join(name for name in names if name != SCAN_OUTPUTS) + ")"
    body = re.sub(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{SCAN_OUTPUTS}\s*;", rf"\1wire\2 {SCAN_OUTPUTS};", body, count=1, flags=re.M)
    with open(target, "w") as out:
        out.write(header + ";" + body)


def rename_cells(path, table):
    """Gives cells of the candidate the names of their registers in the reference, as pairing hints."""
    text = open(path).read()
    for line in open(table):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"{table}: unreadable line: {line.strip()}")
        old, new = fields
        pattern = re.compile(rf"(^\s*\w+\s+){re.escape(old)}(\s+\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            raise SystemExit(f"{table}: {old} names {count} cells in {path}")
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--rtl", help="RTL files, package first")
    parser.add_argument("--golden-netlist", help="an earlier netlist as the reference, in place of the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="synthesis stages, as hints")
    parser.add_argument("--rename", help="file of candidate cells and the reference registers that they stand for")
    parser.add_argument("--budget", type=int, default=int(os.environ.get("EQUIV_BUDGET_S", "3600")))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--work", default="eqcheck", help="job folder inside the flow folder")
    arguments = parser.parse_args()

    # The checker refuses links and inputs beside its job, so it runs in the real folder with
    # its inputs one folder below.
    work = os.path.join(os.path.realpath(arguments.flow_dir), arguments.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    libs = libraries()
    if arguments.golden_netlist:
        without_scan_outputs(arguments.golden_netlist, os.path.join(inputs, "ref.v"))
        golden, candidate = "'in/ref.v'", "'in/net.v'"
        cells = ""
    else:
        rtl = [os.path.realpath(path) for path in arguments.rtl.split()]
        command = ["gatesyn", "ref", "--top", "porphyry_fac", "--remove-port", SCAN_OUTPUTS, "-o", os.path.join(inputs, "ref.v"),
                   "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(arguments.threads)]
        for lib in libs:
            command += ["--lib", lib]
        subprocess.run(command + rtl, check=True)
        golden, candidate = "['in/ref.v', 'in/ref.v.boxes']", "['in/net.v', 'in/ref.v.boxes']"
        cells = "coarse_cells: true\n"
    without_scan_outputs(arguments.netlist, os.path.join(inputs, "net.v"))
    if arguments.rename:
        rename_cells(os.path.join(inputs, "net.v"), arguments.rename)

    hints = ""
    if arguments.stages:
        hints = f"hints: ['{os.path.realpath(arguments.stages)}']\n"
    job = (
        "input_paths:\n"
        f"  - {golden}\n"
        f"  - {candidate}\n"
        "verilog_design1_top: 'porphyry_fac'\n"
        "verilog_design2_top: 'porphyry_fac'\n"
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]\n"
        "mode: replace\n"
        "golden_x: free\n"
        f"{cells}"
        f"clock: [{', '.join(CLOCKS)}]\n"
        "control_rule: off\n"
        "constants: {scan_en: 0}\n"
        "reset: {core_rst_n: 0, lane_rst_n: 0}\n"
        "reset_cycles: 4\n"
        "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]\n"
        f"{hints}"
        f"threads: {arguments.threads}\n"
        f"budget_wall_s: {arguments.budget}\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n"
    )
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)
    print(f"job written to {work}/job.yaml")
    return 0


if __name__ == "__main__":
    sys.exit(main())
