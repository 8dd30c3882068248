#!/usr/bin/env python3
"""Hold the block's Liberty models to the port budgets of mode func.

usage: check_liberty.py VIEWS_DIR [--sdc constraints/rayl_func.sdc]
                        [--config signoff/rayl.toml]

VIEWS_DIR holds rayl.v and, for each corner, the model rayl_CORNER.lib, its
hold view rayl_CORNER_min.lib and the clock arrivals rayl_CORNER.arrival that
write_liberty.tcl measured in the same session.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

CORNERS = (("ss", "SS"), ("ff", "FF"))
GROUPS = ("map", "hyp", "score", "axi", "scan")


class CheckError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:\\.|[^"\\])*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise CheckError(f"cannot read Liberty text at offset {position}")
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if comment is not None or (string is None and mark is None and word is None):
            continue
        yield string if string is not None else (mark if mark is not None else word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    stream = list(tokens(text))
    at = 0

    def expect(mark):
        nonlocal at
        if at >= len(stream) or stream[at] != mark:
            found = stream[at] if at < len(stream) else "end of file"
            raise CheckError(f"Liberty syntax: expected '{mark}', found '{found}'")
        at += 1

    def statement(parent):
        nonlocal at
        name = stream[at]
        at += 1
        if stream[at] == ":":
            at += 1
            value = stream[at]
            at += 1
            expect(";")
            parent.attributes[name] = unquote(value)
            return
        expect("(")
        arguments = []
        while stream[at] != ")":
            if stream[at] != ",":
                arguments.append(unquote(stream[at]))
            at += 1
        expect(")")
        if at < len(stream) and stream[at] == "{":
            at += 1
            group = Group(name, arguments)
            while stream[at] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            expect(";")
            parent.attributes[name] = arguments

    root = Group("file", [])
    try:
        while at < len(stream):
            statement(root)
    except IndexError:
        raise CheckError("Liberty syntax: the file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError("expected exactly one library group")
    return libraries[0]


def numbers(values):
    found = []
    for item in values:
        found.extend(float(word) for word in item.replace('"', "").split(",") if word.strip())
    return found


class Table:
    """A delay or constraint table: values over index_1 and maybe index_2."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.axes = []
        for index in ("index_1", "index_2", "index_3"):
            values = group.attributes.get(index)
            variable = None
            if template is not None:
                variable = template.attributes.get(f"variable_{index[-1]}")
                if values is None:
                    values = template.attributes.get(index)
            if values is not None:
                self.axes.append((variable, numbers(values)))
        if "values" not in group.attributes:
            raise CheckError(f"table {group.kind} has no values")
        self.values = numbers(group.attributes["values"])
        expected = math.prod(len(axis) for _, axis in self.axes) if self.axes else 1
        if len(self.values) != expected:
            raise CheckError(f"table {group.kind} has {len(self.values)} values for {expected} points")

    def rows(self):
        """The table as rows along the load axis, one row per slew point."""
        load_axis = None
        for position, (variable, _) in enumerate(self.axes):
            if variable is not None and "capacitance" in variable:
                load_axis = position
        if load_axis is None:
            return None, [self.values]
        if len(self.axes) == 1:
            return self.axes[0][1], [self.values]
        if len(self.axes) != 2:
            raise CheckError("three-axis delay tables are not handled")
        first, second = (len(axis) for _, axis in self.axes)
        grid = [self.values[row * second:(row + 1) * second] for row in range(first)]
        if load_axis == 0:
            grid = [list(column) for column in zip(*grid)]
        return self.axes[load_axis][1], grid

    def at_load(self, load, late):
        """Interpolated at the load, then the worst over the slew axis."""
        index, rows = self.rows()
        if index is None:
            picked = rows[0]
        else:
            picked = [interpolate(index, row, load) for row in rows]
        return max(picked) if late else min(picked)

    def worst(self):
        return max(self.values)


