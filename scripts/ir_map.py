#!/usr/bin/env python3
"""Static IR drop map of the SRAM macro row, drawn from the voltage files of a sign-off run."""
import argparse
import csv
import json
import math
import os
import re
import struct
import subprocess
import sys
import tempfile
import tomllib
import zlib

import numpy as np

WIDTH = 1000
MARGIN_LEFT = 48
MARGIN_RIGHT = 16
ROW_MARGIN_UM = 4.0
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class MapError(Exception):
    pass


# 5x8 bitmap font, one hex byte per row, bit 4 is the left column
FONT_ROWS = """
0 0e 11 13 15 19 11 0e 00
1 04 0c 04 04 04 04 0e 00
2 0e 11 01 02 04 08 1f 00
3 1f 02 04 02 01 11 0e 00
4 02 06 0a 12 1f 02 02 00
5 1f 10 1e 01 01 11 0e 00
6 06 08 10 1e 11 11 0e 00
7 1f 01 02 04 08 08 08 00
8 0e 11 11 0e 11 11 0e 00
9 0e 11 11 0f 01 02 0c 00
A 0e 11 11 1f 11 11 11 00
B 1e 11 11 1e 11 11 1e 00
C 0e 11 10 10 10 11 0e 00
D 1c 12 11 11 11 12 1c 00
E 1f 10 10 1e 10 10 1f 00
F 1f 10 10 1e 10 10 10 00
G 0e 11 10 17 11 11 0f 00
H 11 11 11 1f 11 11 11 00
I 0e 04 04 04 04 04 0e 00
J 07 02 02 02 02 12 0c 00
K 11 12 14 18 14 12 11 00
L 10 10 10 10 10 10 1f 00
M 11 1b 15 15 11 11 11 00
N 11 11 19 15 13 11 11 00
O 0e 11 11 11 11 11 0e 00
P 1e 11 11 1e 10 10 10 00
Q 0e 11 11 11 15 12 0d 00
R 1e 11 11 1e 14 12 11 00
S 0f 10 10 0e 01 01 1e 00
T 1f 04 04 04 04 04 04 00
U 11 11 11 11 11 11 0e 00
V 11 11 11 11 11 0a 04 00
W 11 11 11 15 15 15 0a 00
X 11 11 0a 04 0a 11 11 00
Y 11 11 0a 04 04 04 04 00
Z 1f 01 02 04 08 10 1f 00
a 00 00 0e 01 0f 11 0f 00
b 10 10 16 19 11 11 1e 00
c 00 00 0e 10 10 11 0e 00
d 01 01 0d 13 11 11 0f 00
e 00 00 0e 11 1f 10 0e 00
f 06 09 08 1c 08 08 08 00
g 00 00 0f 11 11 0f 01 0e
h 10 10 16 19 11 11 11 00
i 04 00 0c 04 04 04 0e 00
j 02 00 06 02 02 02 12 0c
k 10 10 12 14 18 14 12 00
l 0c 04 04 04 04 04 0e 00
m 00 00 1a 15 15 15 15 00
n 00 00 16 19 11 11 11 00
o 00 00 0e 11 11 11 0e 00
p 00 00 1e 11 11 1e 10 10
q 00 00 0f 11 11 0f 01 01
r 00 00 16 19 10 10 10 00
s 00 00 0e 10 0e 01 1e 00
t 08 08 1c 08 08 09 06 00
u 00 00 11 11 11 13 0d 00
v 00 00 11 11 11 0a 04 00
w 00 00 11 11 15 15 0a 00
x 00 00 11 0a 04 0a 11 00
y 00 00 11 11 11 0f 01 0e
z 00 00 1f 02 04 08 1f 00
. 00 00 00 00 00 0c 0c 00
, 00 00 00 00 00 0c 04 08
: 00 0c 0c 00 0c 0c 00 00
; 00 0c 0c 00 0c 04 08 00
% 18 19 02 04 08 13 03 00
( 02 04 08 08 08 04 02 00
) 08 04 02 02 02 04 08 00
/ 00 01 02 04 08 10 00 00
- 00 00 00 1f 00 00 00 00
_ 00 00 00 00 00 00 1f 00
= 00 00 1f 00 1f 00 00 00
+ 00 04 04 1f 04 04 00 00
< 02 04 08 10 08 04 02 00
> 08 04 02 01 02 04 08 00
[ 0e 08 08 08 08 08 0e 00
] 0e 02 02 02 02 02 0e 00
? 0e 11 01 02 04 00 04 00
"""
FONT = {}
for font_line in FONT_ROWS.strip().splitlines():
    glyph, *rows = font_line.split()
    FONT[glyph] = np.array([[(int(row, 16) >> (4 - column)) & 1 for column in range(5)] for row in rows], dtype=bool)
