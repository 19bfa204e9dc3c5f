import glob
import json
import os
import re
import sys

handoff, out_path = sys.argv[1:3]
work = os.path.join(handoff, "work")
run_text = os.environ["HANDOFF_RUN"]
commit = os.environ["HANDOFF_COMMIT"]
port_final = os.environ["HANDOFF_PORT_FINAL"]
top_final = os.environ["HANDOFF_TOP_FINAL"]
port_views = os.environ["HANDOFF_PORT_VIEWS"]
signoff = {"pae_port": os.environ["HANDOFF_PORT_SIGNOFF"], "pae_top": os.environ["HANDOFF_TOP_SIGNOFF"]}
final = {"pae_port": port_final, "pae_top": top_final}
corners = {"slow": "SS", "typ": "TT", "fast": "FF"}


def run_of(level):
    for part in run_text.split(","):
        if part.strip().startswith(level + " "):
            return part.strip()
    return run_text


def describe(name):
    match = re.fullmatch(r"(pae_port|pae_top)\.gds", name)
    if match:
        level = match.group(1)
        if level == "pae_top":
            return level, "layout, partitions included", f"{top_final}/6_final.gds"
        return level, "layout", f"{port_final}/6_final.gds"
    match = re.fullmatch(r"(pae_port|pae_top)\.lef", name)
    if match:
        level = match.group(1)
        if level == "pae_top":
            return level, "abstract", f"write_abstract_lef of {top_final}/6_final.odb"
        return level, "abstract", f"{port_views}/{name}"
    match = re.fullmatch(r"(pae_port|pae_top)_(slow|typ|fast)\.lib", name)
    if match:
        level, corner = match.groups()
        if level == "pae_top":
            return level, f"timing model {corners[corner]}, func", f"write_timing_model of {top_final}/6_final.odb"
        return level, f"timing model {corners[corner]}, func", f"{port_views}/{name}"
    match = re.fullmatch(r"(pae_port|pae_top)\.v", name)
    if match:
        level = match.group(1)
        return level, "netlist", f"write_verilog of {final[level]}/6_final.odb"
    match = re.fullmatch(r"(pae_port|pae_top)(?:_(SS|TT|FF))?\.spef", name)
    if match:
        level, extraction = match.groups()
        which = extraction or "SS, TT, FF"
        return level, f"parasitics {which}", f"{signoff[level]}/parasitics/{extraction or 'SS'}.spef"
    match = re.fullmatch(r"(pae_port|pae_top)_(func|shift)_(slow|typ|fast)\.sdc", name)
    if match:
        level, mode, corner = match.groups()
        return level, f"constraints {corners[corner]}, {mode}", f"write_sdc after flow/{level}/{mode}.sdc on {final[level]}/6_final.odb"
    return None, "not made by make handoff", "written into the folder by another target"


rows = []
for path in sorted(glob.glob(os.path.join(handoff, "*"))):
    name = os.path.basename(path)
    if os.path.isdir(path) or name.startswith("manifest."):
        continue
    level, view, source = describe(name)
    run = run_of(level) if level else ""
    rows.append((name, f"{os.path.getsize(path):,}", view, run, commit.split()[0][:10], source))
if not rows:
    sys.exit(f"manifest: {handoff} holds no views")


def read_lines(pattern):
    lines = []
    for path in sorted(glob.glob(os.path.join(work, pattern))):
        with open(path) as source:
            lines += [line.rstrip("\n") for line in source if line.strip()]
    if not lines:
        sys.exit(f"manifest: nothing in {work}/{pattern}")
    return lines


header = ("file", "bytes", "view", "run", "commit")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
text = []
text.append("Hand-off views of rombowline-pae")
text.append("")
text.append(f"Commit {commit}, from {run_text}.")
text.append("")
for row in [header] + rows:
    text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
text.append("")
text.append("Sources")
text.append("")
for row in rows:
    text.append(f"{row[0]}: {row[5]}")
text.append("")
text.append("Layout")
text.append("")
text += read_lines("gds.txt")
text.append("The kit's SRAM macros have LEF and Liberty but no layout, so they stay empty named cells in both GDS files.")
text.append("")
text.append("Parasitics")
text.append("")
text += read_lines("*.spef.txt")
text.append("")
text.append("Constraints")
text.append("")
text.append("Each SDC is written by the timer after the project SDC is read on the final database and its parasitics,")
text.append("with every clock, delay and exception expanded, and without comments: the reason for each exception stands")
text.append("beside it in the project SDC (flow/LEVEL/MODE.sdc). The project SDC counts port delays from the register")
text.append("nearest the mean clock arrival at the corner in hand, so there is one SDC for each mode and corner.")
text.append("Each was read back in a fresh sta session on the netlist and parasitics above, without the sign-off helper.")
text.append("Worst slack in ps, of the project SDC, of the written SDC, and of sign-off:")
text.append("")
check_rows = [("file", "check", "project SDC", "written SDC", "sign-off")]
for line in read_lines("*.sdc_check"):
    match = re.fullmatch(r"sdc_check: ((pae_port|pae_top)_(func|shift)_\w+)\.sdc (\w+)\s+(setup|hold): "
                         r"project SDC (\S+) ps, written SDC (\S+) ps, (\w+)", line)
    if not match:
        sys.exit(f"manifest: unreadable check line: {line}")
    stem, level, mode, corner, check, project, written, verdict = match.groups()
    if verdict != "same":
        sys.exit(f"manifest: {line}")
    key = f"{check}_slack_{mode}_{corners[corner]}_ns"
    signoff_value = "not read"
    report = os.path.join(signoff[level], "report.json")
    if os.path.exists(report):
        with open(report) as source:
            figures = json.load(source).get("figures", {})
        if key in figures:
            signoff_value = f"{figures[key] * 1000:.3f}"
    check_rows.append((stem + ".sdc", f"{check} {corners[corner]}", project, written, signoff_value))
check_widths = [max(len(row[column]) for row in check_rows) for column in range(5)]
for row in check_rows:
    text.append("  ".join(cell.ljust(width) for cell, width in zip(row, check_widths)).rstrip())
text.append("")
text.append("The sign-off column is taken from sign-off's report on the same databases, where it holds that figure.")
text.append("Sign-off's sessions read other copies of the SEQ Liberty than the kit's files read here, and in shift the")
text.append("mean clock arrival and the register nearest it can differ between the two (integration notes, Hand-off views).")
text.append("")
text.append("Timing models")
text.append("")
text.append("The Liberty views are for the func mode, one corner a session, without driving cells and with source latency 0.")
text.append("The top's views are written from pae_top_func_CORNER.sdc and contain the partitions by their own views.")
text.append("The SRAM Liberty is typical only, so every corner's arcs through an SRAM are estimates.")
text.append("")

with open(out_path, "w") as out:
    out.write("\n".join(text))
