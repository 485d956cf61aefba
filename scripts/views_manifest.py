#!/usr/bin/env python3
"""Write the manifest of the hand-off views, after holding the GDS and DEF to the ones that sign-off read."""
import argparse
import hashlib
import json
import os
import subprocess
import sys


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def signed_off(report, inputs, source, copy):
    """The sign-off run must have read the source, and the copy must be the same file."""
    key = os.path.relpath(os.path.abspath(source))
    if key not in inputs:
        raise Failure(f"sign-off run {report} read no {key}")
    digest = sha256(copy)
    if digest != inputs[key]:
        raise Failure(f"{copy} has SHA-256 {digest}, but sign-off run {report} read {key} with {inputs[key]}")
    return key, digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--files", nargs="+", required=True, help="every file that the folder must hold")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--gds", nargs=2, required=True, metavar=("SOURCE", "COPY"))
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the pin list was read from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        inputs = report.get("inputs", {})
        gds_key, gds_digest = signed_off(args.report, inputs, args.gds[0], args.gds[1])
        def_key, def_digest = signed_off(args.report, inputs, args.def_file, args.def_file)

        expected = {os.path.relpath(path, args.views) for path in args.files}
        found = set()
        for folder, _, names in os.walk(args.views):
            for name in names:
                found.add(os.path.relpath(os.path.join(folder, name), args.views))
        found.discard(os.path.relpath(args.out, args.views))
        if expected - found:
            raise Failure("missing from %s: %s" % (args.views, ", ".join(sorted(expected - found))))
        if found - expected:
            raise Failure("%s holds files that the views do not include: %s" % (args.views,
                                                                                ", ".join(sorted(found - expected))))

        commit = git("rev-parse", "HEAD")
        changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    except (Failure, OSError, ValueError) as error:
        print(f"manifest failed: {error}", file=sys.stderr)
        return 1

    tree = "work tree as committed" if not changed else "work tree differs from it in " + ", ".join(
        line[3:] for line in changed)
    lines = [
        "# Cuanza-HLC hand-off views",
        f"# commit {commit}, {tree}",
        f"# sign-off run {args.report}: SIGNOFF {report.get('verdict', '?')} of {report.get('name', '?')}",
        f"# GDS equal to the one that sign-off read: {gds_key} {gds_digest}",
        f"# DEF equal to the one that sign-off read: {def_key} {def_digest}",
        "# check with: sha256sum -c manifest.txt, in this folder",
    ]
    for name in sorted(expected):
        path = os.path.join(args.views, name)
        digest = gds_digest if os.path.abspath(path) == os.path.abspath(args.gds[1]) else sha256(path)
        lines.append(f"{digest}  {name}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(expected)} files, commit {commit[:12]}, GDS {gds_digest[:12]} as signed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
