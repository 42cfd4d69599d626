# ==============================================================================
# ir_map.py : static drop maps of VDD and VSS from sign-off
# ==============================================================================

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of the sign-off run")
parser.add_argument("--limits", required=True, help="the level's limits file")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the macros")
parser.add_argument("--lefs", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--bumps", required=True, help="bump map of the floorplan")
parser.add_argument("--run-name", required=True, help="name of the run in the tables, for example R21")
parser.add_argument("--out", required=True, help="output folder")
arguments = parser.parse_args()

RAILS = ("VDD", "VSS")
PEAK_FACTOR = 1.25
REQUIRED_PCT = 3.0


def fail(message):
    sys.exit(f"ir_map: {message}")


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

with open(f"{arguments.run}/report.json") as file:
    report = json.load(file)
with open(arguments.limits, "rb") as file:
    limits = tomllib.load(file)

power_check = report["checks"]["power"]
total_mw = power_check["figures"]["power_mw"]["value"]
macro_mw_figure = power_check["figures"]["macro_power_mw"]["value"]
window = None
for note in power_check.get("notes", []):
    found = re.search(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
    if found:
        window = [float(value) for value in found.groups()]
if window is None:
    fail("the power check names no activity window")

with open(f"{arguments.run}/ir/VDD.tcl") as file:
    found = re.search(r'set ::so::volts "([\d.]+)"', file.read())
if not found:
    fail("no supply voltage in the IR check's script")
supply = float(found.group(1))

# The item's percentage has four decimals, finer than its millivolts.
reported_mv = {}
for item in report["checks"]["ir"]["items"]:
    found = re.match(r"drop/(\w+)$", item["name"])
    value = re.match(r"([\d.]+) %", item["text"])
    if found and value:
        reported_mv[found.group(1)] = float(value.group(1)) / 100 * supply * 1e3
if set(reported_mv) != set(RAILS):
    fail(f"the IR check gives drops for {sorted(reported_mv)}, not for {RAILS}")
bar_pct = limits["limits"]["ir_drop_pct"]
macro_added = limits["power"]["macro_mw"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

sizes = {}
for lef in arguments.lefs:
    with open(lef) as file:
        text = file.read()
    for name, width, height in re.findall(r"^MACRO (\S+)$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

die = None
macros = {}
with open(arguments.def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("END COMPONENTS"):
            break
        else:
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in sizes:
                name, master, x, y, orientation = found.groups()
                width, height = sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = float(x) / scale, float(y) / scale
                macros[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
if die is None or not macros:
    fail(f"{arguments.def_file} gives no die area or no macros")

# The SRAM views carry a clock-pin energy of their own, and the limits add one
# access a cycle on top, so each macro's figure is the sum of both.
liberty_mw = {}
with open(f"{arguments.run}/power/instances.tsv") as file:
    for row in csv.DictReader(file, delimiter="\t"):
        if row["instance"] in macros:
            liberty_mw[row["instance"]] = float(row["total_w"]) * 1e3
if set(liberty_mw) != set(macros):
    fail(f"{len(liberty_mw)} of {len(macros)} macros have a power figure")

bumps = []
with open(arguments.bumps) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 4 and fields[1] in RAILS:
            bumps.append((fields[1], float(fields[2]), float(fields[3])))
with open(arguments.bumps) as file:
    found = re.search(r"Pads are ([\d.]+) um wide", file.read())
if not found:
    fail("the bump map gives no pad width")
pad = float(found.group(1))

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------

# Each instance's supply pin is one point. A bin keeps the worst drop of the
# points that it holds, and bins without a point (inside macros and outside
# the rows) stay empty.
BIN = 1.0
columns = int((die[2] - die[0]) / BIN) + 1
rows = int((die[3] - die[1]) / BIN) + 1
maps = {}
worst = {}
for rail in RAILS:
    grid = [[None] * columns for _ in range(rows)]
    peak = (0.0, None)
    count = 0
    with open(f"{arguments.run}/ir/{rail}.voltage.csv") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = (supply - voltage if rail == "VDD" else voltage) * 1e3
            x, y = float(row["X location"]), float(row["Y location"])
            column = int((x - die[0]) / BIN)
            line = int((y - die[1]) / BIN)
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
            if drop > peak[0]:
                peak = (drop, (x, y, row["Instance"]))
            count += 1
    if count == 0:
        fail(f"{rail}.voltage.csv holds no point")
    if abs(peak[0] - reported_mv[rail]) > 0.01:
        fail(f"{rail}: the worst point reads {peak[0]:.3f} mV, sign-off reported {reported_mv[rail]:.3f} mV")
    maps[rail] = grid
    worst[rail] = peak

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# A 5 by 7 font, one row of five pixels a word
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110",
}

# Viridis, by five stops
STOPS = [(0.00, (68, 1, 84)), (0.25, (59, 82, 139)), (0.50, (33, 145, 140)),
         (0.75, (94, 201, 98)), (1.00, (253, 231, 37))]
EMPTY = (205, 205, 205)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
RED = (220, 30, 30)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(int(x0), 0), min(int(x1), self.width)
        for y in range(max(int(y0), 0), min(int(y1), self.height)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + (x1 - x0) * 3] = bytes(rgb) * (x1 - x0)

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def text(self, x, y, words, size=2, rgb=BLACK):
        for character in words:
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * size, y + row * size,
                                  x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\0" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            file.write(chunk(b"IEND", b""))


# Both pictures share one scale, from 0 to the worse rail's peak, so that
# they compare at a glance. The red tick on the bar is the bar at the
# measured peak (3% at 1.25 times that power).
PIXELS = 4
LEFT, TOP, GAP, BAR = 40, 70, 40, 24
scale_mv = max(peak[0] for peak in worst.values())
bar_mv = bar_pct / 100 * supply * 1e3
map_width, map_height = columns * PIXELS, rows * PIXELS


def place(x, y):
    return LEFT + (x - die[0]) * PIXELS, TOP + (die[3] - y) * PIXELS


for rail in RAILS:
    picture = Picture(LEFT + map_width + GAP + BAR + 110, TOP + map_height + 50)
    grid = maps[rail]
    for line in range(rows):
        for column in range(columns):
            value = grid[line][column]
            rgb = EMPTY if value is None else colour(value / scale_mv)
            x = LEFT + column * PIXELS
            y = TOP + (rows - 1 - line) * PIXELS
            picture.fill(x, y, x + PIXELS, y + PIXELS, rgb)

    for master, (x0, y0, x1, y1) in macros.values():
        left, upper = place(x0, y1)
        right, lower = place(x1, y0)
        picture.frame(left, upper, right, lower, WHITE, 2)
    for net, x, y in bumps:
        if net != rail:
            continue
        left, upper = place(x - pad / 2, y + pad / 2)
        right, lower = place(x + pad / 2, y - pad / 2)
        picture.frame(left, upper, right, lower, BLACK, 2)
    drop, (x, y, instance) = worst[rail]
    centre_x, centre_y = place(x, y)
    picture.frame(centre_x - 8, centre_y - 8, centre_x + 8, centre_y + 8, RED, 3)
    picture.frame(LEFT - 1, TOP - 1, LEFT + map_width + 1, TOP + map_height + 1, BLACK)

    share = drop * PEAK_FACTOR / (REQUIRED_PCT / 100 * supply * 1e3) * 100
    picture.text(LEFT, 12, f"{rail} static drop, {arguments.run_name} sign-off, {total_mw:.1f} mW at TT", 3)
    picture.text(LEFT, 42, f"worst {drop:.1f} mV ({drop / supply / 10:.2f}%), {share:.0f}% of the 3% limit at "
                           f"1.25 x peak", 2)
    picture.text(LEFT, TOP + map_height + 14,
                 f"bins of 1 um, pads of the rail in black, macros in white, worst point and {bar_pct}% bar in red", 2)

    bar_left = LEFT + map_width + GAP
    for pixel in range(map_height):
        fraction = 1 - pixel / (map_height - 1)
        picture.fill(bar_left, TOP + pixel, bar_left + BAR, TOP + pixel + 1, colour(fraction))
    picture.frame(bar_left - 1, TOP - 1, bar_left + BAR + 1, TOP + map_height + 1, BLACK)
    for step in range(6):
        value = scale_mv * step / 5
        y = TOP + round((1 - step / 5) * (map_height - 1))
        picture.fill(bar_left + BAR, y, bar_left + BAR + 6, y + 2, BLACK)
        picture.text(bar_left + BAR + 10, y - 7, f"{value:.1f}", 2)
    y = TOP + round((1 - bar_mv / scale_mv) * (map_height - 1))
    picture.fill(bar_left - 8, y - 1, bar_left + BAR + 6, y + 2, RED)
    picture.text(bar_left + BAR + 10, y + 9, f"{bar_pct}%", 2, RED)
    picture.text(bar_left, TOP - 22, "mV", 2)
    picture.save(f"{arguments.out}/ir_{rail}.png")

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

lines = [
    f"# Static drop of {arguments.run_name}, written by flow/scripts/ir_map.py (make ir-map) from the sign-off run",
    f"# in {arguments.run}. Drops are at the measured power, and the requirement is 3% at 1.25 times it.",
    "",
    f"{'activity window':<28} {window[0]:.1f} to {window[1]:.1f} ns of the workload's {window[2]:.1f} ns",
    f"{'total power, TT':<28} {total_mw:8.2f} mW",
    f"{'macros, estimate':<28} {macro_mw_figure:8.2f} mW",
    f"{'supply':<28} {supply:8.2f} V",
    "",
    f"{'rail':<6} {'drop_mV':>8} {'drop_pct':>9} {'at_1.25x_pct':>13} {'share_of_3pct':>14}  worst point",
]
for rail in RAILS:
    drop, (x, y, instance) = worst[rail]
    percent = drop / supply / 10
    scaled = percent * PEAK_FACTOR
    lines.append(f"{rail:<6} {drop:8.2f} {percent:9.3f} {scaled:13.3f} {scaled / REQUIRED_PCT * 100:13.1f}%"
                 f"  {instance} ({x:.2f}, {y:.2f} um)")
lines += ["", f"{'macro':<24} {'master':<16} {'liberty_mW':>10} {'added_mW':>9} {'total_mW':>9}"]
summed = 0.0
for name in sorted(macros):
    master = macros[name][0]
    added = macro_added[master]
    summed += liberty_mw[name] + added
    lines.append(f"{name:<24} {master:<16} {liberty_mw[name]:10.3f} {added:9.3f} {liberty_mw[name] + added:9.3f}")
lines.append(f"{'all macros':<41} {summed:29.3f}")
if abs(summed - macro_mw_figure) > 0.01:
    fail(f"the macros add up to {summed:.3f} mW, sign-off counted {macro_mw_figure:.3f} mW")

with open(f"{arguments.out}/ir_map.txt", "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
