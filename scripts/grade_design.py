"""Write the design description of a speed grade from that of its sources."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--flow-config")
    args = parser.parse_args()
    design = json.load(open(args.description))

    periods = dict(item.split("=") for item in args.clock)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = float(periods.pop(clock["port"]))
            clock["target_ns"] = clock["period_ns"]
    if periods:
        sys.exit("no such clock port: %s" % ", ".join(periods))

    extra = " ".join(args.plusarg)
    if extra:
        design["bench"]["plusargs"] = [("%s %s" % (run, extra)) for run in design["bench"]["plusargs"]]
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