def interpolate(index, row, load):
    if len(index) == 1:
        return row[0]
    upper = next((at for at, point in enumerate(index) if point >= load), len(index) - 1)
    upper = max(upper, 1)
    low, high = index[upper - 1], index[upper]
    return row[upper - 1] + (row[upper] - row[upper - 1]) * (load - low) / (high - low)


def read_model(path):
    library = parse_liberty(path.read_text())
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].arguments != ["rayl"]:
        raise CheckError(f"{path.name}: expected the one cell rayl")
    unit = library.attributes.get("time_unit", "")
    if unit != "1ps":
        raise CheckError(f"{path.name}: time unit '{unit}', expected 1ps")
    pins = {}
    for pin in cells[0].find("pin") + [member for bus in cells[0].find("bus") for member in bus.find("pin")]:
        for name in pin.arguments:
            arcs = []
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin")
                tables = {}
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        tables[table.kind] = Table(table, templates)
                arcs.append((kind, related, tables))
            pins[name] = (pin.attributes.get("direction"), arcs, float(pin.attributes.get("capacitance", 0)))
    return library.arguments[0], pins


# Budgets from the SDC

def commands(text):
    """Tcl commands of an SDC, with comments dropped and continued lines joined."""
    found = []
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and line.lstrip().startswith("#"):
            continue
        pending += " " + line.rstrip("\\")
        if pending.count("{") > pending.count("}") or pending.count("[") > pending.count("]") \
                or line.endswith("\\"):
            continue
        if pending.strip():
            found.append((number, pending.strip()))
        pending = ""
    if pending.strip():
        raise CheckError("the SDC ends inside a command")
    return found


def words(command):
    """Split a command into words, keeping braces and brackets together."""
    result = []
    current = ""
    depth = 0
    for character in command:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if current:
        result.append(current)
    return result


def pattern(glob):
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in glob) + "$")


class Budgets:
    def __init__(self, path, ports):
        self.ports = ports
        self.clocks = {}
        self.clock_ports = {}
        self.inputs = {}
        self.outputs = {}
        self.load = None
        self.constant = {}
        self.max_delay = {}
        self.no_hold = set()
        variables = {}
        ignored = ("set_clock_uncertainty", "set_driving_cell", "set_timing_derate", "source",
                   "set_propagated_clock")
        for number, command in commands(path.read_text()):
            parts = words(command)
            name = parts[0]
            where = f"{path.name}:{number}"
            if name == "create_clock":
                clock = parts[parts.index("-name") + 1]
                self.clocks[clock] = float(parts[parts.index("-period") + 1])
                for port in self.objects(parts[-1], variables, where):
                    self.clock_ports[port] = clock
            elif name == "set":
                value = parts[2]
                if value.startswith("[at_mean_arrival"):
                    variables[parts[1]] = ("clock", words(value[1:-1])[1])
                elif value.startswith("[get_ports") or value.startswith("[all_"):
                    variables[parts[1]] = ("ports", self.objects(value, variables, where))
                elif value.startswith("[get_lib_cells"):
                    continue
                else:
                    raise CheckError(f"{where}: cannot read '{command}'")
            elif name in ("set_input_delay", "set_output_delay"):
                clock = None
                side = None
                value = None
                rest = parts[1:]
                while rest:
                    word = rest.pop(0)
                    if word.startswith("{*}$"):
                        kind, clock = variables[word[4:]]
                        if kind != "clock":
                            raise CheckError(f"{where}: {word} is not a clock reference")
                    elif word == "-clock":
                        clock = rest.pop(0)
                    elif word == "-reference_pin":
                        rest.pop(0)
                    elif word in ("-max", "-min"):
                        side = word[1:]
                        value = float(rest.pop(0))
                    elif not rest:
                        targets = self.objects(word, variables, where)
                    else:
                        raise CheckError(f"{where}: cannot read option {word}")
                if clock is None or side is None:
                    raise CheckError(f"{where}: no clock or no -max/-min in '{command}'")
                table = self.inputs if name == "set_input_delay" else self.outputs
                for port in targets:
                    table.setdefault(port, {})[side] = (clock, value)
            elif name == "set_load":
                self.load = float(parts[1])
            elif name == "set_case_analysis":
                for port in self.objects(parts[2], variables, where):
                    self.constant[port] = parts[1]
            elif name == "set_max_delay":
                value = float(parts[1])
                for port in self.objects(parts[parts.index("-from") + 1], variables, where):
                    self.max_delay[port] = value
            elif name == "set_false_path":
                if "-hold" not in parts:
                    raise CheckError(f"{where}: a false path other than for hold is not expected")
                for port in self.objects(parts[parts.index("-from") + 1], variables, where):
                    self.no_hold.add(port)
            elif name not in ignored:
                raise CheckError(f"{where}: command {name} is not handled by this check")
        if not self.clocks or self.load is None or not self.inputs or not self.outputs:
            raise CheckError(f"{path.name}: no clocks, loads or port delays found")

    def objects(self, word, variables, where):
        if word.startswith("$"):
            kind, value = variables[word[1:]]
            if kind != "ports":
                raise CheckError(f"{where}: {word} is not a port list")
            return value
        inner = word[1:-1] if word.startswith("[") else word
        parts = words(inner)
        if parts[0] == "all_inputs":
            return [port for port, direction in self.ports.items() if direction == "input"]
        if parts[0] == "all_outputs":
            return [port for port, direction in self.ports.items() if direction == "output"]
        if parts[0] != "get_ports":
            raise CheckError(f"{where}: cannot read '{word}'")
        found = []
        for glob in " ".join(parts[1:]).strip("{}").split():
            matched = [port for port in self.ports if pattern(glob).match(port)]
            if not matched:
                raise CheckError(f"{where}: {glob} matches no port of the netlist")
            found.extend(matched)
        return found


