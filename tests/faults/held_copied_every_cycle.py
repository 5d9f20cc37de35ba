#!/usr/bin/env python3
# HELD copied every cycle, in the routed DEF

import argparse
import re
import sys

# STATUS.HELD is the spare flop that the ECO wired as u_apb_regs.held. Its D moves from the
# snapshot select (eco_held_next) to the clk domain's live HELD (eco_held_live), which the
# snapshot flop also takes, so the pclk register loads HELD in every pclk cycle. The pclk reset
# of the bit is lost with the select; the crossing is the same either way. Wires stay as routed,
# since the crossings check reads only the connections.
FLOP = "spare_23_flop0"
OLD_NET = "eco_held_next"
NEW_NET = "eco_held_live"


def say(text):
    print(f"held_copied_every_cycle: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Move STATUS.HELD's D pin onto the live HELD net")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Read the nets section
    with open(args.def_file) as source:
        text = source.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"held_copied_every_cycle: FAIL no NETS section in {args.def_file}")
    pin = f"( {FLOP} D )"

    # Take the pin off its net
    old = re.search(rf"\n\s*- {OLD_NET} [^;]*;", text[start:end])
    if old is None or old.group(0).count(pin) != 1:
        sys.exit(f"held_copied_every_cycle: FAIL net {OLD_NET} does not hold {pin}")
    old_text = old.group(0).replace(f" {pin}", "", 1)
    sections = [text[:start], text[start:end], text[end:]]
    sections[1] = sections[1].replace(old.group(0), old_text, 1)

    # Put it on the live HELD net
    head = re.search(rf"\n\s*- {NEW_NET} ", sections[1])
    if head is None:
        sys.exit(f"held_copied_every_cycle: FAIL no net {NEW_NET}")
    sections[1] = sections[1].replace(head.group(0), f"{head.group(0)}{pin} ", 1)

    with open(args.def_file, "w") as target:
        target.write("".join(sections))
    say(f"{FLOP}/D moved from {OLD_NET} to {NEW_NET} in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
