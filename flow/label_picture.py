#!/usr/bin/env python3
# Macro labels on a layout picture

import argparse
import subprocess

FONT = "DejaVu-Sans-Condensed-Bold"
MARGIN = 2


def text_size(text, size):
    result = subprocess.run(
        ["convert", "-font", FONT, "-pointsize", str(size), "label:" + text, "-format", "%w %h", "info:"],
        check=True, capture_output=True, text=True)
    width, height = result.stdout.split()
    return int(width), int(height)


def layouts(text):
    words = text.split(" ")
    splits = [" ".join(words[:count]) + "\n" + " ".join(words[count:]) for count in range(len(words) - 1, 0, -1)]
    for upright in (False, True):
        for lines in [text] + splits:
            yield lines, upright


# Choose the first layout that fits the box: one line, two lines, then turned upright
# A label that fits no layout is drawn in the one that overflows least, and reported.
def fit(text, size, box_width, box_height):
    best = None
    for lines, upright in layouts(text):
        width, height = text_size(lines, size)
        if upright:
            width, height = height, width
        overflow = max(width - box_width, 0) + max(height - box_height, 0)
        if overflow == 0:
            return lines, upright, width, height, 0
        if best is None or overflow < best[4]:
            best = (lines, upright, width, height, overflow)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("labels")
    parser.add_argument("picture")
    parser.add_argument("--names", action="store_true")
    parser.add_argument("--outline", action="store_true")
    parser.add_argument("--size", type=int, default=12)
    options = parser.parse_args()

    # Read the picture area and the macro boxes in microns
    area = None
    boxes = []
    with open(options.labels) as labels:
        for line in labels:
            fields = line.split(maxsplit=4)
            if fields[0] == "area":
                area = [float(value) for value in fields[1:5]]
            else:
                boxes.append(([float(value) for value in fields[:4]], fields[4].strip()))
    if area is None or not boxes:
        raise SystemExit(f"pictures: {options.labels} holds no area or no macros")

    # Map microns to pixels
    result = subprocess.run(["convert", options.picture, "-format", "%w %h", "info:"],
                            check=True, capture_output=True, text=True)
    picture_width, picture_height = [int(value) for value in result.stdout.split()]
    x_scale = picture_width / (area[2] - area[0])
    y_scale = picture_height / (area[3] - area[1])

    def pixels(box):
        left = (box[0] - area[0]) * x_scale
        right = (box[2] - area[0]) * x_scale
        top = (area[3] - box[3]) * y_scale
        bottom = (area[3] - box[1]) * y_scale
        return left, top, right, bottom

    command = ["convert", options.picture]

    # Outline the macros
    if options.outline:
        command += ["-fill", "none", "-stroke", "white", "-strokewidth", "1"]
        for box, text in boxes:
            left, top, right, bottom = pixels(box)
            command += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
        command += ["-stroke", "none"]

    # Centre each name in its macro
    if options.names:
        for box, text in boxes:
            left, top, right, bottom = pixels(box)
            lines, upright, width, height, overflow = fit(
                text, options.size, right - left - 2 * MARGIN, bottom - top - 2 * MARGIN)
            if overflow:
                print(f"pictures: label '{text}' is {overflow} pixels too large for its macro")
            x = round((left + right - width) / 2)
            y = round((top + bottom - height) / 2)
            command += ["(", "-background", "none", "-fill", "white", "-font", FONT,
                        "-pointsize", str(options.size), "-gravity", "center", "label:" + lines]
            if upright:
                command += ["-rotate", "-90"]
            command += [")", "-gravity", "NorthWest", "-geometry", f"+{x}+{y}", "-composite"]

    command.append(options.picture)
    subprocess.run(command, check=True)
    print(f"pictures: {len(boxes)} macros drawn on {options.picture}, {picture_width} x {picture_height} pixels")


if __name__ == "__main__":
    main()
