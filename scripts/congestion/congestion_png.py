# ============================================================================
# congestion_png.py : global-route usage map and region summary
# ============================================================================
# python3 congestion_png.py usage.csv out.png [name x1 y1 x2 y2 ...]

import csv
import struct
import sys
import zlib


def read_usage(path):
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (float(row["x_um"]), float(row["y_um"]), float(row["width_um"]), float(row["height_um"]))
            entry = cells.setdefault(key, {})
            entry[row["layer"]] = (int(row["capacity"]), int(row["usage"]))
    if not cells:
        raise SystemExit(f"{path}: no gcells")
    return cells


def share(layers):
    # Usage over capacity of the gcell's layers together; an overflow on any
    # one layer shows as more than 1
    capacity = sum(c for c, u in layers.values())
    usage = sum(u for c, u in layers.values())
    if any(u > c for c, u in layers.values()):
        return 1.01
    return usage / capacity if capacity else 0.0


def colour(value):
    if value < 0.6:
        return (255, 255, 255)
    if value < 0.8:
        return (255, 230, 120)
    if value < 0.95:
        return (255, 160, 40)
    if value <= 1.0:
        return (230, 60, 20)
    return (120, 0, 120)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3 or (len(sys.argv) - 3) % 5:
        raise SystemExit("usage: congestion_png.py usage.csv out.png [name x1 y1 x2 y2 ...]")
    cells = read_usage(sys.argv[1])
    xs = sorted({key[0] for key in cells})
    ys = sorted({key[1] for key in cells})
    scale = 3
    width, height = len(xs) * scale, len(ys) * scale
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    pixels = [(0, 0, 0)] * (width * height)
    for key, layers in cells.items():
        rgb = colour(share(layers))
        i, j = column[key[0]], len(ys) - 1 - row[key[1]]
        for dy in range(scale):
            for dx in range(scale):
                pixels[(j * scale + dy) * width + i * scale + dx] = rgb
    write_png(sys.argv[2], pixels, width, height)

    # Region summary: usage over capacity per layer, and the busiest gcell
    regions = sys.argv[3:]
    for start in range(0, len(regions), 5):
        name = regions[start]
        x1, y1, x2, y2 = (float(v) for v in regions[start + 1:start + 5])
        totals = {}
        worst = 0.0
        count = 0
        for key, layers in cells.items():
            cx, cy = key[0] + key[2] / 2, key[1] + key[3] / 2
            if not (x1 <= cx <= x2 and y1 <= cy <= y2):
                continue
            count += 1
            worst = max(worst, share(layers))
            for layer, (capacity, usage) in layers.items():
                total = totals.setdefault(layer, [0, 0])
                total[0] += capacity
                total[1] += usage
        if count == 0:
            raise SystemExit(f"region {name} holds no gcell")
        shares = "  ".join(f"{layer} {100.0 * u / c:5.1f}%" if c else f"{layer} blocked"
                           for layer, (c, u) in sorted(totals.items()))
        print(f"{name:8s} {count:5d} gcells  {shares}  busiest gcell {100.0 * worst:5.1f}%")


main()
