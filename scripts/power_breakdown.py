#!/usr/bin/env python3
"""Power and area of a layout by kind of cell, threshold voltage and unit, from gate-level activity at SS."""

import argparse
import collections
import csv
import re
import subprocess
import sys
from pathlib import Path

FAMILIES = ["SEQ", "AO", "INVBUF", "OA", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MIN_ANNOTATED_PCT = 90.0
KINDS = ["clock tree", "clock gates", "register clock pins", "register data side", "combinational",
         "hold buffers", "repair buffers", "port buffers", "scan enable buffers", "macros"]
REPAIR_PREFIXES = ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "fanout", "gain")
CLOCK_PREFIXES = ("clkbuf_", "clkload", "clkgate_buffer_", "sram_clock_", "cfg_clock_delay_", "input_clock_")


def slow_libraries(kit, macro_views):
    libraries = []
    for threshold in THRESHOLDS.values():
        for family in FAMILIES:
            found = sorted(Path(kit).glob(f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"power_breakdown: expected one SS Liberty of {family} {threshold} in {kit}, found {len(found)}")
            libraries.append(found[0])
    for path in macro_views:
        if not Path(path).is_file():
            sys.exit(f"power_breakdown: {path} not found")
        libraries.append(Path(path))
    return libraries


# The timer writes one row an instance: its power as the activity gives it,
# and for registers, also with every pin but the clock held still, which
# leaves the power that the clock pin alone draws. Clock buffers also name
# the unit of a register that they clock.
TIMER_SCRIPT = """
{reads}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
read_spef {spef}
read_vcd -scope {scope} {vcd}
report_activity_annotation
set scene [sta::cmd_scene]
set root [lindex [get_property [get_ports {clock}] activity] 0]
puts "ROOT_ACTIVITY $root"
set table [open {table} w]
set registers {{}}
foreach inst [sta::network_leaf_instances] {{
    set cell [get_property $inst ref_name]
    if {{[regexp {{^(FILLER|TAPCELL|DECAP)}} $cell]}} {{
        continue
    }}
    set name [get_full_name $inst]
    set extra {{}}
    if {{[regexp {{^({clock_prefixes})}} [lindex [split $name /] end]]}} {{
        set extra clock
        set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {{
            set load_cell [get_cells -of_objects $load]
            if {{![string match BUF* [get_property $load_cell ref_name]]}} {{
                set extra [list clock [get_full_name $load_cell]]
                break
            }}
        }}
    }} elseif {{[regexp {{^(DFF|SDF|DHL|DLL)}} $cell]}} {{
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
        set activity 0
        if {{[llength $clock_pin] == 1}} {{
            set activity [lindex [get_property $clock_pin activity] 0]
        }}
        lappend registers $inst
        set extra [list register $activity]
    }}
    puts $table [join [list $name $cell {{*}}[sta::instance_power $inst $scene] $extra] \\t]
}}
close $table

set still {{}}
foreach inst $registers {{
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction != internal"] {{
        if {{![get_property $pin is_clock] && [$pin is_pwr_gnd] == 0}} {{
            lappend still $pin
        }}
    }}
}}
set_power_activity -pins $still -activity 0 -duty 0.5
set table [open {clock_table} w]
foreach inst $registers {{
    puts $table [join [list [get_full_name $inst] {{*}}[sta::instance_power $inst $scene]] \\t]
}}
close $table
puts "BREAKDOWN DONE"
"""


def run_timer(window, vcd, args, libraries, folder):
    table = folder / f"{window}_instances.tsv"
    clock_table = folder / f"{window}_clock_pins.tsv"
    script = folder / f"{window}.tcl"
    script.write_text(TIMER_SCRIPT.format(
        reads="\n".join(f"read_liberty {path}" for path in libraries), netlist=args.netlist, top=args.top,
        sdc=args.sdc, spef=args.spef, scope=args.scope, vcd=vcd, clock=args.clock, table=table,
        clock_table=clock_table, clock_prefixes="|".join(CLOCK_PREFIXES)))
    log = folder / f"{window}.log"
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or re.search(r"^Error", text, re.M) or "BREAKDOWN DONE" not in text:
        sys.exit(f"power_breakdown: the {window} run failed, see {log}")
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        sys.exit(f"power_breakdown: no activity annotation summary in {log}")
    share = 100 * int(annotated.group(1)) / max(int(annotated.group(1)) + int(unannotated.group(1)), 1)
    if share < MIN_ANNOTATED_PCT:
        sys.exit(f"power_breakdown: only {share:.1f}% of pins have activity in the {window} run")
    root = float(re.search(r"^ROOT_ACTIVITY (\S+)", text, re.M).group(1))
    return table, clock_table, root


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
    return areas


def threshold_of(cell):
    suffix = cell.rsplit("_", 1)[-1]
    return THRESHOLDS.get(suffix, "macro" if cell.startswith("fakeram") else "other")


def unit_of(name):
    """The design unit of a named cell: u_engine[N].u_part or the top unit."""
    parts = name.replace("\\", "").strip("{}").split(".")
    if not parts[0].startswith("u_"):
        return None
    if parts[0].startswith("u_engine") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def kind_of(name, cell, extra):
    base = name.replace("\\", "").split("/")[-1]
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if extra and extra[0] == "register":
        return "register"
    if base.startswith(CLOCK_PREFIXES) or (extra and extra[0] == "clock"):
        return "clock tree"
    if base.startswith("hold"):
        return "hold buffers"
    if base.startswith(("input", "output")) and cell.startswith("BUF"):
        return "port buffers"
    if base.startswith("scan_enable"):
        return "scan enable buffers"
    if base.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "combinational"


def physical(cell):
    return cell.startswith(("FILLER", "TAPCELL", "DECAP"))


def breakdown(table, clock_table, root, areas):
    clock_only = {}
    with open(clock_table) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            clock_only[row[0]] = [float(value) for value in row[1:4]]

    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    area = collections.defaultdict(float)
    count = collections.Counter()
    thresholds = collections.Counter()
    units = collections.defaultdict(lambda: {"clock": 0.0, "registers": 0, "clocked": 0.0})
    unknown = set()
    with open(table) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            name, cell = row[0], row[1]
            internal, switching, leak = (float(value) for value in row[2:5])
            extra = row[6].split() if len(row) > 6 and row[6] else []
            if physical(cell):
                continue
            if cell not in areas and not cell.startswith("fakeram"):
                unknown.add(cell)
            kind = kind_of(name, cell, extra)
            threshold = threshold_of(cell)
            unit = unit_of(name)
            if kind == "register":
                clock = clock_only[name]
                parts = {"register clock pins": clock,
                         "register data side": [internal - clock[0], switching - clock[1], leak - clock[2]]}
                area["registers"] += areas.get(cell, 0.0)
                count["registers"] += 1
                if unit:
                    units[unit]["clock"] += clock[0] + clock[1]
                    units[unit]["registers"] += 1
                    units[unit]["clocked"] += float(extra[1]) / root if root else 0.0
            else:
                parts = {kind: [internal, switching, leak]}
                area[kind] += areas.get(cell, 0.0)
                count[kind] += 1
                if kind in ("clock gates", "clock tree") and unit is None and len(extra) > 1:
                    unit = unit_of(extra[1])
                if kind in ("clock gates", "clock tree") and unit:
                    units[unit]["clock"] += internal + switching + leak
            for part, values in parts.items():
                for index, value in enumerate(values):
                    power[part][index] += value
                leakage[(part, threshold)] += values[2]
            if kind != "macros":
                thresholds[threshold] += 1
    if unknown:
        sys.exit(f"power_breakdown: no area for {sorted(unknown)[:5]}")
    return power, leakage, area, count, thresholds, units


def mw(value):
    return f"{1000 * value:.3f}"


def write_report(windows, output):
    lines = []
    for window, (power, leakage, area, count, thresholds, units) in windows.items():
        total = [sum(power[kind][index] for kind in KINDS if kind != "macros") for index in range(3)]
        lines.append(f"== {window}: power at SS by kind of cell (mW)")
        lines.append(f"{'kind':22s} {'switching':>10s} {'internal':>10s} {'leakage':>10s} {'total':>10s}  "
                     f"{'RVT leak':>9s} {'LVT leak':>9s} {'SLVT leak':>9s}")
        for kind in KINDS:
            internal, switching, leak = power[kind]
            split = " ".join(f"{mw(leakage[(kind, vt)]):>9s}" for vt in ("RVT", "LVT", "SLVT"))
            lines.append(f"{kind:22s} {mw(switching):>10s} {mw(internal):>10s} {mw(leak):>10s} "
                         f"{mw(internal + switching + leak):>10s}  {split}")
        lines.append(f"{'standard cells':22s} {mw(total[1]):>10s} {mw(total[0]):>10s} {mw(total[2]):>10s} "
                     f"{mw(sum(total)):>10s}")
        lines.append("")
    power, leakage, area, count, thresholds, units = next(iter(windows.values()))
    lines.append("== cell count and area by kind (um2)")
    for kind in ["clock tree", "clock gates", "registers", "combinational", "hold buffers", "repair buffers",
                 "port buffers", "scan enable buffers"]:
        lines.append(f"{kind:22s} {count[kind]:8d} {area[kind]:10.1f}")
    cells = sum(value for kind, value in count.items() if kind != "macros")
    cell_area = sum(value for kind, value in area.items() if kind != "macros")
    lines.append(f"{'standard cells':22s} {cells:8d} {cell_area:10.1f}")
    slvt = thresholds["SLVT"] / max(sum(thresholds.values()), 1)
    lines.append(f"threshold voltage: RVT {thresholds['RVT']}, LVT {thresholds['LVT']}, SLVT {thresholds['SLVT']} "
                 f"({100 * slvt:.1f}% of standard cells)")
    lines.append("")
    for window, (_, _, _, _, _, units) in windows.items():
        lines.append(f"== {window}: clock power by unit (mW) and share of register clock cycles gated off")
        for unit in sorted(units, key=lambda name: -units[name]["clock"]):
            record = units[unit]
            gated = 1 - record["clocked"] / record["registers"] if record["registers"] else 0.0
            lines.append(f"{unit:24s} {mw(record['clock']):>8s} {record['registers']:7d} registers {100 * gated:6.1f}% gated off")
        lines.append("")
    text = "\n".join(lines)
    Path(output).write_text(text + "\n")
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--vcd", nargs="+", required=True, help="WINDOW=FILE, one a window")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEF files, for their areas")
    parser.add_argument("--macro-views", nargs="+", required=True)
    parser.add_argument("--kit", required=True, help="the kit's NLDM folder")
    parser.add_argument("--output", required=True, help="folder for the timer's files and the report")
    parser.add_argument("--top", default="prs")
    parser.add_argument("--scope", default="prs_tb/dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tables-only", action="store_true",
                        help="report from the timer's tables of an earlier run in the output folder")
    args = parser.parse_args()

    for path in [args.netlist, args.spef, args.sdc]:
        if not Path(path).is_file():
            sys.exit(f"power_breakdown: {path} not found")
    folder = Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    libraries = slow_libraries(args.kit, args.macro_views)
    areas = cell_areas(args.lef)

    windows = {}
    for item in args.vcd:
        window, _, vcd = item.partition("=")
        if not vcd or not Path(vcd).is_file():
            sys.exit(f"power_breakdown: give WINDOW=FILE with an existing file, not {item}")
        if args.tables_only:
            table, clock_table = folder / f"{window}_instances.tsv", folder / f"{window}_clock_pins.tsv"
            found = re.search(r"^ROOT_ACTIVITY (\S+)", (folder / f"{window}.log").read_text(), re.M)
            if not found or not table.is_file() or not clock_table.is_file():
                sys.exit(f"power_breakdown: no complete {window} run in {folder}")
            root = float(found.group(1))
        else:
            table, clock_table, root = run_timer(window, vcd, args, libraries, folder)
        windows[window] = breakdown(table, clock_table, root, areas)
    write_report(windows, folder / "breakdown.txt")


if __name__ == "__main__":
    main()
