#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size and sha256."""

import argparse
import hashlib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    manifest = folder / "MANIFEST.tsv"
    files = sorted(p for p in folder.iterdir() if p.is_file() and p != manifest)
    lines = [f"# {args.level} hand-off views, built from commit {args.commit}",
             "file\tbytes\tsha256"]
    for path in files:
        lines.append(f"{path.name}\t{path.stat().st_size}\t{sha256(path)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(files)} files, commit {args.commit}")


if __name__ == "__main__":
    main()
