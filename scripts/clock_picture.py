#!/usr/bin/env python3
"""Draw the clock cluster and the trunks below it over a picture of the whole die."""

import argparse
import collections
import re
import subprocess
import sys

COLOURS = ["#e6194b", "#3cb44b", "#ffe119", "#4363d8", "#f58231", "#911eb4", "#46f0f0", "#f032e6",
           "#bcf60c", "#fabebe", "#008080", "#e6beff", "#9a6324", "#800000", "#aaffc3",
           "#808000", "#ffd8b1", "#000075", "#808080", "#00ff7f"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Die, component places and masters, and each net's pins, routed points and use."""
    die = None
    places = {}
    masters = {}
    nets = {}
    section = None
    current = None
    text = open(path).read()
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit("clock picture: no DIEAREA in %s" % path)
    die = [int(value) for value in match.groups()]
    text = re.sub(r"^\s*END\s+(\w+)", r"END \1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
        if words and words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            masters[name] = words[2]
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                places[name] = (int(place.group(1)), int(place.group(2)))
        elif section == "NETS" and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            pins = [(inst.replace("\\", ""), pin) for inst, pin in
                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]) if inst != "PIN"]
            segments = []
            for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                points = []
                for x, y in POINT.findall(part.split("+")[0]):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if len(points) > 1:
                    segments.append(points)
            nets[name] = {"pins": pins, "segments": segments, "clock": "USE CLOCK" in statement}
    return die, places, masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of exactly the die")
    parser.add_argument("--root", default="u_root_gate.u_cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, places, masters, nets = read_def(args.def_file)
    driven = collections.defaultdict(list)
    driver = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if pin in ("Y", "GCLK"):
                driver[name] = inst
            else:
                driven[inst].append(name)
    output = {inst: name for name, inst in driver.items()}
    if args.root not in output:
        sys.exit("clock picture: no net driven by %s" % args.root)

    # Follow each gate of the cluster through its buffers down to the next gates
    def loads(net):
        return [inst for inst, pin in nets[net]["pins"] if driver.get(net) != inst]

    cluster = [inst for inst in loads(output[args.root]) if masters.get(inst, "").startswith("ICG")]
    root_nets = [output[args.root]]
    queue = [output[args.root]]
    while queue:
        net = queue.pop()
        for inst in loads(net):
            if masters.get(inst, "").startswith("BUF") and inst in output:
                root_nets.append(output[inst])
                queue.append(output[inst])
                cluster += [load for load in loads(output[inst]) if masters.get(load, "").startswith("ICG")]
    trunks = {}
    for gate in cluster:
        found = []
        queue = [output[gate]] if gate in output else []
        while queue:
            net = queue.pop()
            found.append(net)
            for inst in loads(net):
                if masters.get(inst, "").startswith("BUF") and inst in output:
                    queue.append(output[inst])
        trunks[gate] = found
    print("clock picture: %d gates in the cluster below %s" % (len(cluster), args.root))

    width, height = map(int, subprocess.run(["magick", "identify", "-format", "%w %h", args.image],
                                            capture_output=True, text=True, check=True).stdout.split())
    scale = width / (die[2] - die[0])

    def pixel(point):
        return ((point[0] - die[0]) * scale, height - (point[1] - die[1]) * scale)

    draws = []
    for index, gate in enumerate(sorted(trunks)):
        colour = COLOURS[index % len(COLOURS)]
        lines = []
        for net in trunks[gate]:
            for points in nets[net]["segments"]:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    (a, b), (c, d) = pixel((x0, y0)), pixel((x1, y1))
                    lines.append("line %.1f,%.1f %.1f,%.1f" % (a, b, c, d))
        if lines:
            draws += ["-stroke", colour, "-strokewidth", "2", "-draw", " ".join(lines)]
    for net in root_nets:
        for points in nets[net]["segments"]:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                (a, b), (c, d) = pixel((x0, y0)), pixel((x1, y1))
                draws += ["-stroke", "white", "-strokewidth", "3", "-draw", "line %.1f,%.1f %.1f,%.1f" % (a, b, c, d)]
    x, y = pixel(places[args.root])
    draws += ["-stroke", "white", "-fill", "none", "-strokewidth", "3",
              "-draw", "circle %.1f,%.1f %.1f,%.1f" % (x, y, x + 22, y)]
    subprocess.run(["magick", args.image] + draws + [args.out], check=True)
    print("clock picture: %d trunks drawn, written to %s" % (len(trunks), args.out))


if __name__ == "__main__":
    main()
