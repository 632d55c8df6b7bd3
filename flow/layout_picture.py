import argparse
import re
import struct
import sys
import zlib

# GLYPHS
# A 5 x 7 font for the labels, one string of five bits a row.
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    ",": "00000 00000 00000 00000 00110 00100 01000", ".": "00000 00000 00000 00000 00000 01100 01100",
    "/": "00001 00010 00010 00100 01000 01000 10000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "X_": "00000 00000 00000 00000 00000 00000 00000",
}

# COLOURS
BACKGROUND = (255, 255, 255)
DIE = (40, 40, 40)
CORE = (200, 200, 200)
TEXT = (20, 20, 20)
MACRO_FILL = {"table": (120, 150, 200), "parent": (110, 180, 120), "count": (220, 170, 90)}
MACRO_EDGE = (30, 30, 60)
UNITS = [
    ("probe path", ("u_probe_path",), (70, 110, 220)),
    ("count path", ("u_count_path",), (40, 160, 80)),
    ("ring and registers", ("u_ring", "u_regs"), (150, 70, 170)),
    ("test and status", ("u_tap", "u_mbist", "u_status", "u_core_reset"), (230, 120, 30)),
    ("clock tree", ("clkbuf", "clkload"), (210, 40, 40)),
]
OTHER_CELLS = (130, 130, 130)
PINS = [
    ("read stream", ("rd_",), (70, 110, 220)),
    ("result stream", ("res_",), (40, 160, 80)),
    ("ring", ("ring_",), (150, 70, 170)),
    ("tap", ("tck", "tms", "tdi", "tdo", "trst_n"), (230, 120, 30)),
    ("scan", ("scan_",), (200, 170, 0)),
    ("clock and reset", ("clk", "rst_n"), (210, 40, 40)),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("\nEND PINS")]
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            if "USE POWER" in block or "USE GROUND" in block or not layer or not placed:
                continue
            pins.append((name.replace("\\", ""), float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, components, pins


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def rect(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(round(min(x0, x1)))), min(self.width, int(round(max(x0, x1))))
        y0, y1 = max(0, int(round(min(y0, y1)))), min(self.height, int(round(max(y0, y1))))
        x1 = min(self.width, max(x1, x0 + 1))
        y1 = min(self.height, max(y1, y0 + 1))
        if x0 >= self.width or y0 >= self.height:
            return
        for y in range(y0, y1):
            self.rows[y][3 * x0:3 * x1] = bytes(colour) * (x1 - x0)

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.rect(x0, y0, x1, y0 + width, colour)
        self.rect(x0, y1 - width, x1, y1, colour)
        self.rect(x0, y0, x0 + width, y1, colour)
        self.rect(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string.upper():
            glyph = FONT.get(character, FONT[" "]).split()
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.rect(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def macro_label(name):
    table = re.search(r"u_probe_path\.g_bank\[(\d)\]", name)
    if table:
        return "table", "T" + table.group(1)
    parent = re.search(r"g_walker\[(\d)\]", name)
    if parent:
        return "parent", "P" + parent.group(1)
    count = re.search(r"u_count_path\.g_bank\[(\d)\]\.u_bank\.g_side\[(\d)\]", name)
    if count:
        return "count", "C" + "AB"[int(count.group(2))] + count.group(1)
    raise SystemExit("picture: memory %s belongs to no known column" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels a micron")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)
    scale = arguments.scale
    margin = 40
    legend = 120
    width = int((die[2] - die[0]) * scale) + 2 * margin
    height = int((die[3] - die[1]) * scale) + 2 * margin + legend
    image = Image(width, height)

    def x_of(x):
        return margin + (x - die[0]) * scale

    def y_of(y):
        return margin + (die[3] - y) * scale

    # OUTLINE
    image.frame(x_of(die[0]), y_of(die[3]), x_of(die[2]), y_of(die[1]), DIE, 2)

    # STANDARD CELLS
    counts = {}
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit("picture: no LEF size for %s (%s)" % (master, name))
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, x, y, cell_width, cell_height))
            continue
        if PHYSICAL.match(master):
            continue
        colour = OTHER_CELLS
        for label, prefixes, unit_colour in UNITS:
            if name.startswith(prefixes):
                colour = unit_colour
                break
        counts[colour] = counts.get(colour, 0) + 1
        image.rect(x_of(x), y_of(y + cell_height), x_of(x + cell_width), y_of(y), colour)

    # MEMORIES
    if not macros:
        raise SystemExit("picture: no memory in the DEF")
    for name, x, y, macro_width, macro_height in macros:
        kind, label = macro_label(name)
        image.rect(x_of(x), y_of(y + macro_height), x_of(x + macro_width), y_of(y), MACRO_FILL[kind])
        image.frame(x_of(x), y_of(y + macro_height), x_of(x + macro_width), y_of(y), MACRO_EDGE, 2)
        text_scale = 3 if macro_width * scale > 60 else 2
        text_width = len(label) * 6 * text_scale
        image.text(x_of(x + macro_width / 2) - text_width / 2, y_of(y + macro_height / 2) - 3.5 * text_scale, label,
                   TEXT, text_scale)

    # PINS
    # Each pin is drawn as a bar across the die edge, long enough to see.
    if not pins:
        raise SystemExit("picture: no signal pin in the DEF")
    for name, x, y in pins:
        colour = None
        for label, prefixes, pin_colour in PINS:
            if name.startswith(prefixes) or name in prefixes:
                colour = pin_colour
                break
        if colour is None:
            raise SystemExit("picture: pin %s belongs to no interface" % name)
        px, py = x_of(x), y_of(y)
        if abs(x - die[0]) < 1.0 or abs(x - die[2]) < 1.0:
            image.rect(px - 12, py - 1, px + 12, py + 2, colour)
        else:
            image.rect(px - 1, py - 12, px + 2, py + 12, colour)

    # LEGEND
    top = height - legend + 6
    if arguments.title:
        image.text(margin, top, arguments.title, TEXT, 2)
    entries = [(label, colour) for label, prefixes, colour in UNITS] + [("other logic, repair buffers", OTHER_CELLS)]
    entries += [(label + " pins", colour) for label, prefixes, colour in PINS]
    column = margin
    row = top + 24
    for label, colour in entries:
        step = 20 + 12 * len(label) + 24
        if column + step > width - margin:
            column = margin
            row += 24
        image.rect(column, row, column + 14, row + 14, colour)
        image.text(column + 20, row, label, TEXT, 2)
        column += step
    image.write(arguments.output)
    print("picture: %d cells, %d memories, %d pins drawn into %s" % (sum(counts.values()), len(macros), len(pins),
                                                                     arguments.output))


if __name__ == "__main__":
    sys.exit(main())
