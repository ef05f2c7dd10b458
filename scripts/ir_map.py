import argparse
import csv
import math
import os
import struct
import sys
import tomllib
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = (("VDD", "power"), ("VSS", "ground"))
LIMITS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "piave_pec.limits.toml")

# The solver prints volts to six decimals, so a pin next to a tap can read about 1 uV beyond its rail.
ROUNDING_VOLTS = 1.5e-6

MAP_WIDTH_PIXELS = 320
MARGIN = 12
TEXT_SCALE = 2
BAR_WIDTH = 20
TICKS = 4

# COLOURS
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (214, 214, 214)
OVER_LIMIT = (220, 20, 60)
RAMP = ((0.00, (68, 1, 84)),
        (0.25, (59, 82, 139)),
        (0.50, (33, 145, 140)),
        (0.75, (94, 201, 98)),
        (1.00, (253, 231, 37)))

# FONT
# Five by seven glyphs, one hex value per row from the top, bit 4 at the left.
FONT = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x0A, 0x0A, 0x04, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "+": (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    "=": (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    ">": (0x08, 0x04, 0x02, 0x01, 0x02, 0x04, 0x08),
    "<": (0x02, 0x04, 0x08, 0x10, 0x08, 0x04, 0x02),
    "/": (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 7
GLYPH_PITCH = 6


class InputError(Exception):
    pass


# INPUT
def read_limit(path):
    if not os.path.isfile(path):
        raise InputError(f"no limits file {path}")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not value > 0:
        raise InputError(f"{path}: no positive [limits] ir_drop_pct")
    return float(value)


def parse_number(text, what, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {what} '{text}' is not a finite number")
    return value


def read_pins(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")

    pins = []
    try:
        with open(path, newline="", encoding="ascii") as handle:
            rows = csv.reader(handle)
            header = next(rows)
            if header != HEADER:
                raise InputError(f"{path}: header is {','.join(header)}, expected {','.join(HEADER)}")
            for row in rows:
                where = f"{path}:{rows.line_num}"
                if len(row) != len(HEADER):
                    raise InputError(f"{where}: {len(row)} fields, expected {len(HEADER)}")
                instance, terminal, layer = row[0], row[1], row[2]
                if not instance or not terminal or not layer:
                    raise InputError(f"{where}: empty instance, terminal or layer")
                x = parse_number(row[3], "X location", where)
                y = parse_number(row[4], "Y location", where)
                volts = parse_number(row[5], "voltage", where)
                pins.append((instance, x, y, volts))
    except (UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"{path}: {error}")

    if not pins:
        raise InputError(f"{path} holds a header and no pins")
    return pins


def parse_pair(text, what):
    parts = text.split(",")
    if len(parts) != 2:
        raise InputError(f"{what} '{text}' is not X,Y")
    return tuple(parse_number(part.strip(), what, "command line") for part in parts)


def parse_taps(specs):
    taps = {net: [] for net, _ in NETS}
    for spec in specs:
        nets = [net for net, _ in NETS]
        if "=" in spec:
            net, spec = spec.split("=", 1)
            if net not in taps:
                raise InputError(f"--taps names net '{net}', expected one of {', '.join(nets)}")
            nets = [net]
        points = [parse_pair(item, "tap") for item in spec.split(";") if item.strip()]
        if not points:
            raise InputError("--taps gives no point")
        for net in nets:
            taps[net].extend(points)
    return taps


# DROP AND BINNING
def drops_of(pins, kind, supply):
    drops = []
    for instance, x, y, volts in pins:
        drop = supply - volts if kind == "power" else volts
        if drop < -ROUNDING_VOLTS:
            raise InputError(f"pin of {instance} at ({x}, {y}) is {volts} V, beyond its {kind} rail, "
                             f"so --supply {supply} does not fit this run")
        drops.append((max(drop, 0.0), x, y, instance))
    return drops


def bin_worst(drops, die, cell):
    columns = math.ceil(die[0] / cell)
    rows = math.ceil(die[1] / cell)
    grid = [[None] * columns for _ in range(rows)]
    for drop, x, y, instance in drops:
        if not (0.0 <= x <= die[0] and 0.0 <= y <= die[1]):
            raise InputError(f"pin of {instance} at ({x}, {y}) lies outside the die {die[0]} x {die[1]} um")
        column = min(int(x // cell), columns - 1)
        row = min(int(y // cell), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


# PICTURE
class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def pixel(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def rectangle(self, left, top, width, height, colour):
        for y in range(max(top, 0), min(top + height, self.height)):
            start = max(left, 0)
            end = min(left + width, self.width)
            if end > start:
                self.rows[y][3 * start:3 * end] = bytes(colour) * (end - start)

    def frame(self, left, top, width, height, colour):
        self.rectangle(left, top, width, 1, colour)
        self.rectangle(left, top + height - 1, width, 1, colour)
        self.rectangle(left, top, 1, height, colour)
        self.rectangle(left + width - 1, top, 1, height, colour)

    def disc(self, centre_x, centre_y, radius, colour):
        for y in range(-radius, radius + 1):
            for x in range(-radius, radius + 1):
                if x * x + y * y <= radius * radius + radius:
                    self.pixel(centre_x + x, centre_y + y, colour)

    def text(self, left, top, text, colour, scale=TEXT_SCALE):
        for index, character in enumerate(text):
            glyph = FONT[character]
            origin = left + index * GLYPH_PITCH * scale
            for row, bits in enumerate(glyph):
                for column in range(GLYPH_WIDTH):
                    if bits & (0x10 >> column):
                        self.rectangle(origin + column * scale, top + row * scale, scale, scale, colour)

    def png(self):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def text_width(text, scale=TEXT_SCALE):
    return len(text) * GLYPH_PITCH * scale - scale


def ramp_colour(fraction):
    if fraction > 1.0:
        return OVER_LIMIT
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def draw_map(net, grid, die, cell, supply, limit_volts, taps, title):
    rows = len(grid)
    columns = len(grid[0])
    scale = max(1, round(MAP_WIDTH_PIXELS / columns))
    line = GLYPH_HEIGHT * TEXT_SCALE
    heading = [f"{net} STATIC DROP"] + ([title.upper()] if title else [])
    footnote = f"DIE {die[0]:g} X {die[1]:g} um, CELL {cell:g} um"

    map_left = MARGIN
    map_top = MARGIN + len(heading) * (line + 6) + 4
    map_width = columns * scale
    map_height = rows * scale
    bar_left = map_left + map_width + 16
    label_left = bar_left + BAR_WIDTH + 8

    ticks = []
    for index in range(TICKS + 1):
        fraction = index / TICKS
        millivolts = 1000.0 * limit_volts * fraction
        percent = 100.0 * limit_volts * fraction / supply
        ticks.append((fraction, f"{millivolts:4.1f} mV {percent:.1f}%"))
    keys = [(OVER_LIMIT, "ABOVE"), (EMPTY, "NO PINS")]
    if taps:
        keys.append((None, "TAP"))

    width = max(label_left + max(text_width(label) for _, label in ticks + keys),
                map_left + text_width(footnote), MARGIN + max(text_width(text) for text in heading)) + MARGIN
    height = map_top + map_height + 10 + line + MARGIN
    picture = Picture(width, height)

    for index, text in enumerate(heading):
        picture.text(MARGIN, MARGIN + index * (line + 6), text, BLACK)

    # Row 0 of the grid is the south edge, drawn at the bottom.
    for row in range(rows):
        top = map_top + (rows - 1 - row) * scale
        for column in range(columns):
            drop = grid[row][column]
            colour = EMPTY if drop is None else ramp_colour(drop / limit_volts)
            picture.rectangle(map_left + column * scale, top, scale, scale, colour)
    picture.frame(map_left - 1, map_top - 1, map_width + 2, map_height + 2, BLACK)

    for x, y in taps:
        if not (0.0 <= x <= die[0] and 0.0 <= y <= die[1]):
            raise InputError(f"tap ({x}, {y}) lies outside the die {die[0]} x {die[1]} um")
        centre_x = map_left + round(x / cell * scale)
        centre_y = map_top + map_height - round(y / cell * scale)
        picture.disc(centre_x, centre_y, 6, WHITE)
        picture.disc(centre_x, centre_y, 4, BLACK)

    # LEGEND
    bar_height = min(map_height, 300)
    for y in range(bar_height):
        fraction = 1.0 - y / (bar_height - 1)
        picture.rectangle(bar_left, map_top + y, BAR_WIDTH, 1, ramp_colour(fraction))
    picture.frame(bar_left - 1, map_top - 1, BAR_WIDTH + 2, bar_height + 2, BLACK)
    for fraction, label in ticks:
        y = map_top + round((1.0 - fraction) * (bar_height - 1))
        picture.rectangle(bar_left + BAR_WIDTH, y, 5, 1, BLACK)
        picture.text(label_left, y - line // 2, label, BLACK)

    key_top = map_top + bar_height + 2 * line
    for index, (colour, label) in enumerate(keys):
        top = key_top + index * (line + 10)
        if colour is None:
            picture.disc(bar_left + BAR_WIDTH // 2, top + line // 2, 6, WHITE)
            picture.disc(bar_left + BAR_WIDTH // 2, top + line // 2, 4, BLACK)
        else:
            picture.rectangle(bar_left, top, BAR_WIDTH, line, colour)
            picture.frame(bar_left - 1, top - 1, BAR_WIDTH + 2, line + 2, BLACK)
        picture.text(label_left, top, label, BLACK)

    picture.text(map_left, map_top + map_height + 10, footnote, BLACK)
    return picture.png()


# SUMMARY
def summarize(net, drops, grid, supply, limit_volts):
    worst = max(drops, key=lambda item: item[0])
    mean = sum(item[0] for item in drops) / len(drops)
    cells = [value for row in grid for value in row]
    filled = [value for value in cells if value is not None]
    over = sum(1 for value in filled if value > limit_volts)
    return [
        net,
        f"  pins read         {len(drops)}",
        f"  worst drop        {1000.0 * worst[0]:.3f} mV, {100.0 * worst[0] / supply:.3f}% of supply",
        f"  worst location    x {worst[1]:.2f} um, y {worst[2]:.2f} um, instance {worst[3]}",
        f"  mean drop         {1000.0 * mean:.3f} mV, {100.0 * mean / supply:.3f}% of supply",
        f"  limit             {1000.0 * limit_volts:.3f} mV, {100.0 * limit_volts / supply:g}% of supply",
        f"  cells over limit  {over} of {len(filled)} cells with pins ({len(cells) - len(filled)} cells empty)",
    ]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps from the sign-off run's ir/NET.voltage.csv.")
    parser.add_argument("--voltage", required=True, help="the run's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", required=True, type=float, help="the power corner's supply in V")
    parser.add_argument("--out", required=True, help="folder for ir_VDD.png, ir_VSS.png and ir_summary.txt")
    parser.add_argument("--title", default="", help="second heading line, drawn in capitals")
    parser.add_argument("--cell", type=float, default=10.0, help="cell size in um")
    parser.add_argument("--die", help="W,H in um; default is the data's extent rounded up to whole cells")
    parser.add_argument("--taps", action="append", default=[],
                        help="'x,y;x,y;...' in um for both nets, or 'NET=x,y;...' for one, repeatable")
    parser.add_argument("--limits", default=LIMITS_FILE, help="limits file with [limits] ir_drop_pct")
    arguments = parser.parse_args()

    try:
        if not (math.isfinite(arguments.supply) and arguments.supply > 0):
            raise InputError(f"--supply {arguments.supply} is not a positive voltage")
        if not (math.isfinite(arguments.cell) and arguments.cell > 0):
            raise InputError(f"--cell {arguments.cell} is not a positive size")
        missing = sorted(set(arguments.title.upper()) - set(FONT))
        if missing:
            raise InputError(f"--title has characters without a glyph: {''.join(missing)}")
        limit_pct = read_limit(arguments.limits)
        limit_volts = arguments.supply * limit_pct / 100.0
        taps = parse_taps(arguments.taps)

        drops = {}
        for net, kind in NETS:
            pins = read_pins(os.path.join(arguments.voltage, f"{net}.voltage.csv"))
            drops[net] = drops_of(pins, kind, arguments.supply)

        if arguments.die:
            die = parse_pair(arguments.die, "--die")
            if not (die[0] > 0 and die[1] > 0):
                raise InputError(f"--die {arguments.die} is not a positive size")
        else:
            points = [(x, y) for net in drops for _, x, y, _ in drops[net]]
            points += [point for net in taps for point in taps[net]]
            die = tuple(math.ceil(max(point[axis] for point in points) / arguments.cell) * arguments.cell
                        for axis in (0, 1))

        # Every picture is made before the first file is written, so a failure leaves no partial map.
        pictures = {}
        summary = [f"Static IR drop, {arguments.voltage}",
                   f"Supply {arguments.supply:g} V, die {die[0]:.2f} x {die[1]:.2f} um, cell {arguments.cell:g} um",
                   ""]
        for net, _ in NETS:
            grid = bin_worst(drops[net], die, arguments.cell)
            pictures[net] = draw_map(net, grid, die, arguments.cell, arguments.supply, limit_volts, taps[net],
                                     arguments.title)
            summary += summarize(net, drops[net], grid, arguments.supply, limit_volts) + [""]
    except InputError as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    files = {f"ir_{net}.png": picture for net, picture in pictures.items()}
    files["ir_summary.txt"] = "\n".join(summary).encode()
    for name, content in files.items():
        path = os.path.join(arguments.out, name)
        with open(path + ".part", "wb") as handle:
            handle.write(content)
        os.replace(path + ".part", path)
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
