#!/usr/bin/env python3
"""Hand-off files taken from the sign-off run and the layout flow."""

import argparse
import csv
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_map  # noqa: E402

WORST_PATHS = 10
GROUNDS = {"VSS"}
LATE = "max"
EARLY = "min"


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff):
    path = Path(signoff) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise HandoffError(f"cannot read {path}: {error}") from None


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise HandoffError(f"report.json has no figure {name}")
    return value


# Sign-off's inputs

# Inputs that the hand-off reads itself or copies results of: the layout,
# the netlists, the macro views and the constraints
SHARED_INPUTS = ("build/", "constraints/", "design.json")


def check_signoff(args):
    report = read_report(args.signoff)
    if report.get("verdict") != "PASS":
        raise HandoffError(f"the sign-off run in {args.signoff} ended {report.get('verdict')}, not PASS")
    inputs = report.get("inputs") or {}
    if not inputs:
        raise HandoffError("report.json lists no inputs")

    # Sources of the bench and the RTL that changed since are named, and the
    # manifest names them too.
    changed = [name for name, digest in sorted(inputs.items())
               if not Path(name).is_file() or sha256(name) != digest]
    shared = [name for name in changed if name.startswith(SHARED_INPUTS)]
    if shared:
        raise HandoffError(f"{len(shared)} of sign-off's inputs changed since it ran: " + ", ".join(shared[:10]))
    print("handoff: sign-off PASS on the present layout, netlists and constraints")
    for name in changed:
        print(f"handoff: note that {name} changed since sign-off ran; its activity and IR drop come from the run as it was")


# Timing summary

def read_slacks(path):
    """{side: [(slack ns, check, endpoint, startpoint)]} from sign-off's endpoint table."""
    slacks = {LATE: [], EARLY: []}
    worst = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) == 7:
                    side, check, _, slack, endpoint, startpoint = fields[1:]
                    slacks[side].append((float(slack), check, endpoint, startpoint))
                elif fields[0] == "worst" and len(fields) == 3:
                    worst[fields[1]] = float(fields[2])
    except OSError as error:
        raise HandoffError(f"cannot read {path}: {error}") from None
    for side in (LATE, EARLY):
        if not slacks[side]:
            raise HandoffError(f"{path} holds no {side} slacks")
        if side not in worst:
            raise HandoffError(f"{path} gives no worst {side} slack")
    return slacks, worst


