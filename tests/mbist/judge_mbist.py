#!/usr/bin/env python3
# MBIST results by memory

import re
import sys
from pathlib import Path

MEMORIES = [(f"u_group{g}.u_mem{m}", "512x64") for g in range(4) for m in range(4)]
MEMORIES += [
    ("u_compound.u_accumulator.u_bank0", "512x64"),
    ("u_compound.u_accumulator.u_bank1", "512x64"),
    ("u_sequencer.u_seed_mem", "64x64"),
]
CYCLE_LIMIT = 12000

PLUSARG = re.compile(r"\+(\w+)=(\S+)")
EXIT = re.compile(r"^mbist_check: exit (\d+) after ([\d.]+) s")
PLANTED = re.compile(r"^fault: (\S+) bit (\d+) stuck at (\d) in word (\d+)")
DONE = re.compile(r"MBIST done, MBIST_CYCLES (\d+), MBIST_RESULT 0x([0-9a-fA-F]{8})")
RESULT = re.compile(r"^\[\d+\] MBIST_RESULT 0x([0-9a-fA-F]{8})")
CYCLES = re.compile(r"^FIGURE mbist_cycles (\d+)")
FAIL_REGISTER = re.compile(r"MBIST_FAIL_(\d+) 0x([0-9a-fA-F]{8})")
ERROR = re.compile(r"BENCH FAIL|%Error|\] ERROR |Assertion failed|Segmentation|Aborted")


def judge_run(path):
    lines = path.read_text(errors="replace").splitlines()
    run = {"log": path.name, "problems": [], "seconds": None}
    if not lines or not lines[0].startswith("mbist_check: plusargs "):
        run["problems"].append("no plusargs line")
        return run
    run["args"] = dict(PLUSARG.findall(lines[0]))

    # Judge the bench's own verdict
    ending = [EXIT.match(line) for line in lines if EXIT.match(line)]
    if not ending:
        run["problems"].append("the run did not end")
    else:
        run["seconds"] = float(ending[-1].group(2))
        if ending[-1].group(1) != "0":
            run["problems"].append(f"exit status {ending[-1].group(1)}")
    printed = [line for line in lines[1:] if line.strip() and not line.startswith(("- ", "mbist_check:"))]
    if not printed or printed[-1].strip() != "BENCH PASS":
        run["problems"].append("last line is not BENCH PASS")
    errors = [line for line in lines if ERROR.search(line)]
    if errors:
        run["problems"].append(errors[0].strip())

    if run["args"].get("test") == "mbist":
        judge_clean(run, lines)
    elif run["args"].get("test") == "mbist_fault":
        judge_fault(run, lines)
    else:
        run["problems"].append("neither an mbist nor an mbist_fault run")
    return run


def judge_clean(run, lines):
    results = [RESULT.match(line) for line in lines if RESULT.match(line)]
    cycles = [CYCLES.match(line) for line in lines if CYCLES.match(line)]
    if len(results) != 1:
        run["problems"].append(f"{len(results)} MBIST_RESULT lines, expected 1")
        return
    if len(cycles) != 1:
        run["problems"].append(f"{len(cycles)} mbist_cycles figures, expected 1")
    elif int(cycles[0].group(1)) > CYCLE_LIMIT:
        run["problems"].append(f"MBIST_CYCLES {cycles[0].group(1)} over {CYCLE_LIMIT}")
    else:
        run["cycles"] = int(cycles[0].group(1))
    value = int(results[0].group(1), 16)
    run["result"] = value
    if not value >> 31 & 1:
        run["problems"].append(f"MBIST_RESULT 0x{value:08x} without bit 31")

    # Take each failure register that the bench printed
    run["registers"] = {}
    for line in lines:
        match = FAIL_REGISTER.search(line)
        if match and "expected" not in line:
            run["registers"][int(match.group(1))] = int(match.group(2), 16)


