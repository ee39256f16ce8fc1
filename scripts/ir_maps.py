#!/usr/bin/env python3
"""Static IR drop maps of one level on one colour scale, from sign-off's ir voltage files."""

import argparse
import collections
import csv
import math
import os
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
TITLE_HEIGHT = 26
LEGEND_HEIGHT = 74
EMPTY = (70, 70, 70)
# The pictures are stored with 64 colours, and the rest go to outlines and text
COLOUR_STEPS = 24
FONT = "DejaVu-Sans"

# Region outlines: colour and legend text
REGION_STYLE = {
    "sram": ("white", "SRAM column"),
    "multiplier": ("magenta", "multiplier arrays"),
    "register_file": ("cyan", "register file"),
    "clock_buffer": ("black", "register file clock buffers"),
    "partition": ("white", "partition"),
}
# A unit's outline takes its densest tiles that together hold this share of its cell area, since
# its repair buffers spread thinly over the whole partition.
CLUSTER_SHARE = 0.6
CLUSTER_TILE_UM = 50.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_drops(path, net, level):
    """(instance, x, y, drop) of every row; the drop is counted from the rail's own level."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or tuple(column.strip() for column in header) != COLUMNS:
            fail(f"{path}: the header is {header}, not {list(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{number}: a value is not finite")
            # Supply pins are named after their net (VDD, VDD!, VDDARRAY!), so a file of the wrong net shows
            if not row[1].startswith(net):
                fail(f"{path}:{number}: pin {row[1]} in a map of {net}")
            # A node on the far side of its rail's level means the wrong net or supply
            beyond = volts > level + 0.001 if level else volts < -0.001
            if beyond:
                fail(f"{path}:{number}: {volts} V lies more than 1 mV beyond {level} V")
            rows.append((row[0].replace("\\", ""), x, y, abs(level - volts)))
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def read_regions(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    regions = collections.defaultdict(list)
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["region", "x0", "y0", "x1", "y1"]:
            fail(f"{path}: the header is {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read {row}")
            regions[row["region"]].append(box)
    if not regions:
        fail(f"{path} holds no region")
    return regions


def colour(fraction):
    """Blue through green and yellow to red, in COLOUR_STEPS steps."""
    stops = [(0.0, (0, 0, 255)), (0.33, (0, 200, 0)), (0.66, (255, 230, 0)), (1.0, (255, 0, 0))]
    fraction = min(int(max(fraction, 0.0) * COLOUR_STEPS), COLOUR_STEPS - 1) / (COLOUR_STEPS - 1)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


class Scale:
    """Drop in volts to a fraction of the colour bar, linear from 0 or logarithmic from a floor."""

    def __init__(self, top, floor):
        self.top = top
        self.floor = floor

    def fraction(self, drop):
        if self.floor is None:
            return drop / self.top
        if drop <= self.floor:
            return 0.0
        return math.log10(drop / self.floor) / math.log10(self.top / self.floor)

    def ticks(self):
        if self.floor is None:
            step = nice_step(self.top / 5)
            return [index * step for index in range(int(self.top / step + 1e-9) + 1)]
        ticks = []
        decade = 10 ** math.floor(math.log10(self.floor))
        while decade <= self.top * 1.0001:
            for multiple in (1, 2, 5):
                value = multiple * decade
                if self.floor * 0.9999 <= value <= self.top * 1.0001:
                    ticks.append(value)
            decade *= 10
        return ticks


def nice_step(raw):
    power = 10 ** math.floor(math.log10(raw))
    for multiple in (1, 2, 5, 10):
        if multiple * power >= raw:
            return multiple * power
    return 10 * power


def nice_top(value):
    """The next value of 1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8 times a power of ten."""
    power = 10 ** math.floor(math.log10(value))
    for multiple in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if multiple * power >= value * 0.9999:
            return multiple * power
    return 10 * power


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def cluster_edges(boxes):
    """Outline of a unit's densest tiles, as edges in um, and a label point for each large cluster."""
    area = collections.Counter()
    for x0, y0, x1, y1 in boxes:
        tile = (int((x0 + x1) / 2 // CLUSTER_TILE_UM), int((y0 + y1) / 2 // CLUSTER_TILE_UM))
        area[tile] += max((x1 - x0) * (y1 - y0), 1.0)
    total = sum(area.values())
    chosen = set()
    held = 0.0
    for tile, value in area.most_common():
        if held >= CLUSTER_SHARE * total:
            break
        chosen.add(tile)
        held += value

    # Clusters of touching tiles; a cluster of one or two tiles is left undrawn
    clusters = []
    left = set(chosen)
    while left:
        stack = [left.pop()]
        cluster = set(stack)
        while stack:
            tx, ty = stack.pop()
            for neighbour in ((tx - 1, ty), (tx + 1, ty), (tx, ty - 1), (tx, ty + 1)):
                if neighbour in left:
                    left.remove(neighbour)
                    cluster.add(neighbour)
                    stack.append(neighbour)
        if len(cluster) >= 3:
            clusters.append(cluster)

    edges = []
    anchors = []
    for cluster in clusters:
        for tx, ty in cluster:
            for dx, dy, edge in ((-1, 0, ((tx, ty), (tx, ty + 1))), (1, 0, ((tx + 1, ty), (tx + 1, ty + 1))),
                                 (0, -1, ((tx, ty), (tx + 1, ty))), (0, 1, ((tx, ty + 1), (tx + 1, ty + 1)))):
                if (tx + dx, ty + dy) not in cluster:
                    edges.append(tuple((ex * CLUSTER_TILE_UM, ey * CLUSTER_TILE_UM) for ex, ey in edge))
        weight = sum(area[tile] for tile in cluster)
        if weight < 0.15 * held:
            continue
        middle_x = sum((tx + 0.5) * area[(tx, ty)] for tx, ty in cluster) / weight
        middle_y = sum((ty + 0.5) * area[(tx, ty)] for tx, ty in cluster) / weight
        anchor = min(cluster, key=lambda tile: (tile[0] + 0.5 - middle_x) ** 2 + (tile[1] + 0.5 - middle_y) ** 2)
        anchors.append(((anchor[0] + 0.5) * CLUSTER_TILE_UM, (anchor[1] + 0.5) * CLUSTER_TILE_UM))
    return edges, anchors


class Frame:
    """Microns of the level to pixels of the picture."""

    def __init__(self, x0, y0, x1, y1, bin_um, pixels_per_bin):
        self.x0, self.y0, self.bin, self.pixels = x0, y0, bin_um, pixels_per_bin
        self.columns = int((x1 - x0) / bin_um) + 1
        self.rows = int((y1 - y0) / bin_um) + 1
        self.width = self.columns * pixels_per_bin
        self.height = self.rows * pixels_per_bin

    def bin_of(self, x, y):
        column = min(int((x - self.x0) / self.bin), self.columns - 1)
        row = min(int((y - self.y0) / self.bin), self.rows - 1)
        return column, self.rows - 1 - row

    def pixel(self, x, y):
        return (round((x - self.x0) / self.bin * self.pixels),
                TITLE_HEIGHT + round(self.height - (y - self.y0) / self.bin * self.pixels))


def draw_map(args, frame, scale, state, net, rows, overlays, out_path):
    # Fillers tie with their neighbours, so a logic cell names the worst point where one ties
    worst = max(rows, key=lambda row: (round(row[3], 6), not row[0].startswith("FILLER")))
    grid = {}
    for _, x, y, drop in rows:
        key = frame.bin_of(x, y)
        if key not in grid or drop > grid[key]:
            grid[key] = drop

    # Raster: title band, map, legend band
    width = max(frame.width, 820)
    height = TITLE_HEIGHT + frame.height + LEGEND_HEIGHT
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(px, py, rgb):
        index = (py * width + px) * 3
        pixels[index:index + 3] = bytes(rgb)

    for row in range(frame.rows):
        for column in range(frame.columns):
            value = grid.get((column, row))
            rgb = EMPTY if value is None else colour(scale.fraction(value))
            for dy in range(frame.pixels):
                for dx in range(frame.pixels):
                    put(column * frame.pixels + dx, TITLE_HEIGHT + row * frame.pixels + dy, rgb)

    bar_x0, bar_x1 = 10, 410
    bar_y0 = TITLE_HEIGHT + frame.height + 8
    bar_y1 = bar_y0 + 14
    for px in range(bar_x0, bar_x1):
        rgb = colour((px - bar_x0) / (bar_x1 - bar_x0 - 1))
        for py in range(bar_y0, bar_y1):
            put(px, py, rgb)

    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, "base.png")
        write_png(base, width, height, pixels)
        command = ["convert", base, "-font", FONT]

        # Overlays
        for name, kind, data in overlays:
            stroke = REGION_STYLE.get(name, ("white", ""))[0]
            if kind == "boxes":
                draws = []
                for x0, y0, x1, y1 in data:
                    (px0, py1), (px1, py0) = frame.pixel(x0, y0), frame.pixel(x1, y1)
                    draws.append(f"rectangle {px0},{py0} {px1},{py1}")
                command += ["-fill", "none", "-stroke", stroke, "-strokewidth", "1", "-draw", " ".join(draws)]
            elif kind == "edges":
                draws = []
                for (ax, ay), (bx, by) in data:
                    (pa_x, pa_y), (pb_x, pb_y) = frame.pixel(ax, ay), frame.pixel(bx, by)
                    draws.append(f"line {pa_x},{pa_y} {pb_x},{pb_y}")
                command += ["-fill", "none", "-stroke", stroke, "-strokewidth", "2", "-draw", " ".join(draws)]
            elif kind == "points":
                draws = []
                for x, y in data:
                    px, py = frame.pixel(x, y)
                    draws.append(f"rectangle {px - 1},{py - 1} {px + 1},{py + 1}")
                command += ["-fill", stroke, "-stroke", "none", "-draw", " ".join(draws)]
            elif kind == "labels":
                for x, y, text in data:
                    px, py = frame.pixel(x, y)
                    command += ["-stroke", "none", "-pointsize", "12", "-undercolor", "#00000090",
                                "-fill", "white", "-annotate", f"+{px}+{py}", text, "-undercolor", "none"]

        # Worst point
        px, py = frame.pixel(worst[1], worst[2])
        command += ["-fill", "none", "-stroke", "black", "-strokewidth", "3",
                    "-draw", f"circle {px},{py} {px + 9},{py}",
                    "-stroke", "white", "-strokewidth", "1", "-draw", f"circle {px},{py} {px + 9},{py}"]
        text_x = px + 12 if px < frame.width - 260 else px - 250
        text_y = py + 4 if py > TITLE_HEIGHT + 14 else py + 18
        label = f"worst {worst[3] * 1e3:.2f} mV"
        command += ["-stroke", "none", "-pointsize", "13", "-undercolor", "#00000090", "-fill", "white",
                    "-annotate", f"+{text_x}+{text_y}", label, "-undercolor", "none"]

        # Title
        percent = 100 * worst[3] / args.supply
        title = (f"{args.level} {net}, {args.caption[state]}: worst {worst[3] * 1e3:.2f} mV "
                 f"({percent:.3f}%) at {worst[0]}")
        command += ["-fill", "black", "-pointsize", "13", "-annotate", "+6+18", title]

        # Colour bar
        tick_draws = []
        for value in scale.ticks():
            tick_x = bar_x0 + round(scale.fraction(value) * (bar_x1 - bar_x0 - 1))
            tick_draws.append(f"line {tick_x},{bar_y1} {tick_x},{bar_y1 + 4}")
            command += ["-stroke", "none", "-fill", "black", "-pointsize", "11",
                        "-annotate", f"+{tick_x - 8}+{bar_y1 + 15}", f"{value * 1e3:g}"]
        share = args.share / 100 * args.supply
        if share <= scale.top:
            share_x = bar_x0 + round(scale.fraction(share) * (bar_x1 - bar_x0 - 1))
            tick_draws.append(f"line {share_x},{bar_y0 - 4} {share_x},{bar_y1}")
            share_text = f"long tick: the level's {args.share}% share ({share * 1e3:.1f} mV)"
        else:
            share_text = f"the level's {args.share}% share ({share * 1e3:.1f} mV) lies beyond the scale"
        command += ["-stroke", "black", "-strokewidth", "2", "-draw", " ".join(tick_draws),
                    "-stroke", "none", "-fill", "black", "-pointsize", "11",
                    "-annotate", f"+{bar_x1 + 8}+{bar_y0 + 4}", f"mV of drop, {scale_text(scale)}",
                    "-annotate", f"+{bar_x1 + 8}+{bar_y0 + 18}", share_text]

        # Legend of the outlines
        legend_x = 10
        legend_y = bar_y1 + 34
        shown = [name for name, _, _ in overlays if name in REGION_STYLE]
        for name in dict.fromkeys(shown):
            stroke, text = REGION_STYLE[name]
            if stroke == "white":
                command += ["-fill", "rgb(70,70,70)", "-stroke", "none",
                            "-draw", f"rectangle {legend_x - 2},{legend_y - 12} {legend_x + 20},{legend_y + 4}"]
            if name == "clock_buffer":
                command += ["-fill", stroke, "-stroke", "none",
                            "-draw", f"rectangle {legend_x + 7},{legend_y - 6} {legend_x + 10},{legend_y - 3}"]
            else:
                command += ["-fill", "none", "-stroke", stroke, "-strokewidth", "2",
                            "-draw", f"rectangle {legend_x},{legend_y - 9} {legend_x + 18},{legend_y + 1}"]
            command += ["-stroke", "none", "-fill", "black", "-pointsize", "11",
                        "-annotate", f"+{legend_x + 24}+{legend_y}", text]
            legend_x += 36 + 6.5 * len(text)
        grey_text = "no pin of the level's cells"
        command += ["-fill", "rgb(70,70,70)", "-stroke", "none",
                    "-draw", f"rectangle {legend_x},{legend_y - 10} {legend_x + 18},{legend_y + 2}",
                    "-fill", "black", "-annotate", f"+{legend_x + 24}+{legend_y}", grey_text]

        command += ["+dither", "-colors", "64", f"PNG8:{out_path}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out_path):
            fail(f"convert failed on {out_path}: {result.stderr.strip()}")

    size_kb = os.path.getsize(out_path) / 1024
    if size_kb > args.max_kb:
        fail(f"{out_path} is {size_kb:.0f} KB, over {args.max_kb} KB")
    print(f"{out_path}: {net} {state}, worst {worst[3] * 1e3:.2f} mV ({percent:.3f}%) at {worst[0]} "
          f"({worst[1]:.1f}, {worst[2]:.1f}), {size_kb:.0f} KB")


def scale_text(scale):
    if scale.floor is None:
        return f"linear, 0 to {scale.top * 1e3:g}"
    return f"logarithmic, {scale.floor * 1e3:g} to {scale.top * 1e3:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, the start of each picture's name")
    parser.add_argument("--map", nargs=3, action="append", required=True, metavar=("STATE", "NET", "CSV"),
                        help="a map: state (after, before), net and sign-off's NET.voltage.csv")
    parser.add_argument("--caption", nargs=2, action="append", default=[], metavar=("STATE", "TEXT"),
                        help="what a state's maps show, for their titles")
    parser.add_argument("--regions", required=True, help="the level's shapes from scripts/ir_regions.tcl")
    parser.add_argument("--partition-regions", help="the partition's shapes, drawn into each partition of a top")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power nets; every other net is a ground")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysis, V")
    parser.add_argument("--share", type=float, required=True, help="the level's share of the limit, percent")
    parser.add_argument("--bin", type=float, default=7.56, help="bin size, um (two rows keep both rails in every bin)")
    parser.add_argument("--pixels", type=int, default=2, help="pixels a bin")
    parser.add_argument("--log-from", type=float, help="floor of a logarithmic scale, mV; linear without it")
    parser.add_argument("--max-kb", type=float, default=200.0, help="largest picture, KB")
    args = parser.parse_args()
    args.caption = dict(args.caption)

    if shutil.which("convert") is None:
        fail("ImageMagick's convert is not installed")
    for state, _, _ in args.map:
        if state not in args.caption:
            fail(f"no --caption for the state {state}")

    maps = []
    for state, net, path in args.map:
        level = args.supply if net in args.power else 0.0
        maps.append((state, net, read_drops(path, net, level)))

    # Overlays
    regions = read_regions(args.regions)
    overlays = []
    partitions = {name: boxes[0] for name, boxes in regions.items() if name.startswith("u_eng")}
    if partitions:
        overlays.append(("partition", "boxes", list(partitions.values())))
        inner = read_regions(args.partition_regions) if args.partition_regions else {}
        for name in ("sram", "multiplier", "register_file"):
            if name not in inner:
                continue
            for x0, y0, _, _ in partitions.values():
                if name == "sram":
                    shifted = [(x0 + a, y0 + b, x0 + c, y0 + d) for a, b, c, d in inner[name]]
                    overlays.append((name, "boxes", shifted))
                else:
                    edges, _ = cluster_edges(inner[name])
                    overlays.append((name, "edges", [((x0 + ax, y0 + ay), (x0 + bx, y0 + by))
                                                     for (ax, ay), (bx, by) in edges]))
    else:
        for name in ("sram", "multiplier", "register_file", "clock_buffer"):
            if name not in regions:
                fail(f"{args.regions} has no {name}")
        overlays.append(("sram", "boxes", regions["sram"]))
        labels = []
        for name, text in (("multiplier", "multipliers"), ("register_file", "register file")):
            edges, anchors = cluster_edges(regions[name])
            overlays.append((name, "edges", edges))
            labels += [(x - 40, y, text) for x, y in anchors]
        overlays.append(("clock_buffer", "points",
                         [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in regions["clock_buffer"]]))
        column = regions["sram"]
        labels.append((min(box[0] for box in column) + 20, max(box[3] for box in column) - 40, "SRAM column"))
        overlays.append(("labels", "labels", labels))

    # One frame and one scale for every map of the level
    everything = [row for _, _, rows in maps for row in rows]
    frame = Frame(min(row[1] for row in everything), min(row[2] for row in everything),
                  max(row[1] for row in everything), max(row[2] for row in everything), args.bin, args.pixels)
    top = nice_top(max(row[3] for row in everything))
    floor = args.log_from / 1e3 if args.log_from else None
    if floor is not None and floor >= top:
        fail(f"the floor of the scale, {args.log_from} mV, is not below the worst drop")
    scale = Scale(top, floor)

    os.makedirs(args.out, exist_ok=True)
    for state, net, rows in maps:
        suffix = "" if state == "after" else f"_{state}"
        extra = []
        for name, (x0, y0, x1, y1) in sorted(partitions.items()):
            node = [row for row in rows if row[0] == name]
            if not node:
                fail(f"the {net} map of {state} has no node for {name}")
            # A partition is one node of the top's solution
            below = 18 * args.bin / args.pixels
            extra.append((x0 + below / 2, y1 - below, f"{name}: {node[0][3] * 1e3:.2f} mV at its node"))
        layers = overlays + ([("labels", "labels", extra)] if extra else [])
        draw_map(args, frame, scale, state, net, rows, layers,
                 os.path.join(args.out, f"{args.level}_ir_{net.lower()}{suffix}.png"))


if __name__ == "__main__":
    main()
