#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOOL = "workload_activity"
PORTS = 8
STREAMS = ("txi", "rxi", "txo", "rxo")
INTERVAL_LIMIT = 100.0
FIGURES = ("message_interval_cycles", "peak_start_ns", "peak_end_ns", "key_switch_cycles")


def stop(text):
    print(f"{TOOL}: cannot run, {text}")
    sys.exit(2)


def figures(path):
    found = {}
    passed = False
    try:
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"FIGURE (\w+) ([-\d.]+)$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            passed |= line.strip() == "BENCH PASS"
    except OSError as error:
        stop(f"{path} cannot be read ({error})")
    if not passed:
        stop(f"{path} has no BENCH PASS")
    absent = [name for name in FIGURES if name not in found]
    if absent:
        stop(f"{path} prints no FIGURE {', '.join(absent)}")
    return found


def wanted_names():
    names = {"core_clk": "clock", "cfg_switch": "switch"}
    for port in range(PORTS):
        for stream in STREAMS:
            for field in ("valid", "ready", "sop", "eop", "data"):
                names[f"p{port}_{stream}_{field}"] = (port, stream, field)
        names[f"u_port{port}.u_cfg.phase"] = ("phase", port)
    return names


def header(stream):
    # identifier codes of the signals under pae_tb.dut, by their path below it
    scopes = []
    codes = {}
    wanted = wanted_names()
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if "dut" not in scopes:
                continue
            below = scopes[scopes.index("dut") + 1:]
            name = ".".join(below + [words[4]])
            if name in wanted:
                codes.setdefault(words[3], []).append(wanted[name])
        elif words[0] == "$enddefinitions":
            return codes, number
    stop("the VCD has no $enddefinitions")


def value(text):
    return int(text.replace("x", "0").replace("z", "0"), 2)


