"""Draws a routing congestion map as a PNG from the router's heat map cells."""
import struct
import sys
import zlib

SCALE = 6  # pixels per um


def colour(usage):
    # Blue through green and yellow to red at 100% of the tracks, magenta above.
    if usage > 100:
        return (255, 0, 255)
    stops = [(0, (20, 30, 120)), (40, (0, 150, 200)), (60, (40, 190, 60)), (80, (240, 220, 0)), (100, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if usage <= high:
            t = (usage - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main(map_path, png_path):
    die = None
    macros = []
    with open(map_path + ".outlines") as file:
        for line in file:
            kind, *box = line.split()
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append(box)
            else:
                sys.exit(f"FAIL cannot read '{line.strip()}' in {map_path}.outlines")
    if die is None:
        sys.exit(f"FAIL no die in {map_path}.outlines")
    width = round((die[2] - die[0]) * SCALE)
    height = round((die[3] - die[1]) * SCALE)
    pixels = bytearray(width * height * 3)

    def fill(box, rgb):
        x0, y0, x1, y1 = (round((value - origin) * SCALE) for value, origin in zip(box, die[:2] * 2))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(rgb)

    cells = 0
    worst = 0.0
    with open(map_path) as file:
        header = file.readline().strip()
        if not header.startswith("x0,y0,x1,y1"):
            sys.exit(f"FAIL {map_path} has no heat map header")
        for line in file:
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"FAIL cannot read '{line.strip()}' in {map_path}")
            box = [float(value) for value in fields[:4]]
            usage = float(fields[4])
            worst = max(worst, usage)
            fill(box, colour(usage))
            cells += 1
    if cells == 0:
        sys.exit(f"FAIL {map_path} holds no heat map cells")

    # SRAM outlines
    for x0, y0, x1, y1 in macros:
        for edge in ([x0, y0, x1, y0 + 0.3], [x0, y1 - 0.3, x1, y1], [x0, y0, x0 + 0.3, y1], [x1 - 0.3, y0, x1, y1]):
            fill(edge, (255, 255, 255))
    write_png(png_path, width, height, pixels)
    print(f"CONGESTION {cells} gcells, highest usage {worst:.1f}%")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_png.py HEATMAP.csv OUT.png")
    main(sys.argv[1], sys.argv[2])
