#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import textwrap

INTERFACES = [
    ("ahb_i0", r"ahb_i0_"),
    ("ahb_i1", r"ahb_i1_"),
    ("ahb_d", r"ahb_d_"),
    ("ahb_dma", r"ahb_dma_"),
    ("phy", r"phy_"),
    ("apb", r"apb_p|irq$"),
    ("scan", r"scan_(in|out)\["),
]


class CheckError(Exception):
    pass


# liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The file as nested groups; simple attributes map to a string, complex ones to a list."""
    try:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            parent.attributes[name] = value(stream[position + 1])
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            return
        if stream[position] != "(":
            raise CheckError(f"{path}: unexpected '{stream[position]}' after '{name}'")
        position += 1
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(value(stream[position]))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, args)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.attributes[name] = args
            if position < len(stream) and stream[position] == ";":
                position += 1

    root = Group("file", [])
    try:
        while position < len(stream):
            statement(root)
    except IndexError:
        raise CheckError(f"{path}: the file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(args):
    return [float(item) for arg in args for item in arg.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.get(f"variable_{axis}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}", template.get(f"index_{axis}"))
            self.variables.append(variable)
            self.indices.append(numbers(index))
        self.values = numbers(group.attributes.get("values", []))
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise CheckError(f"table {group.args} has {len(self.values)} values for {expected} points")

    def at(self, point):
        """Linear interpolation, and extrapolation beyond the last points, along each axis."""
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"no value given for the table axis {variable}")
        return self._at(0, 0, [point[variable] for variable in self.variables])

    def _at(self, axis, offset, coordinates):
        if axis == len(self.indices):
            return self.values[offset]
        index = self.indices[axis]
        stride = 1
        for later in self.indices[axis + 1:]:
            stride *= len(later)
        if len(index) == 1:
            return self._at(axis + 1, offset, coordinates)
        low = min(max(bisect.bisect_right(index, coordinates[axis]) - 1, 0), len(index) - 2)
        share = (coordinates[axis] - index[low]) / (index[low + 1] - index[low])
        first = self._at(axis + 1, offset + low * stride, coordinates)
        second = self._at(axis + 1, offset + (low + 1) * stride, coordinates)
        return first + share * (second - first)


def read_model(path):
    """Arcs of the model's cell: (pin, related pin, kind) to {rise, fall} tables, and pin loads."""
    library = parse_liberty(path)
    templates = {"scalar": {}}
    for group in library.children("lu_table_template"):
        templates[group.args[0]] = group.attributes
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    capacitance = {}
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                kind = kind.split("_")[0]
            elif kind == "rising_edge":
                # the early delays are the groups with an sdf_cond
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                kind = "min" if "sdf_cond" in timing.attributes else "max"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                kind = "tree_" + kind[:3]
            else:
                continue
            found = {}
            for edge, table in tables.items():
                groups = timing.children(table)
                if groups:
                    found[edge] = Table(groups[0], templates)
            arcs.setdefault((name, related, kind), {}).update(found)
    return arcs, capacitance


# flat timing

def read_flat(path):
    flat = {"clocks": {}, "ports": {}, "loads": {}, "registers": {}, "means": {}, "port_registers": {}}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    def number(text):
        return None if text == "-" else float(text)

    for number_line, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "corner":
                flat["corner"] = fields[1]
            elif fields[0] == "transition":
                flat["transition"] = float(fields[1])
            elif fields[0] == "clock":
                flat["clocks"][fields[1]] = {"period": float(fields[3]), "sources": fields[5:]}
            elif fields[0] in ("input", "output"):
                direction, port, clock, check, rise, fall = fields
                flat["ports"].setdefault(port, {"direction": direction, "clock": clock, "checks": {}})
                flat["ports"][port]["checks"][check] = {"rise": number(rise), "fall": number(fall)}
            elif fields[0] == "load":
                flat["loads"][fields[1]] = float(fields[2])
            elif fields[0] == "registers":
                flat["registers"][fields[1]] = (float(fields[4]), float(fields[6]))
                flat["means"][fields[1]] = float(fields[8])
            elif fields[0] == "port_registers":
                flat["port_registers"][fields[1]] = (float(fields[4]), float(fields[6]), float(fields[8]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number_line}: cannot read '{line}'")
    if "transition" not in flat or not flat["clocks"] or not flat["ports"]:
        raise CheckError(f"{path}: no transition, clocks or ports")
    return flat


# comparison

def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


def compare(label, model_path, flat_path, tolerance, derate):
    """Rows of the comparison and the faults found, for one model against the flat timing.
    Tolerance is how far an arc may be looser and how far tighter than flat timing. The model's
    delay arcs are scaled by the top's cell derates (early, late), and its checks are not."""
    arcs, capacitance = read_model(model_path)
    flat = read_flat(flat_path)
    transition = flat["transition"]
    faults = []
    rows = []
    worst = (0.0, None)
    compared = 0
    for port, record in sorted(flat["ports"].items()):
        interface = interface_of(port)
        if interface is None:
            continue
        clock = record["clock"]
        if "several" in record["checks"] or "unclocked" in record["checks"]:
            faults.append(f"{label} {port}: no single capture clock in the flat timing")
            continue
        if clock == "-":
            continue
        sources = flat["clocks"].get(clock, {}).get("sources", [])
        if len(sources) != 1:
            faults.append(f"{label} {port}: clock {clock} has no single source port")
            continue
        related = sources[0]
        for check, values in record["checks"].items():
            present = {edge: value for edge, value in values.items() if value is not None}
            tables = arcs.get((port, related, check), {})
            if not present:
                if check == "hold" and tables:
                    faults.append(f"{label} {port}: hold arc to {related} that the constraints do not ask for")
                continue
            if record["direction"] == "input":
                point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
            else:
                load = flat["loads"].get(port)
                if load is None:
                    faults.append(f"{label} {port}: no load in the flat timing")
                    continue
                point = {"input_net_transition": transition,
                         "total_output_net_capacitance": load + capacitance.get(port, 0.0)}
            model = {}
            for edge, value in present.items():
                if edge not in tables:
                    faults.append(f"{label} {port}: {check} arc ({edge}) to {related} missing from the model")
                    continue
                model[edge] = tables[edge].at(point)
                if check == "max":
                    model[edge] *= derate[1]
                elif check == "min":
                    model[edge] *= derate[0]
                # positive where the model is the tighter, for a check or a delay alike
                tighter = value - model[edge] if check == "min" else model[edge] - value
                compared += 1
                if abs(tighter) > abs(worst[0]):
                    worst = (tighter, f"{port} {check} {edge}")
                if tighter < -tolerance[0] or tighter > tolerance[1]:
                    sense = "looser" if tighter < 0 else "tighter"
                    faults.append(f"{label} {port}: {check} {edge} {model[edge]:.1f} ps in the model, "
                                  f"{value:.1f} ps flat, {abs(tighter):.1f} ps {sense}")
            rows.append({"interface": interface, "port": port, "direction": record["direction"],
                         "clock": clock, "check": check, "flat": present, "model": model})
    # earliest and latest register clock arrivals against the clock-tree arcs
    trees = []
    for clock, (early, late) in sorted(flat["registers"].items()):
        sources = flat["clocks"].get(clock, {}).get("sources", [])
        if len(sources) != 1:
            faults.append(f"{label}: clock {clock} has no single source port")
            continue
        values = {}
        for kind, value, scale in (("tree_min", early, derate[0]), ("tree_max", late, derate[1])):
            tables = arcs.get((sources[0], "", kind), {})
            if "rise" not in tables:
                faults.append(f"{label} {sources[0]}: {kind} arc missing from the model")
                continue
            model = tables["rise"].at({"input_net_transition": transition}) * scale
            tighter = value - model if kind == "tree_min" else model - value
            compared += 1
            if abs(tighter) > abs(worst[0]):
                worst = (tighter, f"{sources[0]} {kind}")
            if tighter < -tolerance[0] or tighter > tolerance[1]:
                faults.append(f"{label} {sources[0]}: {kind} {model:.1f} ps in the model, {value:.1f} ps flat")
            values[kind] = (value, model)
        trees.append((clock, values))
    if compared == 0:
        faults.append(f"{label}: no arc compared")
    return rows, faults, compared, worst, flat, trees


def binding_rows(rows):
    """For each interface, the checks of its input with the latest setup and its output with the
    latest clock-to-output."""
    chosen = {}
    for row in rows:
        key = (row["interface"], row["direction"])
        lead = {"input": "setup", "output": "max"}[row["direction"]]
        if row["check"] != lead:
            continue
        value = max(row["flat"].values())
        if key not in chosen or value > chosen[key][0]:
            chosen[key] = (value, row["port"])
    checks = ("setup", "hold", "max", "min")
    for name, _ in INTERFACES:
        for direction in ("input", "output"):
            if (name, direction) not in chosen:
                yield {"interface": name, "port": None, "direction": direction}
                continue
            port = chosen[(name, direction)][1]
            yield from sorted((row for row in rows if row["port"] == port), key=lambda row: checks.index(row["check"]))


def pair(values):
    return " / ".join(f"{values[edge]:7.1f}" if edge in values else "      -" for edge in ("rise", "fall"))


def main():
    parser = argparse.ArgumentParser(description="Compare block timing models with the block's flat timing.")
    parser.add_argument("--model", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "LIB", "FLAT"))
    parser.add_argument("--tolerance", type=float, nargs=2, required=True, metavar=("LOOSER", "TIGHTER"),
                        help="how far in ps a model arc may be looser, and how far tighter, than flat timing")
    parser.add_argument("--delay-derate", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"),
                        help="cell derates that the top applies to the models' delay arcs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    summary = []
    for mode, corner, model_path, flat_path in args.model:
        label = f"{mode} {corner}"
        try:
            rows, found, compared, worst, flat, trees = compare(label, model_path, flat_path, args.tolerance,
                                                                args.delay_derate)
        except CheckError as error:
            faults.append(f"{label}: {error}")
            continue
        if flat.get("corner") != corner:
            found.append(f"{label}: the flat timing is of corner {flat.get('corner')}")
        faults.extend(found)
        summary.append(f"{label:10s} {compared:5d} arcs compared, largest difference "
                       f"{worst[0]:+.2f} ps ({worst[1]}), {len(found)} faults")
        lines.append(f"{label}, {model_path}, port transition {flat['transition']:.0f} ps")
        lines.append(f"  {'interface':9s} {'port':24s} {'check':6s} {'flat rise / fall':>18s}   "
                     f"{'model rise / fall':>18s}   {'difference':>10s}")
        for row in binding_rows(rows):
            if row["port"] is None:
                faults.append(f"{label}: no timed {row['direction']} on interface {row['interface']}")
                lines.append(f"  {row['interface']:9s} {'(no timed ' + row['direction'] + ')':24s}")
                continue
            sign = -1 if row["check"] == "min" else 1
            differences = [sign * (row["model"][edge] - row["flat"][edge]) for edge in row["flat"] if edge in row["model"]]
            difference = max(differences, key=abs) if differences else float("nan")
            lines.append(f"  {row['interface']:9s} {row['port']:24s} {row['check']:6s} {pair(row['flat']):>18s}   "
                         f"{pair(row['model']):>18s}   {difference:+10.2f}")
        for clock, values in trees:
            text = ", ".join(f"{kind[5:]} {flat_value:.1f} flat, {model:.1f} model"
                             for kind, (flat_value, model) in sorted(values.items(), reverse=True))
            lines.append(f"  clock tree {clock}, earliest and latest register: {text}")
        for clock, (early, mean, late) in sorted(flat["port_registers"].items()):
            lines.append(f"  insertion {clock}: mean {flat['means'].get(clock, float('nan')):.1f} ps over the flops, "
                         f"at the port registers early {early:.1f}, mean {mean:.1f}, late {late:.1f} ps")
        lines.append("")

    text = ["Block models against flat timing", "", "Written by scripts/check_models.py.", ""] + textwrap.wrap(
            f"A model arc may be at most {args.tolerance[0]:g} ps looser and {args.tolerance[1]:g} ps tighter than flat "
            "timing. A difference is positive where the model is the tighter. Setup and hold count from the edge at the clock pin "
            "and leave out the clock uncertainty. Clock-to-output counts to the pin with the load of the constraints, "
            f"and the model's delay arcs are scaled by the top's cell derates ({args.delay_derate[0]:g} early, "
            f"{args.delay_derate[1]:g} late), since the models are written without them.", 96) + [""]
    text += summary + [""] + lines
    text += [f"FAIL {fault}" for fault in faults]
    text.append("PASS every model matches flat timing" if not faults else f"FAIL {len(faults)} faults")
    with open(args.report, "w") as report:
        report.write("\n".join(text) + "\n")
    for line in summary:
        print(line)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more in {args.report}")
    if faults:
        return 1
    print("PASS every model matches flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