def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"\bmodule\s+rayl\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{path.name}: no module rayl")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path.name}: no ports found")
    return ports


def exceptions(config, budgets, ports):
    """Ports left out of the arc check, each with its reason."""
    left_out = {}
    settings = tomllib.loads(config.read_text())
    reasons = {"constant_output": "tied output", "unread_input": "unread input"}
    for entry in settings.get("allow", []):
        if entry.get("what") not in reasons:
            continue
        for name in entry["names"]:
            matched = [port for port in ports if port == name or pattern(name + "[*]").match(port)]
            if not matched:
                raise CheckError(f"{config.name}: allowed port {name} is not in the netlist")
            for port in matched:
                left_out[port] = f"{reasons[entry['what']]}: {entry['reason']}"
    for port, clock in budgets.clock_ports.items():
        left_out[port] = f"clock {clock}"
    for port, value in budgets.constant.items():
        left_out[port] = f"held at {value} by case analysis in mode func"
    for port, bound in budgets.max_delay.items():
        left_out[port] = f"asynchronous reset, bounded by set_max_delay {bound:g} ps and not by a clock"
    return left_out


# The check

def relation(launch, capture):
    """Shortest time from a rising launch edge to a later rising capture edge."""
    common = math.lcm(int(launch), int(capture))
    return min(c - l for l in range(0, common + 1, int(launch))
               for c in range(0, 2 * common + 1, int(capture)) if c - l > 0)


def group_of(port):
    prefix = port.split("_", 1)[0]
    return prefix if prefix in GROUPS else port


