#!/usr/bin/env python3
"""Write run-time Liberty views of the SRAM macros with their internal power scaled."""

import argparse
import os
import re
import sys
from pathlib import Path

# Power of one macro accessed in every clk_core cycle, at the slow corner
TARGET_MW = {"fakeram7_64x256": 3.5, "fakeram7_64x28": 0.8}
FREQUENCY_MHZ = 900.0

# A random access toggles each signal bit in half of the cycles. ce_in stays
# high while the macro is accessed every cycle.
SIGNAL_ACTIVITY = 0.5
STEADY_PINS = {"ce_in"}

# The timer takes no internal power from a bus group (with OpenSTA 3.1 the
# macro's power does not move with addr_in or wd_in). The scale therefore
# counts the clock and the one-bit pins only, and the bus tables are scaled
# with the rest but add nothing.
BUS_POWER_READ = False


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.!\-+]+|[(){}:;,]', text)


def parse_group(stream, position):
    """Parse the body of a group from just after its '{' to its '}'."""
    body = {"attributes": {}, "groups": []}
    while True:
        token = stream[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            body["attributes"][name] = value.strip('"')
            position += 2
            if stream[position] == ";":
                position += 1
            continue
        if stream[position] != "(":
            raise ValueError(f"unexpected token {stream[position]!r} after {name!r}")
        arguments = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position].strip('"'))
            position += 1
        position += 1
        if stream[position] == "{":
            group, position = parse_group(stream, position + 1)
            group.update(kind=name, arguments=arguments)
            body["groups"].append(group)
        else:
            body["attributes"].setdefault(name, arguments)
            if stream[position] == ";":
                position += 1


def read_library(path):
    stream = tokens(Path(path).read_text())
    if stream[:2] != ["library", "("]:
        raise ValueError(f"{path}: no library group")
    closing = stream.index(")")
    library, _ = parse_group(stream, closing + 2)
    library["arguments"] = stream[2:closing]
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def table_energy(table, where):
    values = [float(number) for row in table["attributes"]["values"] for number in row.split(",")]
    if max(values) != min(values):
        raise ValueError(f"{where}: energy table depends on slew ({values}); the scale needs a flat table")
    return values[0]


def pin_energy(pin, where):
    """Mean of rise and fall energy of one bit, the largest over its when-conditions (pJ)."""
    energies = []
    for power in children(pin, "internal_power"):
        if "related_pin" in power["attributes"]:
            raise ValueError(f"{where}: internal power with a related pin is not handled")
        rise = table_energy(children(power, "rise_power")[0], where)
        fall = table_energy(children(power, "fall_power")[0], where)
        energies.append((rise + fall) / 2)
    return max(energies, default=0.0)


def cycle_energy(library, cell):
    """Energy of one access cycle (pJ), and the lines that show the sum."""
    units = library["attributes"]
    if units.get("capacitive_load_unit") != ["1", "pf"] or units.get("voltage_unit") != "1V":
        raise ValueError("expected capacitive_load_unit (1,pf) and voltage_unit 1V, so that energy is in pJ")
    widths = {}
    for kind in children(library, "type") + children(cell, "type"):
        widths[kind["arguments"][0]] = int(kind["attributes"]["bit_width"])
    total = 0.0
    lines = []
    for pin in children(cell, "pin") + children(cell, "bus"):
        name = pin["arguments"][0]
        if pin["attributes"].get("direction") != "input":
            continue
        bits = widths[pin["attributes"]["bus_type"]] if pin["kind"] == "bus" else 1
        energy = pin_energy(pin, f"{cell['arguments'][0]}/{name}")
        note = ""
        if pin["attributes"].get("clock") == "true":
            transitions = 2.0
        elif name in STEADY_PINS:
            transitions = 0.0
        elif pin["kind"] == "bus" and not BUS_POWER_READ:
            transitions = 0.0
            note = " (bus, not read by the timer)"
        else:
            transitions = SIGNAL_ACTIVITY
        part = bits * transitions * energy
        total += part
        lines.append(f"  {name:8s} {bits:4d} bits x {transitions:.1f} transitions x {energy:.4f} pJ = {part:.4f} pJ{note}")
    return total, lines


def scale_tables(text, cell_name, factor):
    """Multiply every rise_power and fall_power table of the cell by factor."""
    start = text.index(f"cell({cell_name})") if f"cell({cell_name})" in text else text.index(f"cell ({cell_name})")
    pattern = re.compile(r"((?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))", re.S)

    def scaled(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    head, cell_text = text[:start], text[start:]
    cell_text, count = pattern.subn(scaled, cell_text)
    if count == 0:
        raise ValueError(f"{cell_name}: no internal power table found")
    return head + cell_text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-lib", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"),
                        help="folder of the kit's fakeram Liberty files")
    parser.add_argument("--output", required=True, help="folder for the views")
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for macro, target_mw in TARGET_MW.items():
        source = Path(args.kit_lib) / f"{macro}.lib"
        if not source.is_file():
            sys.exit(f"macro_views: {source} not found (is FLOW_HOME set?)")
        text = source.read_text()
        library = read_library(source)
        cells = [cell for cell in children(library, "cell") if cell["arguments"] == [macro]]
        if len(cells) != 1:
            sys.exit(f"macro_views: {source} has no single cell {macro}")
        cell = cells[0]

        # Scale from the access energy and the leakage
        energy_pj, lines = cycle_energy(library, cell)
        if library["attributes"].get("leakage_power_unit") != "1uW":
            sys.exit(f"macro_views: {source}: expected leakage_power_unit 1uW")
        leakage_mw = float(cell["attributes"]["cell_leakage_power"]) / 1000
        internal_mw = energy_pj * FREQUENCY_MHZ / 1000
        factor = (target_mw - leakage_mw) / internal_mw
        if factor <= 0:
            sys.exit(f"macro_views: {macro}: leakage alone exceeds {target_mw} mW")

        print(f"{macro}: access energy per cycle at the kit's tables")
        print("\n".join(lines))
        print(f"  internal {energy_pj:.4f} pJ x {FREQUENCY_MHZ:g} MHz = {internal_mw:.4f} mW, leakage {leakage_mw:.4f} mW")
        print(f"  scale = ({target_mw} - {leakage_mw:.4f}) / {internal_mw:.4f} = {factor:.4f}")

        # Write the view
        text, tables = scale_tables(text, macro, factor)
        header = (f"/* Derived estimate, not a kit file. Written by scripts/macro_views.py from the\n"
                  f"   kit's {macro}.lib, with every internal power table of the cell multiplied\n"
                  f"   by {factor:.4f}, so that an access in every cycle at {FREQUENCY_MHZ:g} MHz draws\n"
                  f"   {target_mw} mW with the kit's leakage. Timing, pins and leakage are unchanged.\n"
                  f"   The kit has one Liberty for this macro, so this view serves the slow,\n"
                  f"   typical and fast corners alike. */\n")
        view = output / f"{macro}.lib"
        view.write_text(header + text)
        check_energy, _ = cycle_energy(read_library(view), children(read_library(view), "cell")[0])
        check_mw = check_energy * FREQUENCY_MHZ / 1000 + leakage_mw
        if abs(check_mw - target_mw) > 1e-3 * target_mw:
            sys.exit(f"macro_views: {view} reads back as {check_mw:.4f} mW, not {target_mw} mW")
        print(f"  wrote {view}: {tables} tables scaled, {check_mw:.4f} mW when read back")


if __name__ == "__main__":
    main()