def samples(path):
    # the value of every traced signal just before each rising edge of core_clk
    try:
        stream = open(path)
    except OSError as error:
        stop(f"{path} cannot be read ({error})")
    with stream:
        codes, number = header(stream)
        found = {key for keys in codes.values() for key in keys}
        absent = [name for name, key in wanted_names().items() if key not in found]
        if absent:
            stop(f"{path} traces no {', '.join(absent[:4])}{' and more' if len(absent) > 4 else ''}")
        state = {key: 0 for key in found}
        pending = {}
        time = 0

        def settle():
            rising = pending.get("clock") == 1 and state["clock"] == 0
            if rising:
                yield time, dict(state)
            state.update(pending)
            pending.clear()

        for number, line in enumerate(stream, number + 1):
            head = line[:1]
            if head == "#":
                yield from settle()
                time = int(line[1:])
            elif head == "b":
                bits, _, code = line[1:].rstrip("\n").partition(" ")
                for key in codes.get(code, ()):
                    pending[key] = value(bits)
            elif head in "01xz" and len(line) > 1:
                for key in codes.get(line[1:].rstrip("\n"), ()):
                    pending[key] = value(head)
            elif head in "$\n":
                continue
            else:
                stop(f"{path} line {number} cannot be read: {line.rstrip()[:80]}")
        yield from settle()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="the bench's output of the workload run")
    parser.add_argument("vcd", type=Path, help="the same run's trace of the top's ports")
    arguments = parser.parse_args()

    printed = figures(arguments.log)
    start_ps = round(1000 * printed["peak_start_ns"])
    end_ps = round(1000 * printed["peak_end_ns"])

    # per stream: beats taken, messages, bit flips on data, bits changed between taken beats
    keys = [(port, stream) for port in range(PORTS) for stream in STREAMS]
    beats = dict.fromkeys(keys, 0)
    offered = dict.fromkeys(keys, 0)
    flips = dict.fromkeys(keys, 0)
    changed = dict.fromkeys(keys, 0)
    lengths = {key: [] for key in keys}
    previous_beat = dict.fromkeys(keys)
    previous_data = dict.fromkeys(keys)
    count = dict.fromkeys(keys, 0)
    messages = {key: [] for key in keys}
    current = {key: [] for key in keys}
    completions = {port: [] for port in range(PORTS)}
    switches = []
    flipped = {port: [] for port in range(PORTS)}
    phase = {}
    cycles = 0
    window = [None, None]

    for cycle, (time, state) in enumerate(samples(arguments.vcd)):
        inside = start_ps <= time <= end_ps
        if inside:
            cycles += 1
            window[0] = cycle if window[0] is None else window[0]
            window[1] = cycle
            if state["switch"]:
                switches.append(cycle)
        for port in range(PORTS):
            bit = state["phase", port]
            if port in phase and bit != phase[port]:
                flipped[port].append((cycle, inside))
            phase[port] = bit
            for stream in STREAMS:
                key = (port, stream)
                data = state[port, stream, "data"]
                taken = state[port, stream, "valid"] and state[port, stream, "ready"]
                if inside:
                    if previous_data[key] is not None:
                        flips[key] += bin(data ^ previous_data[key]).count("1")
                    offered[key] += state[port, stream, "valid"]
                previous_data[key] = data
                if not taken:
                    continue
                if state[port, stream, "sop"]:
                    current[key] = []
                current[key].append(data)
                if inside:
                    beats[key] += 1
                    if previous_beat[key] is not None:
                        changed[key] += bin(data ^ previous_beat[key]).count("1")
                        count[key] += 1
                previous_beat[key] = data
                if state[port, stream, "eop"]:
                    messages[key].append(current[key])
                    if inside:
                        lengths[key].append(len(current[key]))
                        if stream in ("txo", "rxo"):
                            completions[port].append(cycle)
    if not cycles:
        stop(f"no rising edge of core_clk lies between {printed['peak_start_ns']} and {printed['peak_end_ns']} ns")

    print(f"{TOOL}: window {printed['peak_start_ns']:g} to {printed['peak_end_ns']:g} ns, "
          f"cycles {window[0]} to {window[1]} ({cycles} rising edges of core_clk)")
    missed = []

    # data activity of every stream, and the bits that change from one message to the next at the same beat
    for stream in STREAMS:
        rates = [flips[port, stream] / (128 * (cycles - 1)) for port in range(PORTS)]
        duty = [offered[port, stream] / cycles for port in range(PORTS)]
        taken = [beats[port, stream] / cycles for port in range(PORTS)]
        beat_share = [changed[port, stream] / (128 * count[port, stream]) if count[port, stream] else 0.0
                      for port in range(PORTS)]
        across = []
        for port in range(PORTS):
            sent = messages[port, stream]
            bits = same = 0
            for before, after in zip(sent, sent[1:]):
                for old, new in zip(before, after):
                    bits += bin(old ^ new).count("1")
                    same += 128
            across.append(bits / same if same else 0.0)
        sizes = sorted({size for port in range(PORTS) for size in lengths[port, stream]})
        print(f"{TOOL}: {stream} data {min(rates):.3f} to {max(rates):.3f} toggles a bit a cycle, "
              f"valid {100 * min(duty):.1f} to {100 * max(duty):.1f}% of cycles, "
              f"beats taken in {100 * min(taken):.1f} to {100 * max(taken):.1f}%, "
              f"{100 * min(beat_share):.1f} to {100 * max(beat_share):.1f}% of bits changed from beat to beat, "
              f"{100 * min(across):.1f} to {100 * max(across):.1f}% from message to message at the same beat, "
              f"messages of {', '.join(str(size) for size in sizes) or 'no'} beats")
        for port in range(PORTS):
            if not lengths[port, stream] or rates[port] == 0.0:
                missed.append(f"port {port} {stream} idle in the window")

    # messages completed at each port, as the bench counts them
    for port in range(PORTS):
        done = completions[port]
        if len(done) < 3:
            missed.append(f"port {port} completed {len(done)} messages in the window")
            continue
        interval = (done[-1] - done[0]) / (len(done) - 1)
        verdict = "met" if interval <= INTERVAL_LIMIT else "MISSED"
        if verdict != "met":
            missed.append(f"port {port} one message every {interval:.2f} cycles")
        print(f"{TOOL}: port {port} {len(done)} messages in the window, one every {interval:.2f} cycles, "
              f"at most {INTERVAL_LIMIT:g}, {verdict}")

    # the key switch: the pulse into the partitions and the cycle each key phase register flips
    inside = sorted({cycle for port in range(PORTS) for cycle, within in flipped[port] if within})
    print(f"{TOOL}: cfg_switch high in window cycle{'s' if len(switches) != 1 else ''} "
          f"{', '.join(str(cycle) for cycle in switches) or 'none'}")
    for port in range(PORTS):
        print(f"{TOOL}: u_port{port} key phase flips in cycle{'s' if len(flipped[port]) != 1 else ''} "
              + ", ".join(f"{cycle} ({'inside' if within else 'outside'} the window)" for cycle, within in flipped[port]))
    if len(inside) != 1 or any(inside[0] not in [cycle for cycle, _ in flipped[port]] for port in range(PORTS)):
        missed.append(f"key phase flips inside the window in cycles {', '.join(map(str, inside)) or 'none'}, "
                      f"not once at all ports")
    else:
        print(f"{TOOL}: key switch under load in cycle {inside[0]}, {inside[0] - window[0]} cycles into the window "
              f"and {window[1] - inside[0]} before its end, at all {PORTS} ports")

    if missed:
        print(f"{TOOL}: FAIL, {'; '.join(missed)}")
        sys.exit(1)
    print(f"{TOOL}: PASS")


main()
