"""Write a design description whose sources are those of a patched copy."""

import json
import sys


def main():
    description, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(description))

    def moved(path):
        return "%s/%s" % (copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
