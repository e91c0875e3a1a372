#!/usr/bin/env python3
"""Writes the GDS and the manifests of the hand-off check's faulty case; its other files are written by hand."""

import hashlib
import struct
from pathlib import Path

HERE = Path(__file__).parent
NULL_COMMIT = "0" * 40


def record(kind, data=b""):
    return struct.pack(">HH", len(data) + 4, kind) + data


def real8(value):
    """GDS eight-byte real: sign, excess-64 exponent of 16, 56-bit mantissa."""
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + int(round(value * 2 ** 56)).to_bytes(7, "big")


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


def gds(name, width_um, height_um):
    """One cell with its outline on prBoundary (189/4), dates left at zero so that the file never changes."""
    corners = [(0, 0), (width_um * 1000, 0), (width_um * 1000, height_um * 1000), (0, height_um * 1000), (0, 0)]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, bytes(24)),
        record(0x0206, text(name)),
        record(0x0305, real8(1e-3) + real8(1e-9)),
        record(0x0502, bytes(24)),
        record(0x0606, text(name)),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 189)),
        record(0x0E02, struct.pack(">h", 4)),
        record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in corners)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def manifest(folder, rows):
    lines = [f"# {folder.name} hand-off views, built from commit {NULL_COMMIT}", "file\tbytes\tsha256"]
    lines += [f"{name}\t{size}\t{digest}" for name, size, digest in rows]
    (folder / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")


def listing(folder):
    return [(path.name, path.stat().st_size, hashlib.sha256(path.read_bytes()).hexdigest())
            for path in sorted(folder.iterdir()) if path.is_file() and path.name != "MANIFEST.tsv"]


# The top is sound, apart from what it takes from the channel.
top = HERE / "trowel_dmc"
(top / "trowel_dmc.gds").write_bytes(gds("trowel_dmc", 40, 40))
manifest(top, listing(top))

# The channel's manifest names an abstract that is not there, and holds the sum of its netlist
# from before its second flop was renamed, which left the size as it was.
channel = HERE / "dmc_channel"
rows = []
for name, size, digest in listing(channel):
    if name == "dmc_channel.v":
        digest = hashlib.sha256((channel / name).read_bytes().replace(b"second", b"latter")).hexdigest()
    rows.append((name, size, digest))
lef = channel / "dmc_channel.lef"
rows.append(("dmc_channel_old.lef", lef.stat().st_size, hashlib.sha256(lef.read_bytes()).hexdigest()))
manifest(channel, sorted(rows))
