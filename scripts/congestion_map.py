#!/usr/bin/env python3
"""Global-route congestion map from the dump that scripts/congestion_dump.tcl writes.

Demand: every guide that runs along its layer's direction over two or more gcells adds one track to each
gcell it covers, on that layer. Capacity: the tracks that cross a gcell on a layer (the gcell's extent
across the layer's direction over the layer's pitch), times one minus the layer's adjustment in the
global-route stage; over a block (SRAM or PLL) the tracks are cut, in proportion to the part of the gcell it covers, to the share of the block's width
(vertical layers) or height (horizontal layers) that its obstructions and pin shapes leave free, which
scripts/congestion_dump.tcl measures from the master (blocks are placed R0 or MX, which keep that share).
Both are summed over the vertical and over the horizontal signal layers, and the map shows their ratio
for each gcell: the left panel vertical, the right panel horizontal.

This is the project's own estimate from the stored guides, not the router's internal edge capacities,
and it reads high: a guide counts on every gcell it covers, its end gcells included, where the router
counts the edges between gcells. In r05 the router reported no overflow where this map shows ratios up to
1.44. The power grid's vias and the cells' pin blockages are not taken off the capacity. The map is for
comparing floorplans and finding where demand gathers, not a pass or fail.

Colours: ratio 0 dark blue, 0.5 green, 0.8 yellow, 1.0 red, above 1.0 magenta; grey where blocks leave
no capacity and no guide runs; light grey outside the core; blocks outlined in black.

Usage: congestion_map.py DUMP PNG REPORT
"""
import struct
import sys
import zlib

import numpy as np


