#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from physical_cells import stub_physical_cells

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests" / "xcheck"
SIMULATOR = REPO / "tools" / "four_state_sim.sh"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_1024x16_c2_bm_bist.v",
]
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib",
]


def rtl_sources(design, work, mutation):
    files = [REPO / name for name in json.loads((REPO / design).read_text())["files"]]
    if mutation:
        matches = [name for name in files if name.as_posix().endswith("/" + mutation["file"])]
        if len(matches) != 1:
            sys.exit(f"mutation file {mutation['file']} is not one of the design's sources")
        target = matches[0]
        text = target.read_text()
        if mutation["find"] not in text:
            sys.exit(f"mutation does not apply to {mutation['file']}")
        copy = work / target.name
        copy.write_text(text.replace(mutation["find"], mutation["replace"], 1))
        files = [copy if name == target else name for name in files]
    return files


def netlist_sources(netlist, work, mutation):
    if mutation:
        text = netlist.read_text()
        hits = 0

        def tie(found):
            nonlocal hits
            if not fnmatch.fnmatchcase(found.group(2), mutation["instance"]):
                return found.group(0)
            hits += 1
            pin = re.escape(mutation["pin"])
            return re.sub(r"\." + pin + r"\s*\([^)]*\)", f".{mutation['pin']}({mutation['net']})", found.group(0))

        text = re.sub(r"(^\s*\w+\s+\\?)(\S+)(\s*\([^;]*\);)", tie, text, flags=re.M)
        if hits == 0:
            sys.exit(f"mutation matches no instance {mutation['instance']}")
        netlist = work / "mutated.v"
        netlist.write_text(text)
    stubs = work / "physical_cells.v"
    stub_physical_cells(netlist, MODELS, LIBERTY, stubs)
    return [stubs, netlist]


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of cuanza_chip")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist; the RTL when left out")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design description of the RTL")
    parser.add_argument("--mutation", type=Path, help="a bad design that the check must fail on")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    mutation = json.loads(args.mutation.read_text()) if args.mutation else {}
    if args.netlist:
        design = netlist_sources(args.netlist, work, mutation.get("netlist"))
    else:
        design = rtl_sources(args.design, work, mutation.get("rtl"))

    command = [str(SIMULATOR), "reset_xcheck_tb", str(args.seed), *map(str, MODELS), *map(str, design),
               str(BENCH / "reset_xcheck_tb.sv")]
    with open(work / "sim.log", "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    log = (work / "sim.log").read_text().splitlines()
    print("".join(line + "\n" for line in log if "unknown control" in line or line.startswith("XCHECK")), end="")
    verdicts = [line for line in log if line.startswith("XCHECK ")]
    if code != 0 or not verdicts or verdicts[-1] != "XCHECK PASS":
        sys.exit(f"reset check failed, see {work / 'sim.log'}")


if __name__ == "__main__":
    main()
