#!/usr/bin/env python3
import argparse
from pathlib import Path

from physical_cells import stub_physical_cells


def main():
    parser = argparse.ArgumentParser(description="empty models for the drawn cells of a netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True, type=Path, help="cell and macro models of the simulation")
    parser.add_argument("--liberty", nargs="+", required=True, type=Path, help="a cell timed here must have a model")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.parent.mkdir(parents=True, exist_ok=True)
    stubbed = stub_physical_cells(args.netlist, args.models, args.liberty, args.out)
    print(f"drawn cells without function: {', '.join(stubbed) or 'none'}")


if __name__ == "__main__":
    main()
