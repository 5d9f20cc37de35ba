#!/usr/bin/env python3
# Layers and nets whose wires differ between two DEFs of one design

import argparse
import json
import re
import sys
from collections import Counter

VIA = re.compile(r"^VIA(\d)(\d)$")


def read_wires(path):
    with open(path) as source:
        text = source.read()
    wires = {}
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        if start < 0:
            raise SystemExit(f"layers: {path} has no {section} section")
        end = text.index(f"\nEND {section}", start)
        for match in re.finditer(r"\n\s*-\s+(\S+)([^;]*);", text[start:end]):
            body = match.group(2)
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b", body)
            segments = Counter()
            if routed:
                for segment in re.split(r"\s+NEW\s+|\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+",
                                        body[routed.start():]):
                    segment = " ".join(segment.split())
                    if segment and not segment.startswith("+"):
                        segments[segment] += 1
            wires[(section, match.group(1))] = segments
    return wires


# The layers a wire segment draws on: its routing layer and each layer of its vias
def segment_layers(segment):
    words = segment.split()
    layers = set()
    if words and re.match(r"^M\d+$", words[0]):
        layers.add(words[0])
    for word in words[1:]:
        via = VIA.match(word)
        if via:
            low, high = via.groups()
            layers.update({f"M{low}", f"V{low}", f"M{high}"})
        elif re.match(r"^M\d+$", word) and word != words[0]:
            layers.add(word)
    if "RECT" in words and not layers:
        raise SystemExit(f"layers: no layer in segment '{segment}'")
    return layers


def compare(start, final):
    changed_nets = []
    layers = Counter()
    for key in sorted(set(start) | set(final)):
        before = start.get(key, Counter())
        after = final.get(key, Counter())
        if before == after:
            continue
        changed_nets.append(key[1] if key[0] == "NETS" else f"{key[1]} (special)")
        for segment, count in ((before - after) + (after - before)).items():
            for layer in segment_layers(segment):
                layers[layer] += count
    return changed_nets, layers


def main():
    parser = argparse.ArgumentParser(description="Report the layers whose wires changed between two DEFs")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--json")
    parser.add_argument("--unchanged", default="", help="comma-separated layers that must not change")
    arguments = parser.parse_args()
    changed_nets, layers = compare(read_wires(arguments.start), read_wires(arguments.final))
    order = sorted(layers, key=lambda name: (int(name[1:]), name[0] == "V"))
    print(f"layers: {len(changed_nets)} nets with changed wires")
    for layer in order:
        print(f"layers: {layer:4s} {layers[layer]:6d} shapes changed")
    kept = [layer for layer in arguments.unchanged.split(",") if layer]
    broken = [layer for layer in kept if layers.get(layer)]
    if arguments.json:
        with open(arguments.json, "w") as target:
            json.dump({"nets": changed_nets, "layers": {layer: layers[layer] for layer in order}}, target, indent=1)
    if broken:
        print(f"layers: FAIL, changed: {' '.join(broken)}")
        return 1
    print(f"layers: PASS{', unchanged: ' + ' '.join(kept) if kept else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
