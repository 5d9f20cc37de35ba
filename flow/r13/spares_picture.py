#!/usr/bin/env python3
# Mark the used spares on a picture of the whole die

import argparse
import json
import re
import subprocess
import sys


def die_area(def_path):
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / 1000 for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"spares_picture: no DIEAREA in {def_path}")


def image_size(path):
    result = subprocess.run(["magick", "identify", "-format", "%w %h", path], capture_output=True, text=True,
                            check=True)
    width, height = map(int, result.stdout.split())
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Mark the ECO's used spares on the die picture")
    parser.add_argument("--plan", action="append", required=True, help="plans whose spares are marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of exactly the die area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    spares = []
    for path in arguments.plan:
        with open(path) as source:
            spares += json.load(source)["spares"]
    if not spares:
        raise SystemExit("spares_picture: the plan lists no used spare")
    x0, y0, x1, y1 = die_area(arguments.def_file)
    width, height = image_size(arguments.image)
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # One ring for each used spare on the dimmed die, red for the registers, white for the gates
    draws = []
    for spare in spares:
        x = (spare["x_um"] - x0) * scale_x
        y = (y1 - spare["y_um"]) * scale_y
        colour = "red" if spare.get("role") == "flop" else "white"
        draws += ["-stroke", colour, "-strokewidth", "6", "-fill", "none",
                  "-draw", f"circle {x:.0f},{y:.0f} {x + 16:.0f},{y:.0f}"]
        if x < 0 or y < 0 or x > width or y > height:
            raise SystemExit(f"spares_picture: {spare['spare']} lies outside the picture")
    command = ["magick", arguments.image, "-fill", "black", "-colorize", "60%", *draws, "-resize", f"{arguments.width}x", "-colors", "32", arguments.out]
    subprocess.run(command, check=True)
    print(f"spares_picture: {len(spares)} spares marked in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
