#!/usr/bin/env python3
"""Longest routed ADC bus and partition link of a top-level DEF, buffers followed."""

import re
import sys

SEGMENT = re.compile(r"(Metal\d|TopMetal\d) \( (\d+) (\d+) [^)]*\) \( (\S+) (\S+)")
BUFFER_PINS = {"A", "X"}


def routed_length(block):
    length = 0
    for match in SEGMENT.finditer(block):
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        length += abs(x1 - x0) + abs(y1 - y0)
    return length


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: net_lengths.py FINAL.DEF")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    buffers = set(re.findall(r"- (\S+) sg13g2_buf_\d+ ", components))
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    # Index every net by name, with its pins and routed length
    length_of, pins_of, net_of_input, net_of_output = {}, {}, {}, {}
    for block in nets.split(";"):
        name = re.search(r"- (\S+)", block)
        if not name:
            continue
        name = name.group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        pins_of[name] = pins
        length_of[name] = routed_length(block)
        for inst, pin in pins:
            if inst in buffers and pin == "A":
                net_of_input[inst] = name
            if inst in buffers and pin == "X":
                net_of_output[inst] = name

    # Follow a net through buffers to its last loads, summing routed length
    def chain_length(name, depth=0):
        longest = 0
        for inst, pin in pins_of[name]:
            if inst in buffers and pin == "A" and inst in net_of_output and depth < 20:
                longest = max(longest, chain_length(net_of_output[inst], depth + 1))
        return length_of[name] + longest

    longest = {"ADC bus": (0, ""), "partition link": (0, "")}
    for name, pins in pins_of.items():
        if any(inst == "PIN" and pin.startswith("adc") for inst, pin in pins):
            kind = "ADC bus"
        elif any(inst.startswith("u_channel") and re.match(r"(link|status)_", pin) for inst, pin in pins):
            kind = "partition link"
        else:
            continue
        length = chain_length(name)
        if length > longest[kind][0]:
            longest[kind] = (length, name)
    for kind, (length, name) in longest.items():
        if not name:
            sys.exit(f"FAIL no routed {kind} net in {sys.argv[1]}")
        print(f"longest {kind}: {name}, {length / units:.1f} um routed through its buffers")


if __name__ == "__main__":
    main()
