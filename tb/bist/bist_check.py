#!/usr/bin/env python3
"""Checks of the netlist BIST run.

usage: bist_check.py netlist NETLIST [NETLIST ...]
       bist_check.py log RUN_LOG [RUN_LOG ...]

"netlist" holds the top netlist and its partition netlists to the SRAMs that
status word 8 reports. "log" reads the bench's bist runs and passes only when
each bench run passed and status word 8 of every partition shows done, not
refused and no failing SRAM.
"""

import re
import sys

PORTS = 8

# status word 8 bits 6:2, in the order of the interface manual
SRAMS = [
    ("inner midstate", "u_cfg/u_mid_inner/u_ram", "fakeram7_64x256"),
    ("outer midstate", "u_cfg/u_mid_outer/u_ram", "fakeram7_64x256"),
    ("association table", "u_sa_check/u_sa_table/u_ram", "fakeram7_128x64"),
    ("replay window", "u_sa_check/u_replay/u_ram", "fakeram7_128x64"),
    ("message buffer", "u_msg_buffer/u_msg_buf/u_ram", "fakeram_256x128"),
]
MACROS = {macro for _, _, macro in SRAMS}

RESULT = re.compile(r"^BIST RESULT port (\d+) status word 8 0x([0-9a-fA-F]{8})$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_modules(paths):
    # module name -> list of (cell, instance)
    modules = {}
    for path in paths:
        current = None
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    current = line.split()[1].split("(")[0]
                    if current in modules:
                        sys.exit(f"bist: module {current} is defined twice")
                    modules[current] = []
                elif line.startswith("endmodule"):
                    current = None
                elif current is not None:
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                        modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def check_netlists(paths):
    modules = read_modules(paths)
    problems = []
    if "pae_top" not in modules:
        sys.exit("bist: FAIL, no module pae_top in " + " ".join(paths))

    top_srams = [name for cell, name in modules["pae_top"] if cell in MACROS]
    for name in top_srams:
        problems.append(f"pae_top holds SRAM {name}, which status word 8 does not report")

    partitions = {name: cell for cell, name in modules["pae_top"] if name.startswith("u_port")}
    expected = {f"u_port{port}" for port in range(PORTS)}
    if set(partitions) != expected:
        problems.append(f"pae_top holds partitions {sorted(partitions)}, expected u_port0 to u_port{PORTS - 1}")

    for port in range(PORTS):
        module = partitions.get(f"u_port{port}")
        if module is None:
            continue
        if module not in modules:
            problems.append(f"u_port{port}: no netlist of module {module}")
            continue
        found = {name: cell for cell, name in modules[module] if cell in MACROS}
        wanted = {path: macro for _, path, macro in SRAMS}
        for path, macro in wanted.items():
            if found.get(path) != macro:
                problems.append(f"u_port{port} ({module}): no {macro} at {path}")
        for path in sorted(set(found) - set(wanted)):
            problems.append(f"u_port{port} ({module}): SRAM {path} has no bit in status word 8")
        print(f"bist: u_port{port} ({module}) holds {len(found)} SRAMs")

    print(f"bist: pae_top holds {len(top_srams)} SRAMs of its own")
    for problem in problems:
        print(f"bist: {problem}")
    if problems:
        print("bist: FAIL, netlists")
        return 1
    print("bist: netlists hold the five SRAMs of status word 8 in every partition and none at the top")
    return 0


def check_log(path):
    print(f"bist: {path}")
    problems = []
    words = {}
    test_line = False
    finish_line = False
    bench_lines = []
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    for line in lines:
        if line.startswith("BIST RESULT"):
            match = RESULT.match(line)
            if match is None:
                problems.append(f"unparsed line: {line}")
                continue
            port = int(match.group(1))
            if port in words or port >= PORTS:
                problems.append(f"unexpected line: {line}")
                continue
            words[port] = int(match.group(2), 16)
        elif line.startswith("bench cycle 0: test bist "):
            test_line = True
        elif line.startswith("- Verilator: $finish"):
            finish_line = True
        elif re.match(r"^(%Error|%Fatal|\[\d+\] %Error|.*Assertion failed)", line):
            problems.append(f"simulator error: {line}")
        if line.startswith("BENCH "):
            bench_lines.append(line)

    if not test_line:
        problems.append("no line naming the bist run")
    if not finish_line:
        problems.append("the simulation did not reach $finish")
    for line in bench_lines:
        if line.startswith("BENCH ERROR"):
            print(f"bist: {line}")
    verdict = bench_lines[-1] if bench_lines else ""
    if verdict != "BENCH PASS":
        problems.append(f"the bench ended with '{verdict or 'no verdict'}'")

    names = [name for name, _, _ in SRAMS]
    print("bist: port  status word 8  done  refused  " + "  ".join(names))
    for port in range(PORTS):
        if port not in words:
            problems.append(f"no status word 8 of port {port}")
            continue
        word = words[port]
        done = word & 1
        refused = (word >> 1) & 1
        results = ["FAIL" if (word >> (2 + index)) & 1 else "pass" for index in range(len(SRAMS))]
        cells = "  ".join(result.ljust(len(name)) for result, name in zip(results, names))
        print(f"bist: {port:<4}  0x{word:08x}     {done:<4}  {refused:<7}  {cells}".rstrip())
        if not done:
            problems.append(f"port {port}: BIST not done")
        if refused:
            problems.append(f"port {port}: BIST refused")
        for name, result in zip(names, results):
            if result == "FAIL":
                problems.append(f"port {port}: {name} failed")
        if word >> 7:
            problems.append(f"port {port}: unused bits set in 0x{word:08x}")

    for problem in problems:
        print(f"bist: {problem}")
    return len(problems)


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "netlist":
        return check_netlists(sys.argv[2:])
    if len(sys.argv) >= 3 and sys.argv[1] == "log":
        problems = sum(check_log(path) for path in sys.argv[2:])
        print("BIST FAIL" if problems else "BIST PASS")
        return 1 if problems else 0
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
