#!/usr/bin/env python3
# Scan shift bench writer and judge

import argparse
import json
import random
import re
import sys
from pathlib import Path

WALKING_BITS = 64
TAIL_BITS = 600
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


# Split netlist text into module bodies
def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)\s*(.*?)^\s*endmodule", text, flags=re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


# Read a module's ports in declaration order
def read_ports(body):
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, flags=re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width, int(low) if low is not None else 0))
    return ports


# List a module's instances as (cell, name) pairs
def read_instances(body):
    instances = []
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M | re.S):
        cell, name = match.groups()
        if cell not in KEYWORDS:
            instances.append((cell, name))
    return instances


# Count scan flops and other flops under a module, partitions included
def count_flops(modules, name, memo):
    if name in memo:
        return memo[name]
    scan = 0
    plain = 0
    for cell, _ in read_instances(modules[name]):
        if cell in modules:
            inner_scan, inner_plain = count_flops(modules, cell, memo)
            scan += inner_scan
            plain += inner_plain
        elif re.match(r"sg13g2_sdf", cell):
            scan += 1
        elif re.match(r"sg13g2_df", cell):
            plain += 1
    memo[name] = (scan, plain)
    return memo[name]


# Give each chain a walking pattern and then its own random bits
def chain_stimulus(chains, cycles, seed):
    generator = random.Random(seed)
    streams = []
    for chain in range(chains):
        bits = [0] * (WALKING_BITS // 2) + [1] * (WALKING_BITS // 2)
        bits += [generator.getrandbits(1) for _ in range(cycles - WALKING_BITS)]
        streams.append(bits)
    return streams


def write_bench(arguments):
    design = json.loads(Path(arguments.design).read_text())
    level = design["top"]
    modules = read_modules(arguments.netlist)
    if level not in modules:
        fail(f"no module {level} in {', '.join(arguments.netlist)}")
    ports = read_ports(modules[level])
    if not ports:
        fail(f"no ports read from module {level}")
    widths = {name: width for _, name, width, _ in ports}
    lows = {name: low for _, name, _, low in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in widths:
            fail(f"{level} has no port {name}")
    chains = widths["scan_in"]
    if widths["scan_out"] != chains or lows["scan_in"] != 0 or lows["scan_out"] != 0:
        fail("scan_in and scan_out differ in width or do not start at bit 0")

    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    inactive = {reset["port"]: (1 if reset["active"] == "low" else 0) for reset in resets}
    for name in clocks + list(inactive):
        if name not in widths:
            fail(f"{level} has no port {name} named in {arguments.design}")

    # Count the flops that the chains must reach
    scan_flops, plain_flops = count_flops(modules, level, {})
    print(f"scan_shift: {level} has {chains} scan ports, {scan_flops} scan flops and {plain_flops} other flops")

    cycles = arguments.max_search + TAIL_BITS
    streams = chain_stimulus(chains, cycles, arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(chains))
            stimulus.write(f"{word:x}\n")

    # Hold the shift mode and tie every other input low
    declarations = []
    holds = []
    for direction, name, width, low in ports:
        vector = f"[{low + width - 1}:{low}] " if width > 1 or low != 0 else ""
        declarations.append(f"  logic {vector}{name};")
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        if name in inactive:
            holds.append(f"    {name} = 1'b{inactive[name]};")
        elif name in ("test_mode", "scan_en"):
            holds.append(f"    {name} = 1'b1;")
        else:
            holds.append(f"    {name} = '0;")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _, _ in ports)
    rise = "\n".join(f"      {clock} = 1'b1;" for clock in clocks)
    fall = "\n".join(f"      {clock} = 1'b0;" for clock in clocks)
    start = "\n".join(f"    {clock} = 1'b0;" for clock in clocks)

    bench = f"""// Scan shift bench of {level}

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

  {level} dut (
{connections}
  );

  logic [{chains - 1}:0] stimulus [CYCLES];
  int                 file;

  initial begin
    $readmemh("{out / 'stimulus.hex'}", stimulus);
    file = $fopen("{out / 'scan_out.hex'}", "w");

    // Hold the shift mode
{start}
{chr(10).join(holds)}
    scan_in = '0;
    #20;

    // Shift one bit a 40 ns cycle and sample scan_out before the edge
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = stimulus[t];
      #5;
      $fwrite(file, "%h\\n", scan_out);
      #15;
{rise}
      #20;
{fall}
      if (t % 500 == 0)
        $display("scan_shift: cycle %0d of %0d", t, CYCLES);
    end

    $fclose(file);
    $display("scan_shift: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)
    (out / "bench.json").write_text(json.dumps({
        "level": level, "chains": chains, "cycles": cycles, "seed": arguments.seed,
        "scan_flops": scan_flops, "plain_flops": plain_flops}) + "\n")
    print(f"scan_shift: wrote {out / 'scan_shift_tb.sv'} for {chains} chains and {cycles} cycles")


# Pack bits into an integer, cycle 0 in bit 0
def pack(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


# Find the delay at which a chain's output repeats its input
def match_delay(sent, seen, cycles, max_search):
    for delay in range(max_search + 1):
        mask = (1 << (cycles - delay)) - 1
        if ((seen >> delay) ^ sent) & mask == 0:
            return delay
    return None


# Find the delay with the fewest wrong bits
def closest_delay(sent, seen, cycles, max_search):
    best = None
    for delay in range(max_search + 1):
        mask = (1 << (cycles - delay)) - 1
        errors = bin(((seen >> delay) ^ sent) & mask).count("1")
        if best is None or errors < best[1]:
            best = (delay, errors)
    return best


def judge(arguments):
    out = Path(arguments.out)
    bench = json.loads((out / "bench.json").read_text())
    level = bench["level"]
    chains = bench["chains"]
    cycles = bench["cycles"]
    lines = (out / "scan_out.hex").read_text().split()
    if len(lines) != cycles:
        fail(f"{level}: {len(lines)} samples of scan_out, expected {cycles}")
    try:
        samples = [int(line, 16) for line in lines]
    except ValueError as error:
        fail(f"{level}: unreadable scan_out sample ({error})")

    streams = chain_stimulus(chains, cycles, bench["seed"])
    sent = [pack(stream) for stream in streams]
    seen = [pack([(sample >> chain) & 1 for sample in samples]) for chain in range(chains)]
    max_search = cycles - TAIL_BITS

    failures = []
    lengths = {}
    for chain in range(chains):
        delay = match_delay(sent[chain], seen[chain], cycles, max_search)
        if delay is not None:
            lengths[chain] = delay
            verdict = "ok" if 0 < delay <= arguments.max_length else "FAIL"
            note = ""
            if delay == 0:
                note = ", scan_in reaches scan_out through no flop"
            elif delay > arguments.max_length:
                note = f", over the limit of {arguments.max_length}"
            print(f"scan_shift: {verdict:4} chain {chain:2}: {delay} flops{note}")
            if verdict == "FAIL":
                failures.append(chain)
            continue

        # Diagnose a chain whose pattern never came out
        failures.append(chain)
        tail = seen[chain] >> max_search
        if tail in (0, (1 << TAIL_BITS) - 1):
            print(f"scan_shift: FAIL chain {chain:2}: scan_out[{chain}] stays at {tail & 1}, so the chain is cut or missing")
            continue
        others = [other for other in range(chains) if other != chain and match_delay(sent[other], seen[chain], cycles, max_search) is not None]
        if others:
            print(f"scan_shift: FAIL chain {chain:2}: scan_out[{chain}] carries the pattern of scan_in{others}")
            continue
        delay, errors = closest_delay(sent[chain], seen[chain], cycles, max_search)
        first = ((seen[chain] >> delay) ^ sent[chain]) & ((1 << (cycles - delay)) - 1)
        first_cycle = (first & -first).bit_length() - 1 + delay
        print(f"scan_shift: FAIL chain {chain:2}: pattern never matched; closest at {delay} flops with {errors} "
              f"wrong bits of {cycles - delay}, first at cycle {first_cycle}")

    total = sum(lengths.values())
    print(f"scan_shift: {total} flops shifted on {len(lengths)} of {chains} chains; "
          f"the netlist has {bench['scan_flops']} scan flops and {bench['plain_flops']} other flops")
    if not failures and total != bench["scan_flops"]:
        print(f"scan_shift: FAIL {bench['scan_flops'] - total} scan flops lie on no chain")
        failures.append("count")
    if failures:
        print(f"SCAN_SHIFT FAIL {level}: {len(failures)} failures, chain lengths {[lengths.get(chain) for chain in range(chains)]}")
        sys.exit(1)
    print(f"SCAN_SHIFT PASS {level}: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{total} flops, longest within {arguments.max_length}")


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift bench, or judge its output")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--design", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--max-search", type=int, default=1500)
    bench.add_argument("netlist", nargs="+")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--max-length", type=int, default=700)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        write_bench(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
