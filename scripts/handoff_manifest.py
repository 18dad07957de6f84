#!/usr/bin/env python3
"""Hand-off manifest"""

import hashlib
import os
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def expected(level):
    files = {f"{level}.gds": ("layout", "-"), f"{level}.lef": ("abstract", "-"), f"{level}.v": ("netlist", "-")}
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = ("timing", corner)
        files[f"{level}_{corner}.spef"] = ("parasitics", corner)
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = ("constraints", mode)
    return files


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_manifest.py HANDOFF_DIR LEVEL...")
    root = sys.argv[1]
    rows = []
    failed = False
    for level in sys.argv[2:]:
        folder = os.path.join(root, level)
        wanted = expected(level)
        present = set(os.listdir(folder)) if os.path.isdir(folder) else set()
        for name in sorted(present - set(wanted)):
            print(f"handoff_manifest: {level}/{name} is not a hand-off file")
            failed = True
        for name, (kind, where) in wanted.items():
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"handoff_manifest: {level}/{name} is missing or empty")
                failed = True
                continue
            print(f"handoff_manifest: {level}/{name}")
            rows.append((level, f"{level}/{name}", kind, where, str(os.path.getsize(path)), checksum(path)))
    if failed:
        sys.exit("handoff_manifest: FAIL")

    # Write the manifest beside the levels' folders
    manifest = os.path.join(root, "manifest.tsv")
    with open(manifest, "w") as stream:
        stream.write("level\tfile\tkind\tcorner_or_mode\tbytes\tsha256\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff_manifest: PASS, {len(rows)} files in {manifest}")


if __name__ == "__main__":
    main()
