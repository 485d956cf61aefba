#!/usr/bin/env python3
"""Write a content hash of the given files, and of settings given as =TEXT, to a stamp file, touching it only on change."""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        digest.update(name.encode())
        if not name.startswith("="):
            digest.update(pathlib.Path(name).read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
