#!/usr/bin/env python3
import argparse
import os
import pathlib
import shutil
import re

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib",
]
CLOCKS = ["clk", "in_clk", "spi_sclk"]
OPEN_KINDS = ("x", "undriven", "full_case", "parallel_case")


def drop_drawn_cells(netlist):
    timed = set()
    for lib in LIBERTY:
        timed |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", lib.read_text(), re.M))
    text = netlist.read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    dropped = set()

    def keep(match):
        master = match.group(1)
        if master in timed or master in modules or master in ("module", "assign", "input", "output", "wire"):
            return match.group(0)
        dropped.add(master)
        return ""

    netlist.write_text(re.sub(r"^\s*(\w+)\s+\\?\S+\s*\([^;]*\);\n", keep, text, flags=re.M))
    return sorted(dropped)


def pass_held_pads(netlist, ports):
    text = netlist.read_text()
    links = []
    for port in ports:
        pattern = re.compile(r"(\bu_pad_" + port + r"\s*\(\s*\.p2c\()([^)]*)(\))")
        found = pattern.search(text)
        if not found or not found.group(2).strip():
            continue
        links.append(f"  assign {found.group(2).strip()} = {port};")
        text = pattern.sub(r"\1\3", text, count=1)
    if links:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(links) + "\n" + text[end:]
    netlist.write_text(text)
    return len(links)


def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the netlist to prove")
    parser.add_argument("folder", help="the job folder; reference and stages lie in its subfolder in/")
    parser.add_argument("--top", default="cuanza_chip")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside the job
    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    reference = inputs / "reference.v"
    for needed in (reference, reference.with_suffix(".v.boxes"), inputs / "stages"):
        if not needed.exists():
            raise SystemExit(f"missing {needed}: run synthesis first")
    shutil.copyfile(args.netlist, inputs / "netlist.v")

    # a placed netlist holds cells that are only drawn (bond pads, pad fillers), which carry no logic
    for master in drop_drawn_cells(inputs / "netlist.v"):
        print(f"drawn only, left out of the comparison: {master}")

    # pads are compared as boxes, so a held input reaches the logic behind its pad only
    # when the pad's output net is tied to the port; the pad passes its input through (p2c = pad)
    if pass_held_pads(inputs / "netlist.v", ["scan_en"]):
        print("scan_en pad passed through to its logic")

    # a value that the rtl leaves open (a case without default, a read past an array's end) stops the job,
    # because the check then holds the netlist to every value of the reference
    findings = reference.with_suffix(".findings").read_text().splitlines()
    open_values = [line for line in findings if line.split(" ")[0] in OPEN_KINDS]
    for line in open_values:
        print(f"reference leaves open: {line}")
    if open_values:
        raise SystemExit("the reference holds values that the rtl leaves open: give them a defined value")

    # scan is not stitched at synthesis, so scan_en is held off for both designs
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(str(path) for path in LIBERTY)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