def check_corner(tag, views, budgets, ports, left_out):
    path = views / f"rayl_{tag}.lib"
    hold_path = views / f"rayl_{tag}_min.lib"
    arrival_path = views / f"rayl_{tag}.arrival"
    for needed in (path, hold_path, arrival_path):
        if not needed.exists():
            raise CheckError(f"{needed} is missing")
    library, pins = read_model(path)
    hold_library, hold_pins = read_model(hold_path)
    arrivals = {}
    for line in arrival_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            clock, value = line.split()
            arrivals[clock] = float(value)
    for clock in budgets.clocks:
        if clock not in arrivals:
            raise CheckError(f"{arrival_path.name}: no mean arrival for {clock}")

    failures = []
    rows = {}

    # A min library is paired with its max library arc by arc, so the hold
    # view must have exactly the model's pins and arcs.
    def shape(model, port):
        if port not in model:
            return None
        direction, arcs, capacitance = model[port]
        return direction, capacitance, sorted((kind, related) for kind, related, _ in arcs)

    for port in sorted(set(pins) | set(hold_pins)):
        if shape(pins, port) != shape(hold_pins, port):
            failures.append(f"{port}: pin or arcs differ between {path.name} and {hold_path.name}")

    def record(port, kind, value, bound, lower=False):
        margin = (value - bound) if lower else (bound - value)
        key = (group_of(port), kind)
        if key not in rows or margin < rows[key][3]:
            rows[key] = (port, value, bound, margin)
        if margin < 0:
            relation_word = ">=" if lower else "<="
            failures.append(f"{port}: {kind} {value:.1f} ps, must be {relation_word} {bound:.1f} ps")

    for port in sorted(set(ports) | set(pins)):
        if port not in pins:
            failures.append(f"{port}: in the netlist but not in the model")
            continue
        if port not in ports:
            failures.append(f"{port}: in the model but not in the netlist")
            continue
        direction, arcs, capacitance = pins[port]
        hold_arcs = {(kind, related): tables for kind, related, tables in hold_pins.get(port, (None, []))[1]}
        # As in STA, a table's load is the SoC's load plus the pin's own
        load = budgets.load + capacitance
        if port in left_out:
            continue
        if direction == "input":
            budget = budgets.inputs.get(port)
            if not budget or "max" not in budget or "min" not in budget:
                failures.append(f"{port}: no input budget in the SDC")
                continue
            clock, delay = budget["max"]
            found = {"setup": False, "hold": False}
            for kind, related, tables in arcs:
                if kind not in ("setup_rising", "hold_rising"):
                    failures.append(f"{port}: unexpected arc {kind} from {related}")
                    continue
                capture = budgets.clock_ports.get(related)
                if capture is None:
                    failures.append(f"{port}: arc to {related}, which is no clock port")
                    continue
                value = max(table.worst() for table in tables.values())
                if kind == "setup_rising":
                    found["setup"] = True
                    bound = relation(budgets.clocks[clock], budgets.clocks[capture]) - delay - arrivals[clock]
                    record(port, "setup", value, bound)
                else:
                    found["hold"] = True
                    bound = arrivals[clock] + budget["min"][1]
                    hold_tables = hold_arcs.get((kind, related))
                    if hold_tables is None:
                        continue
                    value = max(table.worst() for table in hold_tables.values())
                    if port not in budgets.no_hold:
                        record(port, "hold", value, bound)
            for kind, present in found.items():
                if not present:
                    failures.append(f"{port}: no {kind} arc")
        elif direction == "output":
            budget = budgets.outputs.get(port)
            if not budget or "max" not in budget or "min" not in budget:
                failures.append(f"{port}: no output budget in the SDC")
                continue
            clock, delay = budget["max"]
            clocked = [arc for arc in arcs if arc[0] == "rising_edge"]
            if not clocked:
                failures.append(f"{port}: no clock-to-output arc")
            for kind, related, tables in arcs:
                if kind != "rising_edge":
                    failures.append(f"{port}: unexpected arc {kind} from {related}")
                    continue
                launch = budgets.clock_ports.get(related)
                if launch is None:
                    failures.append(f"{port}: arc from {related}, which is no clock port")
                    continue
                delays = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
                if len(delays) != 2:
                    failures.append(f"{port}: clock-to-output arc without rise and fall tables")
                    continue
                late = max(table.at_load(load, True) for table in delays)
                bound = relation(budgets.clocks[launch], budgets.clocks[clock]) - delay + arrivals[clock]
                record(port, "clock-to-output", late, bound)
                hold_tables = hold_arcs.get((kind, related), {})
                early_delays = [hold_tables[name] for name in ("cell_rise", "cell_fall") if name in hold_tables]
                if len(early_delays) != 2:
                    failures.append(f"{port}: no earliest clock-to-output from {related} in {hold_path.name}")
                    continue
                for name, table, early_table in zip(("rise", "fall"), delays, early_delays):
                    if early_table.axes != table.axes:
                        failures.append(f"{port}: {name} tables of the two views have different load axes")
                    elif any(e > l for e, l in zip(early_table.values, table.values)):
                        failures.append(f"{port}: earliest {name} from {related} later than the latest")
                early = min(table.at_load(load, False) for table in early_delays)
                record(port, "earliest output", early, arrivals[clock] - budget["min"][1], lower=True)
        else:
            failures.append(f"{port}: direction {direction} is not handled")

    return f"{library}, {hold_library}", arrivals, rows, failures


