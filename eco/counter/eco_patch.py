#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that the routed netlist lacks.

Both netlists are simulated over the same random patterns of the cut points that keep their names
(ports, registers, clock gates, macros), so that every net has a value, a bit a pattern. A register,
clock gate or macro input of the new netlist whose value differs from the same pin's in the routed
netlist is a changed endpoint, and every pin of a register that the routed netlist lacks is one too.
Where the new value is the old one or a term of a new register's bit (old | select & bit, as a read of
the new counter), the old logic stays and an AO21 adds the term. Otherwise the patch holds the fan-in
cone of the new netlist down to the first nets whose values the routed netlist carries, and names those
nets. Gates that the change leaves without loads are swept by the stage that applies the patch. Values
are evidence, not proof: the patched layout is proved equal to the changed RTL afterwards.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

import numpy

CELL_NAME = re.compile(r"^(?P<base>.+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def read_directions(lef_paths):
    """Pin directions of every cell, from the LEF views."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def base_name(master):
    match = CELL_NAME.match(master)
    if match:
        return match.group("base")
    return master


class Netlist:
    """A flat structural netlist: instances with their pin nets, and each net's driver and loads."""

    def __init__(self, path, directions):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.directions = directions
        self.read(path)
        self.link()

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1] if len(words) > 1 else "")
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.instances[f"assign:{left.strip()}"] = ("ASSIGN", {"Y": self.bits(left)[0], "A": self.bits(right)[0]})
            else:
                self.instance(statement)

    @staticmethod
    def statements(text):
        statement = []
        index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                end = index
                while end < length and not text[end].isspace():
                    end += 1
                statement.append(text[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            elif char == "e" and text.startswith("endmodule", index):
                yield "".join(statement).strip()
                statement = []
                index += len("endmodule")
                continue
            else:
                statement.append(char)
            index += 1

    def declare(self, keyword, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, flags=re.S)
        if match:
            msb, lsb, names = int(match.group(1)), int(match.group(2)), match.group(3)
        else:
            msb = lsb = None
            names = text
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            name = name.lstrip("\\").strip()
            self.widths[name] = (msb, lsb)
            if keyword in ("input", "output"):
                self.ports[name] = keyword

    def bits(self, expression):
        """The nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for part in self.split_concatenation(inner):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F_xz]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            name = expression[1:].split()[0]
            rest = expression[1 + len(name):].strip()
        else:
            match = re.match(r"^([A-Za-z_][\w$]*)\s*(.*)$", expression)
            name, rest = match.group(1), match.group(2).strip()
        if rest:
            select = re.match(r"^\[(\d+)(?::(\d+))?\]$", rest)
            high = int(select.group(1))
            low = int(select.group(2)) if select.group(2) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    @staticmethod
    def split_concatenation(text):
        parts = []
        depth = 0
        current = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end] + " ")
                index = end
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        parts.append("".join(current))
        return [part for part in parts if part.strip()]

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:120]}")
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, flags=re.S):
            nets = self.bits(expression)
            if len(nets) == 1 and not self.is_bus_pin(master, pin):
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{offset}]"] = net
        self.instances[name] = (master, pins)

    def is_bus_pin(self, master, pin):
        return f"{pin}[0]" in self.directions.get(master, {})

    def direction(self, master, pin):
        if master == "ASSIGN":
            return "OUTPUT" if pin == "Y" else "INPUT"
        pins = self.directions.get(master)
        if pins is None or pin not in pins:
            raise KeyError(f"no direction for {master}/{pin}")
        return pins[pin]

    def link(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            msb, lsb = self.widths[name]
            nets = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for net in nets:
                if kind == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.loads[net].append(("port", net))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_functions(liberty_paths):
    """Output functions of every cell, by base name, as Python expressions over the input pins."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = base_name(match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions[cell][pin] = expression
    return functions


class Signatures:
    """Values of every net over the same random patterns of the cut points in both netlists.

    A quarter of the patterns are uniform. In the rest each bus of cut points (a register's bits, a
    port) holds a number below 2^w, w from 0 to 6, in half of them moved up by 0 to 56 bits, so that
    decodes of one address or one code are reached together with the few other conditions that
    enable them, and the high bits of a counter still vary.
    """

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.of_net = {}
        self.compiled = {}

    @staticmethod
    def cut_group(name):
        match = re.match(r"^(.*)\[(\d+)\](.*)$", name)
        if match:
            return match.group(1) + match.group(3), int(match.group(2))
        return name, 0

    def cut_value(self, name, inverted):
        group, bit = self.cut_group(name)
        uniform_count = self.patterns // 4
        small_count = self.patterns - uniform_count
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        uniform = random.Random(seed).getrandbits(uniform_count)
        group_seed = int.from_bytes(hashlib.sha256(group.encode()).digest()[:8], "little")
        small = SMALL_VALUES.get(group_seed)
        if small is None:
            generator = numpy.random.default_rng(group_seed)
            widths = generator.integers(0, 7, small_count)
            small = generator.integers(0, 1 << 62, small_count, dtype=numpy.int64) % (1 << widths)
            shifts = numpy.where(generator.random(small_count) < 0.5, 0, generator.integers(0, 57, small_count))
            small = small << shifts
            SMALL_VALUES[group_seed] = small
        if bit <= 62:
            bits = ((small >> bit) & 1).astype(numpy.uint8)
        else:
            bits = numpy.zeros(small_count, numpy.uint8)
        packed = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
        value = uniform | (packed << uniform_count)
        return value ^ self.mask if inverted else value

    def value(self, net):
        if net in self.of_net:
            return self.of_net[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.of_net:
                stack.pop()
                continue
            pending, value = self.try_value(current)
            if pending:
                stack.extend(pending)
                continue
            self.of_net[current] = value
            stack.pop()
        return self.of_net[net]

    def try_value(self, net):
        if net.startswith("const:"):
            return None, self.mask if net == "const:1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None, 0
        inst, pin = driver
        if inst == "port":
            return None, self.cut_value(net, False)
        master, pins = self.netlist.instances[inst]
        base = base_name(master)
        if SEQUENTIAL.match(base):
            # QN of a register is the complement of the value that its bus holds
            return None, self.cut_value(f"{inst}/{pin.rstrip('N')}" if pin == "QN" else f"{inst}/{pin}", pin == "QN")
        inputs = [p for p in pins if self.netlist.direction(master, p) != "OUTPUT"]
        pending = [pins[p] for p in inputs if pins[p] not in self.of_net and not pins[p].startswith("const:")]
        if pending:
            return pending, None
        values = {p: self.of_net[pins[p]] if not pins[p].startswith("const:")
                  else (self.mask if pins[p] == "const:1" else 0) for p in inputs}
        if master == "ASSIGN":
            return None, values["A"]
        key = (base, pin)
        if key not in self.compiled:
            expression = self.functions.get(base, {}).get(pin)
            if expression is None:
                raise KeyError(f"no function for {master}/{pin}")
            self.compiled[key] = eval(f"lambda v: {expression}")
        return None, self.compiled[key](values) & self.mask


SMALL_VALUES = {}


def endpoints(netlist):
    """Input pins of cut cells and output ports: (instance, pin, net)."""
    for name, (master, pins) in netlist.instances.items():
        if not SEQUENTIAL.match(base_name(master)):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "OUTPUT":
                yield name, pin, net
    for net, loads in netlist.loads.items():
        for load in loads:
            if load[0] == "port":
                yield "port", net, net


def tcl_word(text):
    return "{" + text + "}"


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the functions")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns a net")
    parser.add_argument("--output", required=True, help="patch, as Tcl lists")
    parser.add_argument("--report", required=True, help="summary of the patch")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    routed = Netlist(args.routed, directions)
    new = Netlist(args.new, directions)
    routed_values = Signatures(routed, functions, args.patterns)
    new_values = Signatures(new, functions, args.patterns)

    # Every value of the routed netlist, with the nets that carry it. A value
    # that is almost always 0 or 1 over the patterns (a wide AND, a decode of
    # one address) tells little, since many functions give it: such nets are
    # copied with their drivers, never matched.
    least = max(16, args.patterns // 256)
    def telling(value):
        ones = value.bit_count()
        return least <= ones <= args.patterns - least
    carriers = defaultdict(list)
    for net in list(routed.driver):
        value = routed_values.value(net)
        if telling(value):
            carriers[value].append(net)

    # Changed endpoints, and cut cells that only the new netlist has
    added = sorted(name for name, (master, _) in new.instances.items()
                   if SEQUENTIAL.match(base_name(master)) and name not in routed.instances)
    removed = sorted(name for name, (master, _) in routed.instances.items()
                     if SEQUENTIAL.match(base_name(master)) and name not in new.instances
                     and not name.startswith("scan_lockup_"))
    if removed:
        raise SystemExit(f"eco patch: registers of the routed netlist missing from the new one: {removed[:8]}")
    roots = []
    changed = []
    for inst, pin, net in endpoints(new):
        if inst in added:
            roots.append(net)
            continue
        if inst == "port":
            if net.split("[")[0] in ("scan_out",):
                continue
            routed_net = net
        else:
            routed_net = routed.instances[inst][1].get(pin)
        if routed_net is None:
            raise SystemExit(f"eco patch: {inst}/{pin} has no counterpart in the routed netlist")
        if new_values.value(net) != routed_values.value(routed_net):
            changed.append((inst, pin, net, routed_net))

    def carriers_of(net):
        """Nets of the routed netlist that carry a new net's value: a cut point's own net first, then
        every net with the same telling value, unbuffered ones ahead of buffered copies."""
        nets = []
        inst, pin = new.driver[net]
        if inst == "port":
            nets.append(net)
        elif SEQUENTIAL.match(base_name(new.instances[inst][0])) and inst in routed.instances:
            nets.append(routed.instances[inst][1][pin])
        value = new_values.value(net)
        def rank(candidate):
            driver = routed.driver.get(candidate)
            if driver is None or driver[0] == "port":
                return (0, candidate)
            base = base_name(routed.instances[driver[0]][0])
            return (1 if base in TRANSPARENT else 0, candidate)
        if telling(value):
            nets.extend(sorted((n for n in carriers[value] if n not in nets), key=rank))
        return nets

    def cone_size(net, limit=400):
        """Gates that copying a new net would take, up to a limit."""
        count = 0
        stack = [net]
        seen_nets = set()
        while stack and count < limit:
            current = stack.pop()
            if current in seen_nets or current.startswith("const:"):
                continue
            seen_nets.add(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port" or carriers_of(current):
                continue
            count += 1
            master, pins = new.instances[driver[0]]
            if SEQUENTIAL.match(base_name(master)):
                continue
            stack.extend(input_net for pin, input_net in pins.items() if new.direction(master, pin) != "OUTPUT")
        return count

    # Endpoints that only gain a term
    # Where the new value is the old one or a term in which a new register's
    # bit stands alone (a read of the new counter: old read data, or the
    # counter's bit when its address is read), the old logic stays and an
    # AO21 adds the term: old | (select & bit). The select is taken from a net
    # of either netlist that carries it; its cone is copied where it is new.
    mask = new_values.mask
    bit_nets = {}
    bit_owner = {}
    for inst in added:
        master, pins = new.instances[inst]
        for pin, net in pins.items():
            if new.direction(master, pin) == "OUTPUT":
                value = new_values.value(net)
                bit_nets[value] = net
                bit_nets[value ^ mask] = None
                bit_owner[value] = bit_owner[value ^ mask] = inst
    select_cache = []

    def find_select(term, factor):
        """A net, or an AND of an old and a small new one, that with the factor gives the term."""
        for cached in select_cache:
            if cached[0] == "and":
                value = routed_values.value(cached[1]) & new_values.value(cached[2])
            else:
                value = (routed_values if cached[0] == "routed" else new_values).value(cached[1])
            if value & factor == term:
                return cached
        for candidate in routed.driver:
            value = routed_values.value(candidate)
            if value & factor == term and telling(value):
                return ("routed", candidate)
        found = [candidate for candidate in new.driver
                 if new.driver[candidate][0] != "port" and new_values.value(candidate) & factor == term]
        found = sorted(found, key=lambda candidate: (new_values.value(candidate).bit_count(), candidate))[:50]
        sized = sorted((cone_size(candidate, 41), candidate) for candidate in found)
        if sized and sized[0][0] <= 40:
            return ("new", sized[0][1])
        # An old net joined by an AND2 to a small new one (a decode of the new
        # address, say): the old nets that hold the term, the most particular
        # first, each tried with the new nets that complete it
        wide = sorted((value.bit_count(), candidate) for candidate in routed.driver
                      for value in [routed_values.value(candidate)]
                      if term & ~value & mask == 0 and telling(value))
        for ones, other in wide[:20]:
            part = routed_values.value(other) & factor
            found = [candidate for candidate in new.driver
                     if new.driver[candidate][0] != "port" and new_values.value(candidate) & part == term]
            sized = sorted((cone_size(candidate, 41), candidate) for candidate in found[:200])
            if sized and sized[0][0] <= 40:
                return ("and", other, sized[0][1])
        return None

    gained = []
    for inst, pin, net, routed_net in changed:
        if inst == "port":
            continue
        new_value = new_values.value(net)
        old_value = routed_values.value(routed_net)
        if old_value & ~new_value & mask:
            continue
        term = new_value & ~old_value & mask
        # A bit that holds the term is a candidate. Where few patterns reach
        # the term, several bits may hold it, so only the bits of the
        # endpoint's own index are tried where there are any (read-data bit k
        # pairs with the counter's bit k), else the first three.
        index = re.findall(r"\[(\d+)\]", inst)[-1:]
        factors = [value for value in bit_nets if term & ~value & mask == 0 and (value & mask) != mask]
        matching = [value for value in factors if re.findall(r"\[(\d+)\]", bit_owner[value])[-1:] == index]
        factors = matching or sorted(factors, key=lambda value: (bit_owner[value], value & 1))[:3]
        select = None
        for factor in factors:
            select = find_select(term, factor)
            if select is not None:
                break
        if select is None:
            continue
        if select not in select_cache:
            select_cache.append(select)
        gained.append((inst, pin, net, routed_net, factor, select))
    gained_pins = {(entry[0], entry[1]) for entry in gained}
    for inst, pin, net, routed_net in changed:
        if (inst, pin) not in gained_pins:
            roots.append(net)
    for entry in gained:
        factor_net = bit_nets[entry[4]]
        if factor_net is not None:
            roots.append(factor_net)
        if entry[5][0] == "new":
            roots.append(entry[5][1])
        elif entry[5][0] == "and":
            roots.append(entry[5][2])

    copied = set(added)
    reused = set()
    seen = set()

    # Fan-in cones, down to the first nets whose values the routed netlist carries
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco patch: net {net} has no driver")
        if driver[0] not in copied and carriers_of(net):
            reused.add(net)
            continue
        if driver[0] == "port":
            raise SystemExit(f"eco patch: port {net} is not in the routed netlist")
        copied.add(driver[0])
        master, pins = new.instances[driver[0]]
        for pin, input_net in pins.items():
            if new.direction(master, pin) != "OUTPUT":
                stack.append(input_net)

    # Registers and clock gates keep their names; the ECO's gates and nets get new ones
    cell_names = {}
    number = 0
    for inst in sorted(copied):
        if inst in added:
            cell_names[inst] = inst
        else:
            number += 1
            cell_names[inst] = f"eco_counter_{number}"
    net_names = {}
    for inst in sorted(copied):
        master, pins = new.instances[inst]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT" and net not in net_names:
                net_names[net] = f"eco_counter_net_{len(net_names) + 1}"

    # A new cut cell takes its inputs, where it can, from the nets that feed the same pin of the routed
    # cell whose name is nearest to its own: the clock leaf and test enable of the counters' gates, say.
    def kind(master):
        base = base_name(master)[:3]
        return "DFF" if base == "SDF" else base

    module_cells = defaultdict(list)
    for name, (master, _) in routed.instances.items():
        if SEQUENTIAL.match(base_name(master)):
            module_cells[(name.split(".")[0], kind(master))].append(name)

    def sibling(inst):
        """The cell of the same kind and module whose name shares most with this one at both ends, and
        of those the one whose first differing index is nearest: counter[4].count[7] for
        counter[5].count[7]."""
        candidates = module_cells.get((inst.split(".")[0], kind(new.instances[inst][0])), [])
        best = None
        for name in candidates:
            prefix = common_prefix(name, inst)
            suffix = common_prefix(name[::-1], inst[::-1])
            first = re.match(r"\d+", name[prefix:])
            second = re.match(r"\d+", inst[prefix:])
            gap = abs(int(first.group()) - int(second.group())) if first and second else 1 << 20
            score = (prefix + min(suffix, len(inst) - prefix), -gap, name)
            if best is None or score > best:
                best = score
        return best[2] if best else None

    siblings = {inst: sibling(inst) for inst in added}

    def pin_entry(pin, net, near=None):
        if net.startswith("const:"):
            return f"{pin} const {net[6:]}"
        if net in net_names:
            return f"{pin} new {net_names[net]}"
        if net in reused:
            nets = carriers_of(net)
            if near in nets:
                nets = [near]
            return f"{pin} routed " + tcl_word(" ".join(tcl_word(n) for n in nets[:16]))
        raise SystemExit(f"eco patch: {pin} on {net}, neither copied nor reused")

    # The gates that add a term to an old endpoint, and an inverter of each
    # register output that a term takes in the other polarity. A net of the
    # new netlist with the inverted value is not taken: over these few
    # patterns a carry of the counter matched some of its bits.
    extra_cells = []
    gained_targets = {}
    inverted_bits = {}
    and_gates = {}
    for index, (inst, pin, net, routed_net, factor, select) in enumerate(gained, 1):
        factor_net = bit_nets[factor]
        if factor_net is not None:
            factor_entry = pin_entry("A2", factor_net)
        else:
            source = bit_nets[factor ^ mask]
            if source not in inverted_bits:
                inverted_bits[source] = len(inverted_bits) + 1
                extra_cells.append((f"eco_counter_inv_{inverted_bits[source]}", "INVx1_ASAP7_75t_R",
                                    [pin_entry("A", source), f"Y new eco_counter_inv_net_{inverted_bits[source]}"]))
            factor_entry = f"A2 new eco_counter_inv_net_{inverted_bits[source]}"
        if select[0] == "routed":
            select_entry = "A1 routed " + tcl_word(tcl_word(select[1]))
        elif select[0] == "new":
            select_entry = pin_entry("A1", select[1])
        else:
            if select not in and_gates:
                and_gates[select] = len(and_gates) + 1
                number = and_gates[select]
                extra_cells.append((f"eco_counter_and_{number}", "AND2x2_ASAP7_75t_R",
                                    ["A routed " + tcl_word(tcl_word(select[1])), pin_entry("B", select[2]),
                                     f"Y new eco_counter_and_net_{number}"]))
            select_entry = f"A1 new eco_counter_and_net_{and_gates[select]}"
        extra_cells.append((f"eco_counter_or_{index}", "AO21x1_ASAP7_75t_R",
                            [select_entry, factor_entry, "B routed " + tcl_word(tcl_word(routed_net)),
                             f"Y new eco_counter_or_net_{index}"]))
        gained_targets[(inst, pin)] = f"new eco_counter_or_net_{index}"

    with open(args.output, "w") as stream:
        stream.write(f"# Functional ECO patch, written by scripts/eco_patch.py from {args.new}\n")
        stream.write("# cell: name master sibling {pin kind net ...}; kind is new, routed (its carriers) or const\n")
        stream.write("set eco_cells {\n")
        for inst in sorted(copied, key=lambda name: cell_names[name]):
            master, pins = new.instances[inst]
            sibling_pins = routed.instances[siblings[inst]][1] if inst in siblings else {}
            entries = [pin_entry(pin, net, sibling_pins.get(pin)) for pin, net in sorted(pins.items())]
            stream.write(f"    {{{tcl_word(cell_names[inst])} {master} {tcl_word(siblings.get(inst) or '')} "
                         f"{{{' '.join(entries)}}}}}\n")
        for name, master, entries in extra_cells:
            stream.write(f"    {{{tcl_word(name)} {master} {{}} {{{' '.join(entries)}}}}}\n")
        stream.write("}\n")
        stream.write("# changed endpoints of the routed netlist: instance pin kind net\n")
        stream.write("set eco_endpoints {\n")
        for inst, pin, net, routed_net in sorted(changed):
            if (inst, pin) in gained_targets:
                target = gained_targets[(inst, pin)]
            elif net in net_names:
                target = f"new {net_names[net]}"
            else:
                target = "routed " + tcl_word(" ".join(tcl_word(n) for n in carriers_of(net)[:16]))
            stream.write(f"    {{{tcl_word(inst)} {pin} {target}}}\n")
        stream.write("}\n")

    kinds = defaultdict(int)
    for inst in copied:
        kinds[base_name(new.instances[inst][0])] += 1
    with open(args.report, "w") as stream:
        stream.write(f"patterns {args.patterns}\n")
        stream.write(f"added_registers_and_gates {len(added)}\n")
        stream.write(f"changed_endpoints {len(changed)}\n")
        stream.write(f"endpoints_gaining_a_term {len(gained)}\n")
        stream.write(f"cells {len(copied) + len(extra_cells)}\n")
        stream.write(f"cells_copied {len(copied)}\n")
        stream.write(f"cells_for_terms {len(extra_cells)}\n")
        stream.write(f"new_nets {len(net_names)}\n")
        stream.write(f"reused_nets {len(reused)}\n")
        stream.write("cells_by_kind\n")
        for kind, count in sorted(kinds.items()):
            stream.write(f"  {kind} {count}\n")
        stream.write("changed\n")
        for inst, pin, net, routed_net in sorted(changed):
            how = "gains a term" if (inst, pin) in gained_targets else "new cone"
            stream.write(f"  {inst} {pin} ({how})\n")
        stream.write("added\n")
        for inst in added:
            stream.write(f"  {inst} (beside {siblings[inst]})\n")
    print(open(args.report).read())


if __name__ == "__main__":
    sys.exit(main())