def judge_fault(run, lines):
    args = run["args"]
    try:
        index = int(args["fault_index"])
        address = int(args["fault_address"])
        bit = int(args["fault_bit"])
        value = int(args["fault_value"])
        target = args["fault"]
    except (KeyError, ValueError):
        run["problems"].append("incomplete fault plusargs")
        return
    run["index"] = index

    # Find the fault planted in exactly one instance
    planted = [PLANTED.match(line) for line in lines if PLANTED.match(line)]
    if len(planted) != 1:
        run["problems"].append(f"fault planted in {len(planted)} instances, expected 1")
    else:
        path = planted[0].group(1).replace("\\", "")
        if f".{target}.u_macro." not in path + ".":
            run["problems"].append(f"fault planted in {path}, not in {target}")
        if (int(planted[0].group(2)), int(planted[0].group(3)), int(planted[0].group(4))) != (bit, value, address):
            run["problems"].append(f"planted fault differs from the plusargs: {planted[0].group(0)}")

    # Read the result and the first failing address as the bench read them
    done = [DONE.search(line) for line in lines if DONE.search(line)]
    if len(done) != 1:
        run["problems"].append(f"{len(done)} 'MBIST done' lines, expected 1")
    else:
        result = int(done[0].group(2), 16)
        run["result"] = result
        run["cycles"] = int(done[0].group(1))
        if result != 1 << index:
            run["problems"].append(f"MBIST_RESULT 0x{result:08x}, expected 0x{1 << index:08x}")
        if run["cycles"] > CYCLE_LIMIT:
            run["problems"].append(f"MBIST_CYCLES {run['cycles']} over {CYCLE_LIMIT}")
    registers = [FAIL_REGISTER.search(line) for line in lines if FAIL_REGISTER.search(line) and "expected" not in line]
    registers = [match for match in registers if int(match.group(1)) == index]
    if len(registers) != 1:
        run["problems"].append(f"{len(registers)} MBIST_FAIL_{index} lines, expected 1")
    else:
        register = int(registers[0].group(2), 16)
        run["first_address"] = register & 0x1FF
        if not register >> 31 & 1 or register & 0x1FF != address:
            run["problems"].append(f"MBIST_FAIL_{index} 0x{register:08x}, expected failed at word {address}")


def main():
    out = Path(sys.argv[1])
    views = sys.argv[2:]
    verdicts = {}
    notes = []
    for view in views:
        logs = sorted((out / view).glob("run.*.log"))
        runs = [judge_run(log) for log in logs]
        for run in runs:
            status = "pass" if not run["problems"] else "FAIL " + "; ".join(run["problems"])
            seconds = f"{run['seconds']:.1f} s" if run["seconds"] is not None else "no time"
            print(f"mbist: {view} {run['log']} {' '.join(f'{k}={v}' for k, v in run.get('args', {}).items())}: {status} ({seconds})")
        clean = [run for run in runs if run.get("args", {}).get("test") == "mbist"]
        if not runs:
            notes.append(f"{view}: no run logs in {out / view}")
        if len(clean) != 1:
            notes.append(f"{view}: {len(clean)} clean runs, expected 1")
        for index, (name, size) in enumerate(MEMORIES):
            # Check the memory's bit and register in the clean run
            problems = []
            if len(clean) == 1:
                run = clean[0]
                if run["problems"]:
                    problems.append("clean run failed")
                elif run["result"] >> index & 1:
                    problems.append("fails the clean run")
                elif index in run["registers"] and run["registers"][index] >> 31 & 1:
                    problems.append(f"MBIST_FAIL_{index} set in the clean run")
            else:
                problems.append("no clean run")
            clean_text = "pass" if not problems else "FAIL"

            # Check that each fault run reports this memory alone, at its word
            faults = [run for run in runs if run.get("index") == index]
            if not faults:
                problems.append("no fault run")
            fault_parts = []
            for run in faults:
                address = run["args"].get("fault_address")
                if run["problems"]:
                    problems.append(f"fault at word {address}: {'; '.join(run['problems'])}")
                    fault_parts.append(f"{address} FAIL")
                else:
                    fault_parts.append(f"{address} ok")
            verdicts[(index, view)] = (clean_text, ", ".join(fault_parts) or "none", problems)

    # Print the table
    print()
    print(f"{'index':<6}{'memory':<36}{'size':<8}" + "".join(f"{view + ' clean':<18}{view + ' fault at':<22}" for view in views) + "result")
    failed = 0
    for index, (name, size) in enumerate(MEMORIES):
        row = f"{index:<6}{name:<36}{size:<8}"
        problems = []
        for view in views:
            clean_text, fault_text, found = verdicts[(index, view)]
            row += f"{clean_text:<18}{fault_text:<22}"
            problems += [f"{view}: {problem}" for problem in found]
        row += "PASS" if not problems else "FAIL"
        print(row)
        for problem in problems:
            print(f"    {name}: {problem}")
        failed += bool(problems)
    print()
    for note in notes:
        print(f"mbist: {note}")
    if failed or notes:
        print(f"MBIST FAIL: {failed} of {len(MEMORIES)} memories fail in {', '.join(views)}")
        return 1
    print(f"MBIST PASS: {len(MEMORIES)} memories pass and report a planted fault in {', '.join(views)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