FONT[" "] = np.zeros((8, 5), dtype=bool)


def text_width(text, scale=1):
    return len(text) * 6 * scale


def draw_text(image, x, y, text, colour=(0, 0, 0), scale=1):
    for index, char in enumerate(text):
        glyph = FONT.get(char, FONT["?"])
        if scale > 1:
            glyph = glyph.repeat(scale, axis=0).repeat(scale, axis=1)
        left = x + index * 6 * scale
        top = y
        height, width = glyph.shape
        region = image[top:top + height, left:left + width]
        region[glyph[:region.shape[0], :region.shape[1]]] = colour


def draw_box(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def write_png(path, image, note):
    height, width, _ = image.shape

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


# Colour scale
# Viridis-like below the limit, orange to dark red above it, so a pin over
# the limit never shares a colour with one under it.
BELOW = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
ABOVE = np.array([(255, 150, 40), (220, 40, 30), (110, 0, 0)], dtype=float)
EMPTY = np.array((228, 228, 228), dtype=np.uint8)


def colours(drop_mv, limit_mv, top_mv):
    drop_mv = np.asarray(drop_mv, dtype=float)
    result = np.zeros(drop_mv.shape + (3,))
    below = drop_mv <= limit_mv
    position = np.clip(drop_mv / limit_mv, 0, 1) * (len(BELOW) - 1)
    for channel in range(3):
        result[..., channel] = np.where(
            below,
            np.interp(position, np.arange(len(BELOW)), BELOW[:, channel]),
            np.interp(np.clip((drop_mv - limit_mv) / (top_mv - limit_mv), 0, 1) * (len(ABOVE) - 1),
                      np.arange(len(ABOVE)), ABOVE[:, channel]))
    return result.astype(np.uint8)


# Inputs
def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path}: missing")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise MapError(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise MapError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                raise MapError(f"{path}:{number}: unreadable number in {row}")
            names.append(row[0])
    if not volts:
        raise MapError(f"{path}: no pins")
    values = np.array(volts)
    if not np.all(np.isfinite(values)):
        raise MapError(f"{path}: voltage that is not a finite number")
    return names, np.array(xs), np.array(ys), values