def timing(args):
    signoff = Path(args.signoff)
    report = read_report(signoff)
    rows = []
    details = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = signoff / "timing" / mode / corner / "sta.tsv"
            slacks, worst = read_slacks(path)
            row = [mode, corner]
            for side, name in ((LATE, "setup"), (EARLY, "hold")):
                paths = sorted(slacks[side])
                wns = paths[0][0]
                tns = sum(slack for slack, *_ in paths if slack < 0)
                recorded = figure(report, f"{name}_slack_{mode}_{corner}_ns")
                if abs(wns - worst[side]) > 1e-6 or abs(wns - recorded) > 1e-6:
                    raise HandoffError(f"{path}: worst {name} slack {wns} ns disagrees with sign-off's "
                                       f"{worst[side]} ns and report.json's {recorded} ns")
                row += [f"{1000 * wns:.1f}", f"{1000 * tns:.1f}", str(len(paths))]
                details.append((f"{mode} {corner}, ten worst {name} paths", paths[:WORST_PATHS]))
            rows.append(row)

    lines = [
        "Timing of prs at sign-off",
        "",
        f"From the sign-off run in {signoff}, which timed the final layout on its own parasitics,",
        "one corner in a session. Times are in ps. Setup covers every late check (setup, recovery,",
        "latch setup and output setup) and hold every early one. TNS sums the negative slacks,",
        "one path an endpoint.",
        "",
    ]
    header = ["mode", "corner", "setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends"]
    lines += table(header, rows)
    for title, paths in details:
        lines += ["", title, ""]
        lines += table(["slack", "check", "startpoint", "endpoint"],
                       [[f"{1000 * slack:.1f}", check.replace(" ", "_"), start, end]
                        for slack, check, end, start in paths])
    write_text(args.output, lines)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def write_text(path, lines):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    part = path.with_name(path.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(path)


# Virus activity and its window

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def netlist_instances(path):
    """Instance names of a flat gate-level netlist, escapes taken off."""
    text = Path(path).read_text()
    names = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        if match.group(1) != "module":
            names.add(match.group(2).lstrip("\\"))
    return names


def activity(args):
    signoff = Path(args.signoff)
    report = read_report(signoff)
    start = figure(report, "bench_window_start_ns")
    end = figure(report, "bench_window_end_ns")

    # The counts must come from the run over exactly that window
    command = (signoff / "activity" / "run.log.cmd").read_text()
    run = dict(re.findall(r"\+(test|so_from_ns|so_to_ns)=(\S+)", command))
    if run.get("test") != "virus":
        raise HandoffError(f"the activity run is test={run.get('test')}, not the virus")
    if abs(float(run.get("so_from_ns", "nan")) - start) > 1e-3 or abs(float(run.get("so_to_ns", "nan")) - end) > 1e-3:
        raise HandoffError(f"the activity run counts from {run.get('so_from_ns')} to {run.get('so_to_ns')} ns, "
                           f"the bench's window is {start} to {end} ns")

    source = signoff / "activity" / "activity.tcl"
    instances = set()
    ports = 0
    with open(source) as stream:
        for line in stream:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if "." in name:
                instances.add(name.rsplit(".", 1)[0])
            else:
                ports += 1
    if not instances:
        raise HandoffError(f"{source} sets no activity")
    netlist = netlist_instances(args.netlist)
    foreign = instances - netlist
    if foreign:
        raise HandoffError(f"{len(foreign)} instances with activity are not in {args.netlist}, "
                           f"so the activity belongs to another netlist: {sorted(foreign)[:5]}")
    silent = netlist - instances

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    # Sign-off's file fills an array in its own namespace, which a fresh
    # session lacks, so the copy creates that first.
    target = output / "prs_virus_activity.tcl"
    with open(target, "wb") as stream:
        stream.write(b"namespace eval ::so {}\n")
        with open(source, "rb") as original:
            shutil.copyfileobj(original, stream)
    write_text(output / "prs_virus_window.txt", [
        "# Power-virus activity of prs over the bench's steady window",
        "test virus",
        f"window_start_ns {start}",
        f"window_end_ns {end}",
        f"clk_core_period_ns {figure(report, 'period_clk_core_ns')}",
        f"instances_with_activity {len(instances)} of {len(netlist)} in prs.v",
        f"ports_with_activity {ports}",
        "",
        "# prs_virus_activity.tcl is sign-off's activity file, with a first line that",
        "# creates its namespace. It gives each pin and port of the final netlist its",
        "# transitions a second and its share of time at 1, counted by sign-off's",
        "# zero-delay simulation of test=virus over the window above. Source it in",
        "# OpenSTA or OpenROAD once the design is linked.",
    ])
    print(f"handoff: activity from {start} to {end} ns on {len(instances)} of {len(netlist)} instances "
          f"of the netlist ({len(silent)} without, none foreign)")


# IR drop data behind the maps

def ir(args):
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for name in args.voltage_files:
        path = Path(name)
        net = path.name[:-len(".voltage.csv")]
        nominal = 0.0 if net in GROUNDS else ir_map.SUPPLY_V
        try:
            rows = ir_map.read_voltages(path)
        except (OSError, ValueError) as error:
            raise HandoffError(str(error)) from None
        x_low = min(row[1] for row in rows)
        y_low = min(row[2] for row in rows)
        worst = {}
        for _, x, y, volts in rows:
            square = (int((x - x_low) / ir_map.BIN_UM), int((y - y_low) / ir_map.BIN_UM))
            drop = abs(volts - nominal) * ir_map.POWER_SCALE
            worst[square] = max(drop, worst.get(square, 0.0))
        target = output / f"{net}_ir_drop.csv"
        with open(target, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["x_um", "y_um", "drop_mv"])
            for (column, line), drop in sorted(worst.items()):
                writer.writerow([f"{x_low + column * ir_map.BIN_UM:.3f}", f"{y_low + line * ir_map.BIN_UM:.3f}",
                                 f"{1000 * drop:.3f}"])
        print(f"handoff: {target}, worst drop of {len(worst)} squares of {ir_map.BIN_UM:g} um "
              f"at {ir_map.POWER_SCALE:g} times the virus power, {1000 * max(worst.values()):.2f} mV")


# Scan chains

def chains(args):
    try:
        chain_list = json.loads(Path(args.chains).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise HandoffError(f"cannot read {args.chains}: {error}") from None
    if not chain_list:
        raise HandoffError(f"{args.chains} lists no chains")
    rows = []
    for index, chain in enumerate(chain_list):
        cells = chain.get("cells", [])
        flops = sum(cell.get("kind") == "flop" for cell in cells)
        lockups = sum(cell.get("kind") == "lockup" for cell in cells)
        if flops != chain.get("length"):
            raise HandoffError(f"chain {index} lists {flops} flops but says length {chain.get('length')}")
        rows.append([str(index), str(flops), str(lockups), chain.get("scan_in"), chain.get("scan_out")])
    lines = [f"Scan chains of prs, from {args.chains}", ""]
    lines += table(["chain", "length", "lockups", "scan_in", "scan_out"], rows)
    lines += ["", f"{sum(int(row[1]) for row in rows)} flops in {len(rows)} chains. Length counts flops;",
              "lockup latches stand where a chain passes from clk_core to clk_cfg flops."]
    write_text(args.output, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("signoff", help="the sign-off run passed on the present inputs")
    command.add_argument("--signoff", required=True, help="sign-off output folder")
    command.set_defaults(run=check_signoff)

    command = commands.add_parser("timing", help="WNS, TNS and worst paths of each mode and corner")
    command.add_argument("--signoff", required=True, help="sign-off output folder")
    command.add_argument("--modes", required=True, help="modes, separated by spaces")
    command.add_argument("--corners", required=True, help="corners, separated by spaces")
    command.add_argument("--output", required=True)
    command.set_defaults(run=timing)

    command = commands.add_parser("activity", help="virus activity and its window")
    command.add_argument("--signoff", required=True, help="sign-off output folder")
    command.add_argument("--netlist", required=True, help="netlist that the activity must belong to")
    command.add_argument("--output", required=True, help="folder for the activity and the window")
    command.set_defaults(run=activity)

    command = commands.add_parser("ir", help="worst IR drop in each square of the maps, as CSV")
    command.add_argument("voltage_files", nargs="+", help="NET.voltage.csv files of the sign-off IR analysis")
    command.add_argument("--output", required=True)
    command.set_defaults(run=ir)

    command = commands.add_parser("chains", help="scan chain table")
    command.add_argument("chains", help="chain list (JSON) of the layout flow")
    command.add_argument("--output", required=True)
    command.set_defaults(run=chains)

    args = parser.parse_args()
    try:
        args.run(args)
    except HandoffError as error:
        sys.exit(f"handoff: {error}")


if __name__ == "__main__":
    main()
