#!/usr/bin/env python3
"""Memory images for the refinement and walk testbench.

Runs the reference model on a case and writes, for every completed brick in
order, the neighbor list, normal and initial label words that the search and
the normal pipeline would leave in the SRAMs, and the refined label words.
The testbench preloads the first and checks the final bank against the last.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.engine import run  # noqa: E402
from model.refine import label_word  # noqa: E402
from model.search import neighbor_word  # noqa: E402


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def normal_field(normal):
    value = 0
    for axis, component in enumerate(normal):
        assert -511 <= component <= 511
        value |= (component & 0x3FF) << (10 * axis)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case folder with beats.hex, expect.hex and meta.hex")
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()

    name = os.path.basename(os.path.normpath(args.case))
    meta = [int(word, 16) for word in read_hex(os.path.join(args.case, "meta.hex"))]
    if len(meta) < 7:
        sys.exit(f"{name}: meta.hex has {len(meta)} values, expected 7")
    beats = []
    for line in read_hex(os.path.join(args.case, "beats.hex")):
        if len(line) != 17:
            sys.exit(f"{name}: input beat line of {len(line)} digits: {line}")
        beats.append((int(line[0], 16), int(line[1:], 16)))
    expect = read_hex(os.path.join(args.case, "expect.hex"))

    print(f"{name}: running the model on {len(beats)} beats")
    result = run(beats, meta[2], meta[3])

    # check that the model still gives the case's results
    produced = [f"{last:01x}{data:08x}" for last, data in result.results]
    if produced != [line.lower() for line in expect]:
        sys.exit(f"{name}: the model's results differ from expect.hex")
    if len(result.bricks) != meta[6]:
        sys.exit(f"{name}: {len(result.bricks)} bricks completed, meta.hex says {meta[6]}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "nb0.hex"), "w") as nb0, \
         open(os.path.join(args.out, "nb1.hex"), "w") as nb1, \
         open(os.path.join(args.out, "normals.hex"), "w") as normals, \
         open(os.path.join(args.out, "labels.hex"), "w") as labels, \
         open(os.path.join(args.out, "final.hex"), "w") as final:
        for brick in result.bricks:
            # write the neighbor macros, two points a word
            for point in range(0, 1024, 2):
                word = neighbor_word(brick.lists[point]) | neighbor_word(brick.lists[point + 1]) << 128
                (nb0 if point < 512 else nb1).write(f"{word:064x}\n")

            # write the normals, four points a word
            for point in range(0, 1024, 4):
                word = 0
                for i in range(4):
                    word |= normal_field(brick.normals[point + i]) << (32 * i)
                normals.write(f"{word:032x}\n")

            # write bank A of the initial labels
            for word in range(128):
                labels.write(f"{label_word(brick.labels[0], word):08x}\n")

            # write the refined labels that the final bank must hold
            for word in range(128):
                final.write(f"{label_word(brick.final_labels, word):08x}\n")

    print(f"{name}: {len(result.bricks)} bricks, {len(produced)} result beats, images in {args.out}")


if __name__ == "__main__":
    main()
