#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from physical_cells import stub_physical_cells

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests" / "scan"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
MACRO_LIBERTY = [
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib",
]


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def chain_lengths(table):
    lengths, lockups = {}, {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            count = lockups if row["domain"] == "lockup" else lengths
            count[chain] = count.get(chain, 0) + 1
    return [lengths[chain] for chain in sorted(lengths)], [lockups.get(chain, 0) for chain in sorted(lengths)]


def flops_outside(netlist, table):
    # every flop but the spare cells must sit in a chain
    with open(table) as handle:
        chained = {row["instance"].replace("\\", "") for row in csv.DictReader(handle, delimiter="\t")}
    flops = re.findall(r"^\s*(sg13g2_s?df\w*)\s+\\?(\S+)\s*\(", netlist.read_text(), re.M)
    outside = [name for master, name in flops if name not in chained and "spare" not in name]
    return len(flops), outside


def break_link(netlist, table, chain, out):
    # The flop in the middle of the chain takes its own Q on SCD again, as
    # before stitching, which cuts the chain in two.
    rows = []
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if int(row["chain"]) == chain and row["domain"] != "lockup":
                rows.append(row["instance"].replace("\\", ""))
    victim = rows[len(rows) // 2]
    text = netlist.read_text()
    found = re.search(r"\s\\?" + re.escape(victim) + r"\s+\(([^;]*)\);", text)
    if not found:
        sys.exit(f"flop {victim} not found in {netlist}")
    body = found.group(1)
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
    patched = re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({pins['Q']})", body)
    start, end = found.span(1)
    out.write_text(text[:start] + patched + text[end:])
    return victim


def cell_models(work):
    # macros are empty shells: no scan path passes through them
    models = work / "cells.v"
    macros = work / "macros.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; " for lib in LIBERTY)
    script += f"write_verilog -noattr {models}; design -reset; "
    script += "".join(f"read_liberty -lib {lib}; " for lib in MACRO_LIBERTY)
    script += f"write_verilog -noattr -blackboxes {macros}"
    env = dict(os.environ, TMPDIR="/tmp")
    if run(["yosys", "-q", "-p", script], work / "cells.log", env=env) != 0:
        sys.exit(f"cell models failed, see {work / 'cells.log'}")
    return [models, macros]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the stitched netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.tsv of the stitch")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="cut one link of this chain first")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    lengths, lockups = chain_lengths(args.chains)
    flop_count, outside = flops_outside(args.netlist, args.chains)
    print(f"{flop_count} flops in the netlist, {sum(lengths)} in chains of {', '.join(map(str, lengths))}")
    if outside:
        sys.exit(f"{len(outside)} flops outside the chains, such as {', '.join(outside[:5])}")
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = work / "broken.v"
        victim = break_link(args.netlist, args.chains, args.break_chain, netlist)
        print(f"chain {args.break_chain} cut at {victim}")

    models = cell_models(work)
    models.append(BENCH / "cell_models.sv")
    stubs = work / "physical_cells.v"
    stubbed = stub_physical_cells(netlist, models, LIBERTY + MACRO_LIBERTY, stubs)
    print(f"drawn cells without function: {', '.join(stubbed) or 'none'}")

    build = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
        "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(work / "obj"),
        *[str(model) for model in models], str(stubs), str(netlist), str(BENCH / "scan_shift_tb.sv"),
    ]
    if run(build, work / "build.log") != 0:
        sys.exit(f"build failed, see {work / 'build.log'}")

    plusargs = [f"+length{i}={length}" for i, length in enumerate(lengths)]
    command = [str(work / "obj" / "Vscan_shift_tb"), f"+seed={args.seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}", *plusargs]
    code = run(command, work / "run.log")
    log = (work / "run.log").read_text()
    print("".join(line + "\n" for line in log.splitlines() if line.startswith(("chain", "SCAN"))), end="")
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN ")]

    # summary
    shifts = dict(re.findall(r"^chain (\d+): .* first bit out after (-?\d+) shifts", log, re.M))
    for chain, length in enumerate(lengths):
        measured = shifts.get(str(chain), "no")
        print(f"chain {chain} length: {length} flops and {lockups[chain]} lockup latches, "
              f"{measured} shifts to the first bit out")
    if code != 0 or not verdicts or verdicts[-1] != "SCAN PASS":
        sys.exit(f"scan shift failed, see {work / 'run.log'}")


if __name__ == "__main__":
    main()