def read_dump(path):
    data = {"layers": [], "blocks": [], "guides": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "g":
                data["guides"].setdefault(fields[1], []).append([int(v) for v in fields[2:6]])
            elif kind == "dbu":
                data["dbu"] = int(fields[1])
            elif kind in ("gridx", "gridy"):
                data[kind] = np.array([int(v) for v in fields[1:]], dtype=np.int64)
            elif kind == "core":
                data["core"] = [int(v) for v in fields[1:5]]
            elif kind == "layer":
                data["layers"].append((fields[1], fields[2], int(fields[3]), float(fields[4])))
            elif kind == "block":
                data["blocks"].append((fields[1], [int(v) for v in fields[2:6]],
                                       {k: float(v) for k, v in (f.split(":") for f in fields[6:])}))
            else:
                raise SystemExit(f"{path}:{number}: line not understood: {line.strip()}")
    for key in ("dbu", "gridx", "gridy", "core"):
        if key not in data:
            raise SystemExit(f"{path}: no '{key}' line")
    if not data["layers"] or not data["guides"]:
        raise SystemExit(f"{path}: no layers or no guides")
    return data


def cell_edges(grid):
    step = grid[1] - grid[0]
    return np.append(grid, grid[-1] + step)


def index_of(edges, value):
    return int(np.clip(np.searchsorted(edges, value, side="right") - 1, 0, len(edges) - 2))


def build(data):
    xe, ye = cell_edges(data["gridx"]), cell_edges(data["gridy"])
    nx, ny = len(xe) - 1, len(ye) - 1
    result = {}
    for name, direction, pitch, adjustment in data["layers"]:
        horizontal = direction.upper().startswith("HORIZONTAL")
        extent = np.diff(ye)[:, None] * np.ones((1, nx)) if horizontal else np.ones((ny, 1)) * np.diff(xe)[None, :]
        capacity = np.floor(extent / pitch) * (1.0 - adjustment)
        for _, box, blocked in data["blocks"]:
            if name in blocked:
                over_x = np.clip(np.minimum(xe[1:], box[2]) - np.maximum(xe[:-1], box[0]), 0, None) / np.diff(xe)
                over_y = np.clip(np.minimum(ye[1:], box[3]) - np.maximum(ye[:-1], box[1]), 0, None) / np.diff(ye)
                capacity *= 1.0 - np.outer(over_y, over_x) * blocked[name]
        diff = np.zeros((ny + 1, nx + 1))
        for x0, y0, x1, y1 in data["guides"].get(name, []):
            i0, i1 = index_of(xe, x0), index_of(xe, x1 - 1)
            j0, j1 = index_of(ye, y0), index_of(ye, y1 - 1)
            if horizontal and i1 > i0 or not horizontal and j1 > j0:
                diff[j0, i0] += 1
                diff[j0, i1 + 1] -= 1
                diff[j1 + 1, i0] -= 1
                diff[j1 + 1, i1 + 1] += 1
        usage = diff.cumsum(axis=0).cumsum(axis=1)[:ny, :nx]
        result[name] = (horizontal, usage, capacity)
    return xe, ye, result


def colour(ratio):
    stops = [(0.0, (20, 30, 140)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    out = np.zeros(ratio.shape + (3,))
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        mask = (ratio >= r0) & (ratio <= r1)
        t = ((ratio - r0) / (r1 - r0))[mask][:, None]
        out[mask] = np.array(c0) * (1 - t) + np.array(c1) * t
    out[ratio > 1.0] = (230, 0, 230)
    return out


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    dump, png, report = sys.argv[1:]
    data = read_dump(dump)
    xe, ye, layers = build(data)
    dbu = data["dbu"]
    cx = (xe[:-1] + xe[1:]) / 2
    cy = (ye[:-1] + ye[1:]) / 2
    core = data["core"]
    in_core = np.outer((cy >= core[1]) & (cy < core[3]), (cx >= core[0]) & (cx < core[2]))

    lines = [f"congestion map from {dump}: {len(cx)} x {len(cy)} gcells of {(xe[1] - xe[0]) / dbu:.2f} um"]
    lines.append("layer      dir  demand (track-gcells)  capacity  ratio  over-capacity gcells")
    panels = []
    for horizontal in (False, True):
        usage = sum(u for h, u, c in layers.values() if h == horizontal)
        capacity = sum(c for h, u, c in layers.values() if h == horizontal)
        for name, (h, u, c) in layers.items():
            if h == horizontal:
                over = int(((u > c) & in_core).sum())
                lines.append(f"{name:<10} {'H' if h else 'V'}    {u[in_core].sum():>12.0f}  {c[in_core].sum():>12.0f}  "
                             f"{u[in_core].sum() / max(c[in_core].sum(), 1):.3f}  {over}")
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(capacity > 0, usage / np.maximum(capacity, 1e-9), np.where(usage > 0, 9.99, np.nan))
        name = "horizontal" if horizontal else "vertical"
        valid = in_core & ~np.isnan(ratio)
        lines.append(f"{name}: gcells in the core {int(in_core.sum())}, at or above 0.9 {int((ratio[valid] >= 0.9).sum())}, "
                     f"above 1.0 {int((ratio[valid] > 1.0).sum())}, largest ratio {np.nanmax(ratio[valid]):.2f}")
        order = np.argsort(np.where(valid, ratio, -1), axis=None)[::-1][:8]
        for flat in order:
            j, i = np.unravel_index(flat, ratio.shape)
            lines.append(f"  {name} hot spot at ({cx[i] / dbu:.1f}, {cy[j] / dbu:.1f}) um: ratio {ratio[j, i]:.2f}, "
                         f"demand {usage[j, i]:.0f}, capacity {capacity[j, i]:.1f}")
        pixels = colour(np.nan_to_num(ratio, nan=0.0))
        pixels[np.isnan(ratio)] = (150, 150, 150)
        pixels[~in_core] = (225, 225, 225)
        for _, box, _ in data["blocks"]:
            i0, i1 = index_of(xe, box[0]), index_of(xe, box[2] - 1)
            j0, j1 = index_of(ye, box[1]), index_of(ye, box[3] - 1)
            pixels[j0:j1 + 1, [i0, i1]] = 0
            pixels[[j0, j1], i0:i1 + 1] = 0
        panels.append(np.repeat(np.repeat(pixels[::-1], 2, axis=0), 2, axis=1))
    gap = np.full((panels[0].shape[0], 16, 3), 255.0)
    write_png(png, np.concatenate([panels[0], gap, panels[1]], axis=1))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