def main():
    parser = argparse.ArgumentParser(description="Check the Liberty models against the port budgets.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/rayl_func.sdc"))
    parser.add_argument("--config", type=Path, default=Path("signoff/rayl.toml"))
    options = parser.parse_args()

    failed = []
    try:
        ports = netlist_ports(options.views / "rayl.v")
        budgets = Budgets(options.sdc, ports)
        left_out = exceptions(options.config, budgets, ports)
        print("liberty_check: frame of the mean clock arrival L at the registers, mode func")
        print("  input:  setup <= T - B - L, hold <= L + min budget")
        print(f"  output: clock-to-output <= T - B + L at {budgets.load:g} fF and the pin's capacitance,")
        print("          earliest >= L - min budget")
        print("  constraints: worst of rise and fall (and of any slew axis); delays: interpolated at the")
        print("  load, the latest of the model and the earliest of its hold view (_min.lib)")
        print("  setup and clock-to-output from the model, hold and earliest output from the hold view")
        clock, delay = budgets.inputs["hyp_valid"]["max"]
        print(f"  The frame is stricter for setup than T - B alone: an input with a {delay:g} ps budget on")
        print(f"  {clock} may take at most {budgets.clocks[clock] - delay:g} ps before L is taken off.")
        print("ports left out:")
        reasons = {}
        for port, reason in sorted(left_out.items()):
            reasons.setdefault(reason, []).append(port)
        for reason, names in reasons.items():
            shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            print(f"  {shown}: {reason}")
        for tag, corner in CORNERS:
            library, arrivals, rows, failures = check_corner(tag, options.views, budgets, ports, left_out)
            clocks = ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(arrivals.items()))
            print(f"\n{corner} ({library}): L = {clocks}")
            print(f"  {'ports':8} {'arc':16} {'worst port':18} {'arc ps':>8} {'bound ps':>9} {'margin ps':>10}")
            for (group, kind), (port, value, bound, margin) in sorted(rows.items()):
                print(f"  {group + '_*':8} {kind:16} {port:18} {value:8.1f} {bound:9.1f} {margin:10.1f}")
            for group in GROUPS:
                if not any(key[0] == group for key in rows):
                    failures.append(f"no arc of the {group}_* ports was checked")
            failed.extend(f"{corner}: {failure}" for failure in failures)
    except (CheckError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        failed.append(f"cannot run: {error}")

    if failed:
        print()
        for failure in failed[:50]:
            print(f"FAIL {failure}")
        if len(failed) > 50:
            print(f"FAIL and {len(failed) - 50} more")
        print("liberty_check: FAIL")
        return 1
    print("\nliberty_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
