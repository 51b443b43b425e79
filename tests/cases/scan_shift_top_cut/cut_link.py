#!/usr/bin/env python3
# Scan link cutter for the top-level scan shift check

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Tie low the scan input of one partition chain in a top netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=9)
    arguments = parser.parse_args()

    # Chain 6g + i enters u_group g at its scan_in[i]
    group, index = divmod(arguments.chain, 6)
    if group > 3:
        sys.exit(f"cut_link: chain {arguments.chain} does not pass through a partition")
    text = Path(arguments.netlist).read_text()
    instance = re.search(rf"^\s*channel_group\s+u_group{group}\s*\((.*?)\);", text, flags=re.S | re.M)
    if instance is None:
        sys.exit(f"cut_link: no instance u_group{group} in {arguments.netlist}")

    # Replace one bit of the concatenation on .scan_in, which lists bit 5 first
    start = instance.start(1)
    body = instance.group(1)
    connection = re.search(r"\.scan_in\(\s*\{([^{}]*)\}\s*\)", body)
    if connection is None:
        sys.exit(f"cut_link: u_group{group} has no .scan_in concatenation")
    bits = [bit.strip() for bit in connection.group(1).split(",")]
    if len(bits) != 6:
        sys.exit(f"cut_link: u_group{group}.scan_in has {len(bits)} bits, not 6")
    net = bits[5 - index]
    bits[5 - index] = "1'b0"
    cut = ".scan_in({" + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits) + "})"
    begin = start + connection.start()
    end = start + connection.end()
    Path(arguments.output).write_text(text[:begin] + cut + text[end:])
    print(f"cut_link: tied u_group{group}.scan_in[{index}] low in place of {net}, cutting chain {arguments.chain}")
    print(f"cut_link: wrote {arguments.output}")


if __name__ == "__main__":
    main()