def read_supply(path):
    if not os.path.isfile(path):
        raise MapError(f"{path}: missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    raise MapError(f"{path}: no 'Supply voltage' line")


def read_limit_pct(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle).get("limits", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise MapError(f"{path}: {error}")
    if "ir_drop_pct" not in limits:
        raise MapError(f"{path}: no ir_drop_pct under [limits]")
    return float(limits["ir_drop_pct"])


MACRO_TCL = """
read_db {%s}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "DIE [expr {[$die xMin]/$dbu}] [expr {[$die yMin]/$dbu}] [expr {[$die xMax]/$dbu}] [expr {[$die yMax]/$dbu}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [expr {[$box xMin]/$dbu}] [expr {[$box yMin]/$dbu}] [expr {[$box xMax]/$dbu}] [expr {[$box yMax]/$dbu}]"
  }
}
"""


def read_macros(database):
    if not os.path.isfile(database):
        raise MapError(f"{database}: missing")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MACRO_TCL % os.path.abspath(database))
    try:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise MapError(f"openroad on {database}: {error}")
    finally:
        os.unlink(script.name)
    die, macros = None, []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["DIE"]:
            die = tuple(float(value) for value in fields[1:5])
        elif fields[:1] == ["MACRO"]:
            macros.append((fields[1],) + tuple(float(value) for value in fields[2:6]))
    if result.returncode != 0 or die is None or not macros:
        raise MapError(f"openroad on {database} gave no die or no macros (exit {result.returncode})")
    return die, macros


def short_label(instance):
    top = instance.split(".")[0]
    if top.startswith("u_"):
        top = top[2:]
    return top.split("_")[0].upper()


# Drawing
def draw_panel(image, top, net, points, supply, window, scale, macros, limit_mv, top_mv, bin_um):
    names, xs, ys, volts = points
    x0, y0, x1, y1 = window
    drop_mv = np.abs(supply - volts) * 1000.0
    height = int(round((y1 - y0) * scale))
    plot_width = int(round((x1 - x0) * scale))
    left = MARGIN_LEFT

    macro_names = {macro[0] for macro in macros}
    is_macro = np.array([name in macro_names for name in names])
    inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)

    # Worst pin per bin, standard cells only
    columns = int(math.ceil((x1 - x0) / bin_um))
    rows = int(math.ceil((y1 - y0) / bin_um))
    worst = np.full((rows, columns), -1.0)
    cells = inside & ~is_macro
    column_index = np.minimum(((xs[cells] - x0) / bin_um).astype(int), columns - 1)
    row_index = np.minimum(((ys[cells] - y0) / bin_um).astype(int), rows - 1)
    np.maximum.at(worst, (row_index, column_index), drop_mv[cells])

    pixel_x = x0 + (np.arange(plot_width) + 0.5) / scale
    pixel_y = y1 - (np.arange(height) + 0.5) / scale
    bin_column = np.minimum(((pixel_x - x0) / bin_um).astype(int), columns - 1)
    bin_row = np.minimum(((pixel_y - y0) / bin_um).astype(int), rows - 1)
    values = worst[bin_row[:, None], bin_column[None, :]]
    panel = colours(np.maximum(values, 0), limit_mv, top_mv)
    panel[values < 0] = EMPTY
    image[top:top + height, left:left + plot_width] = panel

    def to_pixel(x, y):
        return left + int(round((x - x0) * scale)), top + int(round((y1 - y) * scale))

    # Macro outlines and their supply nodes
    for name, mx0, my0, mx1, my1 in macros:
        box_left, box_bottom = to_pixel(mx0, my0)
        box_right, box_top = to_pixel(mx1, my1)
        draw_box(image, box_left, max(box_top, top), box_right, min(box_bottom, top + height - 1), (0, 0, 0), 2)
        label = short_label(name)
        centre = (box_left + box_right) // 2
        draw_text(image, centre - text_width(label) // 2, max(box_top, top) + 5, label)
        nodes = np.flatnonzero(np.array([node == name for node in names]))
        for node in nodes:
            node_x, node_y = to_pixel(xs[node], ys[node])
            colour = colours(drop_mv[node], limit_mv, top_mv)
            image[node_y - 5:node_y + 6, node_x - 5:node_x + 6] = (0, 0, 0)
            image[node_y - 4:node_y + 5, node_x - 4:node_x + 5] = colour
            value = f"{drop_mv[node]:.1f}"
            draw_text(image, centre - text_width(value) // 2, node_y + 9, value)

    # Worst pin in the window
    worst_index = np.flatnonzero(inside)[np.argmax(drop_mv[inside])]
    mark_x, mark_y = to_pixel(xs[worst_index], ys[worst_index])
    for width, colour in ((1, (255, 255, 255)), (0, (0, 0, 0))):
        for offset in range(-7, 8):
            for column in (mark_x + offset, mark_x - offset):
                row = mark_y + offset
                image[max(row - width, 0):row + width + 1, max(column - width, 0):column + width + 1] = colour

    draw_box(image, left - 1, top - 1, left + plot_width, top + height, (0, 0, 0))

    # Axes in um
    step = 10
    for tick in range(int(math.ceil(x0 / step)) * step, int(x1) + 1, step):
        pixel, _ = to_pixel(tick, y0)
        image[top + height:top + height + 4, pixel] = (0, 0, 0)
        draw_text(image, pixel - text_width(str(tick)) // 2, top + height + 6, str(tick))
    for tick in range(int(math.ceil(y0 / step)) * step, int(y1) + 1, step):
        _, pixel = to_pixel(x0, tick)
        image[pixel, left - 5:left - 1] = (0, 0, 0)
        draw_text(image, left - 8 - text_width(str(tick)), pixel - 4, str(tick))
    draw_text(image, 4, top - 2, net, scale=2)

    all_worst = int(np.argmax(drop_mv))
    return {
        "row_worst_mv": float(drop_mv[worst_index]),
        "row_worst_at": (float(xs[worst_index]), float(ys[worst_index]), names[worst_index]),
        "net_worst_mv": float(drop_mv[all_worst]),
    }


def draw_scale(image, top, limit_mv, top_mv, limit_pct):
    left = MARGIN_LEFT
    width = 600
    steps = np.linspace(0, top_mv, width)
    image[top:top + 14, left:left + width] = colours(steps, limit_mv, top_mv)[None, :, :]
    draw_box(image, left - 1, top - 1, left + width, top + 14, (0, 0, 0))
    for tick in range(0, int(top_mv) + 1, 5):
        pixel = left + int(round(tick / top_mv * (width - 1)))
        image[top + 15:top + 19, pixel] = (0, 0, 0)
        draw_text(image, pixel - text_width(str(tick)) // 2, top + 21, str(tick))
    limit_pixel = left + int(round(limit_mv / top_mv * (width - 1)))
    image[top - 6:top + 20, limit_pixel - 1:limit_pixel + 2] = (0, 0, 0)
    draw_text(image, limit_pixel + 4, top - 12, f"limit {limit_mv:.1f} mV ({limit_pct:g} %)")
    draw_text(image, left + width + 12, top + 3, "drop in mV")
    legend_top = top + 34
    image[legend_top:legend_top + 8, left:left + 14] = EMPTY
    draw_box(image, left, legend_top, left + 14, legend_top + 8, (0, 0, 0))
    draw_text(image, left + 20, legend_top, "no cell supply pin in the bin")
    image[legend_top:legend_top + 9, left + 220:left + 229] = (0, 0, 0)
    draw_text(image, left + 236, legend_top, "macro supply node, value in mV")
    draw_text(image, left + 440, legend_top, "X worst pin in the window")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of the SRAM macro row from a sign-off run.")
    parser.add_argument("run", nargs="?", default="build/signoff/cupola_ssu",
                        help="sign-off output folder with ir/NET.voltage.csv and layout/final.odb")
    parser.add_argument("--out", default="runs/ir_macro_row.png")
    parser.add_argument("--limits", default="signoff/cupola_ssu.limits.toml")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--allow-partial", action="store_true",
                        help="also draw a run that left checks out (--only), for development")
    args = parser.parse_args()

    try:
        report_path = os.path.join(args.run, "report.json")
        try:
            with open(report_path) as handle:
                report = json.load(handle)
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError) as error:
            raise MapError(f"{report_path}: {error}")
        if verdict == "PARTIAL" and not args.allow_partial:
            raise MapError(f"{args.run} holds a partial run (--only or --early); a full sign-off run is needed")

        nets = [net.strip() for net in args.nets.split(",") if net.strip()]
        points = {net: read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv")) for net in nets}
        supplies = {net: read_supply(os.path.join(args.run, "ir", f"{net}.log")) for net in nets}
        nominal = max(supplies.values())
        if nominal <= 0:
            raise MapError("no net has a positive supply voltage")
        limit_pct = read_limit_pct(args.limits)
        limit_mv = nominal * limit_pct * 10.0
        die, macros = read_macros(os.path.join(args.run, "layout", "final.odb"))
    except MapError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    window = (max(die[0], min(m[1] for m in macros) - ROW_MARGIN_UM),
              max(die[1], min(m[2] for m in macros) - ROW_MARGIN_UM),
              min(die[2], max(m[3] for m in macros) + ROW_MARGIN_UM),
              min(die[3], max(m[4] for m in macros) + ROW_MARGIN_UM))
    scale = (WIDTH - MARGIN_LEFT - MARGIN_RIGHT) / (window[2] - window[0])
    panel_height = int(round((window[3] - window[1]) * scale))
    highest = max(float(np.max(np.abs(supplies[net] - points[net][3]))) * 1000.0 for net in nets)
    top_mv = max(1.5 * limit_mv, 5 * math.ceil(highest / 5))

    header_height = 44
    panel_block = panel_height + 54
    height = header_height + len(nets) * panel_block + 70
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)

    draw_text(image, 8, 6, "Static IR drop over the SRAM macro row", scale=2)
    caption = (f"generated by scripts/ir_map.py from {args.run} (run {report.get('name', '?')}, {verdict}); "
               f"supply {nominal:.2f} V, x and y in um")
    draw_text(image, 8, 28, caption)

    summary = []
    top = header_height
    for net in nets:
        figures = draw_panel(image, top + 24, net, points[net], supplies[net], window, scale, macros,
                             limit_mv, top_mv, args.bin)
        x, y, name = figures["row_worst_at"]
        line = (f"worst in window {figures['row_worst_mv']:.1f} mV "
                f"({figures['row_worst_mv'] / nominal / 10:.2f} %) at ({x:.2f}, {y:.2f}) {name}; "
                f"worst on net {figures['net_worst_mv']:.1f} mV")
        draw_text(image, 60, top + 4, line)
        summary.append(f"{net}: {line}")
        top += panel_block
    draw_scale(image, top + 14, limit_mv, top_mv, limit_pct)

    write_png(args.out, image, f"generated by scripts/ir_map.py from {args.run}")
    print(f"ir_map: wrote {args.out} ({WIDTH} x {height} px), limit {limit_mv:.1f} mV")
    for line in summary:
        print(f"ir_map: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
