#!/usr/bin/env python3
# Routing congestion map from the gcell grid

import argparse
import struct
import subprocess
import zlib

import numpy

FONT = "DejaVu-Sans-Condensed-Bold"

# Blue at no use through green and yellow to red at full use
RAMP = numpy.array([
    [0.00, 40, 60, 200],
    [0.25, 30, 170, 220],
    [0.50, 60, 190, 60],
    [0.75, 240, 220, 40],
    [1.00, 200, 30, 20],
])
OVERFLOW_COLOUR = (255, 0, 255)


def read_grid(path):
    header = {}
    cells = []
    with open(path) as grid:
        for line in grid:
            fields = line.split()
            if fields[0][0].isdigit():
                cells.append([int(value) for value in fields])
            else:
                header[fields[0]] = fields[1:]
    cells = numpy.array(cells)
    columns = numpy.array([float(value) for value in header["columns"]])
    rows = numpy.array([float(value) for value in header["rows"]])
    die = [float(value) for value in header["die"]]
    capacity = numpy.zeros((len(rows), len(columns), len(header["layers"])))
    usage = numpy.zeros_like(capacity)
    capacity[cells[:, 1], cells[:, 0]] = cells[:, 2::2]
    usage[cells[:, 1], cells[:, 0]] = cells[:, 3::2]
    return die, header["layers"], columns, rows, capacity, usage


def read_area(path):
    with open(path) as labels:
        for line in labels:
            fields = line.split()
            if fields[0] == "area":
                return [float(value) for value in fields[1:5]]
    raise SystemExit(f"pictures: {path} holds no area")


def colours(share):
    share = numpy.clip(share, 0.0, 1.0)
    channels = [numpy.interp(share, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("labels")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--size", type=int, default=13)
    options = parser.parse_args()

    die, layers, columns, rows, capacity, usage = read_grid(options.grid)
    area = read_area(options.labels)

    # Share of each gcell's tracks in use over all routing layers
    # Tracks taken by blockages and adjustments count as used, as in the router's grid.
    share = usage.sum(axis=2) / numpy.maximum(capacity.sum(axis=2), 1)
    over_tracks = numpy.maximum(usage - capacity, 0)
    overflow = over_tracks.sum(axis=2)
    total = int(over_tracks.sum())
    print(f"pictures: {len(columns)} x {len(rows)} gcells on {' '.join(layers)}, "
          f"{int((share > 0.9).sum())} above 90% of their tracks, overflow {total} tracks "
          f"in {int((overflow > 0).sum())} gcells")

    # Map each pixel of the die to its gcell
    scale = options.width / (area[2] - area[0])
    height = round((area[3] - area[1]) * scale)
    pixels = numpy.zeros((height, options.width, 3), dtype=numpy.uint8)
    die_left = round((die[0] - area[0]) * scale)
    die_right = round((die[2] - area[0]) * scale)
    die_top = round((area[3] - die[3]) * scale)
    die_bottom = round((area[3] - die[1]) * scale)
    x = area[0] + (numpy.arange(die_left, die_right) + 0.5) / scale
    y = area[3] - (numpy.arange(die_top, die_bottom) + 0.5) / scale
    column = numpy.clip(numpy.searchsorted(columns, x, side="right") - 1, 0, len(columns) - 1)
    row = numpy.clip(numpy.searchsorted(rows, y, side="right") - 1, 0, len(rows) - 1)
    die_pixels = colours(share[row[:, None], column[None, :]])
    die_pixels[overflow[row[:, None], column[None, :]] > 0] = OVERFLOW_COLOUR
    pixels[die_top:die_bottom, die_left:die_right] = die_pixels

    # Draw the colour scale east of the die
    bar_left = die_right + 24
    bar_right = bar_left + 22
    bar_top = die_top + 40
    bar_bottom = die_bottom - 60
    steps = numpy.linspace(1.0, 0.0, bar_bottom - bar_top)
    pixels[bar_top:bar_bottom, bar_left:bar_right] = colours(steps)[:, None, :]
    pixels[bar_bottom + 12:bar_bottom + 24, bar_left:bar_left + 12] = OVERFLOW_COLOUR
    write_png(options.picture, pixels)

    # Name the scale and give the overflow
    command = ["convert", options.picture, "-font", FONT, "-pointsize", str(options.size), "-fill", "white"]
    for percent in range(0, 101, 25):
        tick = round(bar_bottom - 1 - percent / 100 * (bar_bottom - bar_top - 1))
        command += ["-draw", f"line {bar_right},{tick} {bar_right + 4},{tick}",
                    "-annotate", f"+{bar_right + 8}+{tick + options.size // 3}", f"{percent}%"]
    command += ["-annotate", f"+{bar_left}+{bar_top - 22}", "tracks used",
                "-annotate", f"+{bar_left}+{bar_top - 8}", f"{layers[0]} to {layers[-1]}",
                "-annotate", f"+{bar_left + 18}+{bar_bottom + 22}", "overflow",
                "-annotate", f"+{bar_left}+{bar_bottom + 38}", f"{total} tracks",
                options.picture]
    subprocess.run(command, check=True)
    print(f"pictures: wrote {options.picture}, {options.width} x {height} pixels")


if __name__ == "__main__":
    main()
