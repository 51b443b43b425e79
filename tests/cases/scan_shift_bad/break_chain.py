#!/usr/bin/env python3
# Scan chain breaker for the scan shift check

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_flops(text):
    flops = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops[match.group(2)] = {"span": match.span(3), "pins": pins}
    return flops


# Follow chain k from scan_in[k] through each flop's SCD
def trace_chain(flops, chain):
    by_scan_data = {}
    for name, flop in flops.items():
        by_scan_data.setdefault(flop["pins"].get("SCD"), []).append(name)
    order = []
    net = f"scan_in[{chain}]"
    while net in by_scan_data and len(order) <= len(flops):
        following = by_scan_data[net]
        if len(following) != 1:
            sys.exit(f"net {net} feeds {len(following)} scan inputs")
        order.append(following[0])
        net = flops[following[0]]["pins"]["Q"]
    return order


def set_scan_data(text, flops, changes):
    # Edit from the end so that earlier spans stay valid
    for name in sorted(changes, key=lambda name: flops[name]["span"][0], reverse=True):
        start, end = flops[name]["span"]
        body = text[start:end]
        # An escaped name ends at white space, so keep one before the parenthesis
        net = changes[name] + " " if changes[name].startswith("\\") else changes[name]
        body, count = re.subn(r"\.SCD\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _: f".SCD({net})", body)
        if count != 1:
            sys.exit(f"{name} has {count} SCD pins")
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Cut one scan chain of a stitched netlist, or cross it with the next")
    parser.add_argument("edit", choices=["cut", "cross"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = read_flops(text)
    order = trace_chain(flops, arguments.chain)
    print(f"break_chain: chain {arguments.chain} holds {len(order)} flops in {arguments.netlist}")
    if len(order) < 8:
        sys.exit(f"chain {arguments.chain} is too short to edit")

    # Tie one flop's scan input low in the middle of the chain
    if arguments.edit == "cut":
        victim = order[len(order) // 2]
        changes = {victim: "1'b0"}
        print(f"break_chain: tying SCD of {victim} low")

    # Cross chains 0 and 1 halfway, swapping the scan inputs of their flops
    # there. Exchanging two flops within one chain would leave a shift
    # register of the same length, which no shift test can tell apart.
    else:
        other = trace_chain(flops, arguments.chain + 1)
        place = min(len(order), len(other)) // 2
        changes = {
            order[place]: flops[other[place]]["pins"]["SCD"],
            other[place]: flops[order[place]]["pins"]["SCD"],
        }
        print(f"break_chain: crossing chains {arguments.chain} and {arguments.chain + 1} at place {place}, "
              f"{order[place]} and {other[place]}")

    Path(arguments.output).write_text(set_scan_data(text, flops, changes))
    print(f"break_chain: wrote {arguments.output}")


if __name__ == "__main__":
    main()
