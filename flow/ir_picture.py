"""Draws the static IR drop of each supply net over the die as a PNG."""
import argparse
import csv
import re
import tomllib
from pathlib import Path

import klayout.lay as lay

NETS = ("VDD", "VSS")
UM_PER_PIXEL = 2.0
MARGIN = 8
TITLE_HEIGHT = 18
BAR_WIDTH = 10
BACKGROUND = 0xFF202020
EMPTY = 0xFF383838
OUTLINE = 0xFFFFFFFF
TEXT = 0xFFE0E0E0
OVER_LIMIT = 0xFFFF00FF

# 3 x 5 glyphs, one string of three bits a row
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"), "%": ("101", "001", "010", "100", "101"),
    "V": ("101", "101", "101", "101", "010"), "D": ("110", "101", "101", "101", "110"),
    "S": ("111", "100", "111", "001", "111"), " ": ("000", "000", "000", "000", "000"),
}

# blue, cyan, green, yellow, red from no drop to the limit
RAMP = ((0.0, (40, 60, 200)), (0.25, (0, 190, 220)), (0.5, (40, 200, 60)), (0.75, (240, 220, 0)), (1.0, (230, 30, 20)))


def colour(share):
    """ARGB of a drop given as a share of the limit."""
    if share > 1.0:
        return OVER_LIMIT
    share = max(share, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            red, green, blue = (round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
            return 0xFF000000 | red << 16 | green << 8 | blue
    return OVER_LIMIT


def text(buffer, x, y, words, scale=2):
    for char in words:
        for row, bits in enumerate(GLYPHS.get(char, GLYPHS[" "])):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(buffer, x + column * scale, y + row * scale, scale, scale, TEXT)
        x += 4 * scale


def fill(buffer, x, y, width, height, value):
    for column in range(max(x, 0), min(x + width, buffer.width())):
        for row in range(max(y, 0), min(y + height, buffer.height())):
            buffer.set_pixel(column, row, value)


def outline(buffer, x0, y0, x1, y1, value):
    for column in range(x0, x1 + 1):
        buffer.set_pixel(column, y0, value)
        buffer.set_pixel(column, y1, value)
    for row in range(y0, y1 + 1):
        buffer.set_pixel(x0, row, value)
        buffer.set_pixel(x1, row, value)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def layout(def_file, sizes):
    """Die width and height and the boxes of the macros, in um."""
    units, die, macros = 1000, None, {}
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
            elif match := re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line):
                name, master, x, y, orient = match.groups()
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x) / units, int(y) / units
                    macros[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
    return die, macros


def supply_volts(log_file):
    return float(re.search(r"Supply voltage\s*:\s*(\S+)", Path(log_file).read_text())[1])


def drops(voltage_file, net, volts):
    """{instance: (x, y, drop in volts)}."""
    found = {}
    with open(voltage_file) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            found[row["Instance"].replace("\\", "")] = (float(row["X location"]), float(row["Y location"]),
                                                         volts - voltage if net == "VDD" else voltage)
    return found


def panel(buffer, left, top, die, macros, found, volts, limit_pct):
    columns, rows = int(die[0] / UM_PER_PIXEL) + 1, int(die[1] / UM_PER_PIXEL) + 1
    worst = [[None] * rows for _ in range(columns)]
    for name, (x, y, drop) in found.items():
        if name in macros:
            continue
        column, row = int(x / UM_PER_PIXEL), int(y / UM_PER_PIXEL)
        if 0 <= column < columns and 0 <= row < rows and (worst[column][row] is None or drop > worst[column][row]):
            worst[column][row] = drop
    fill(buffer, left, top, columns, rows, EMPTY)
    for column in range(columns):
        for row in range(rows):
            if worst[column][row] is not None:
                buffer.set_pixel(left + column, top + rows - 1 - row, colour(100 * worst[column][row] / volts / limit_pct))

    # MACROS
    # Each macro is drawn in the colour of its own supply node, and the
    # slices get an outline.
    for name, (master, (x0, y0, x1, y1)) in macros.items():
        pixel_x0, pixel_x1 = left + int(x0 / UM_PER_PIXEL), left + int(x1 / UM_PER_PIXEL)
        pixel_y0, pixel_y1 = top + rows - 1 - int(y1 / UM_PER_PIXEL), top + rows - 1 - int(y0 / UM_PER_PIXEL)
        if name in found:
            fill(buffer, pixel_x0, pixel_y0, pixel_x1 - pixel_x0 + 1, pixel_y1 - pixel_y0 + 1,
                 colour(100 * found[name][2] / volts / limit_pct))
        if master == "mau_slice":
            outline(buffer, pixel_x0, pixel_y0, pixel_x1, pixel_y1, OUTLINE)

    # WORST POINT
    x, y, drop = max(found.values(), key=lambda entry: entry[2])
    column, row = left + int(x / UM_PER_PIXEL), top + rows - 1 - int(y / UM_PER_PIXEL)
    for offset in range(-4, 5):
        for pixel in ((column + offset, row), (column, row + offset)):
            if 0 <= pixel[0] < buffer.width() and 0 <= pixel[1] < buffer.height():
                buffer.set_pixel(*pixel, OUTLINE)
    return 100 * drop / volts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off run's ir folder, with NET.voltage.csv and VDD.log")
    parser.add_argument("def_file")
    parser.add_argument("limits", help="the limits file with ir_drop_pct")
    parser.add_argument("png")
    parser.add_argument("lefs", nargs="+", help="LEF files of the macros")
    arguments = parser.parse_args()

    limit_pct = tomllib.loads(Path(arguments.limits).read_text())["limits"]["ir_drop_pct"]
    die, macros = layout(arguments.def_file, macro_sizes(arguments.lefs))
    panel_width, panel_height = int(die[0] / UM_PER_PIXEL) + 1, int(die[1] / UM_PER_PIXEL) + 1
    width = MARGIN + len(NETS) * (panel_width + MARGIN) + BAR_WIDTH + 40
    height = TITLE_HEIGHT + panel_height + 2 * MARGIN
    buffer = lay.PixelBuffer(width, height)
    buffer.fill(BACKGROUND)

    # Both drops count against the supply, which only the power net's report states.
    ir_dir = Path(arguments.ir_dir)
    volts = supply_volts(ir_dir / f"{NETS[0]}.log")
    for index, net in enumerate(NETS):
        found = drops(ir_dir / f"{net}.voltage.csv", net, volts)
        left = MARGIN + index * (panel_width + MARGIN)
        worst_pct = panel(buffer, left, TITLE_HEIGHT + MARGIN, die, macros, found, volts, limit_pct)
        text(buffer, left, MARGIN, f"{net} {worst_pct:.2f}%")

    # COLOUR BAR
    # From no drop at the bottom to the limit at the top. Magenta is over
    # the limit.
    bar_left = MARGIN + len(NETS) * (panel_width + MARGIN)
    bar_top = TITLE_HEIGHT + MARGIN
    for row in range(panel_height):
        fill(buffer, bar_left, bar_top + row, BAR_WIDTH, 1, colour(1.0 - row / (panel_height - 1)))
    fill(buffer, bar_left, bar_top - 6, BAR_WIDTH, 4, OVER_LIMIT)
    text(buffer, bar_left + BAR_WIDTH + 3, bar_top, f"{limit_pct:g}%")
    text(buffer, bar_left + BAR_WIDTH + 3, bar_top + panel_height - 10, "0")

    Path(arguments.png).parent.mkdir(parents=True, exist_ok=True)
    buffer.write_png(arguments.png)
    print(f"ir_picture: {arguments.png}, {width} x {height}")


if __name__ == "__main__":
    main()
