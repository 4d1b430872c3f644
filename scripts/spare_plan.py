#!/usr/bin/env python3
"""Spare-cell plan for a routed layout: how many groups go to each tile of the core, the
point of each group, and a legal place for each spare cell in sites that only fill holds.

Reads the routed DEF and the cell LEFs, and writes the stage's edits (a Tcl file of
spare_remove, spare_cell, spare_net and spare_connect lines) and a plan report. No cell of
the start moves: a spare takes free sites, and only the fill under it is removed. The rules
are the specification's (section Spare cells)."""
import argparse
import glob
import re
import subprocess
import sys

REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class PlanError(Exception):
    pass


def read_lef(paths):
    """Size in database units (1000 per um) and pins by direction, for each master."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PlanError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "class": "", "inputs": [], "outputs": [], "supplies": []}
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and not macro["class"] and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    macro["supplies"].append(pin["name"])
                elif pin["direction"] == "INPUT":
                    macro["inputs"].append(pin["name"])
                elif pin["direction"] == "OUTPUT":
                    macro["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if macro["size"] is None:
                    raise PlanError(f"{path}: macro {name} has no SIZE")
                masters.setdefault(name, macro)
                macro = None
    return masters


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None or units.group(1) != "1000":
        raise PlanError(f"{path}: the plan expects 1000 database units per micron")
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append({"x": int(match.group(3)), "y": int(match.group(4)), "orient": match.group(5),
                     "count": int(match.group(6)), "step": int(match.group(7))})
    if not rows:
        raise PlanError(f"{path}: no ROW statement")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise PlanError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if words[0] != "-" or len(words) < 3 or place is None:
            raise PlanError(f"{path}: cannot read component '{' '.join(words[:3])}'")
        components.append({"name": words[1], "master": words[2], "x": int(place.group(2)),
                           "y": int(place.group(3)), "orient": place.group(4)})
    if int(section.group(1)) != len(components):
        raise PlanError(f"{path}: COMPONENTS declares {section.group(1)} but lists {len(components)}")
    return rows, components


def read_settings(path, args):
    """The settings' values, read by tclsh, onto args."""
    names = ["spare_group", "spare_vt", "spare_tie", "spare_groups", "spare_tiles", "spare_min_registers",
             "spare_units", "spare_data_arrays"]
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}=[join [set {name}]]"\n' for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise PlanError(f"cannot run tclsh for {path}: {error.strerror}")
    if result.returncode != 0:
        raise PlanError(f"cannot read {path}: {result.stderr.strip()}")
    values = dict(line.partition("=")[::2] for line in result.stdout.splitlines())
    for name in names:
        if not values.get(name, "").strip():
            raise PlanError(f"{path} does not set {name}")
    args.group = values["spare_group"]
    args.vt = values["spare_vt"].strip()
    args.tie = values["spare_tie"].strip()
    args.groups = int(values["spare_groups"])
    args.tiles = [int(word) for word in values["spare_tiles"].split()]
    if len(args.tiles) != 2:
        raise PlanError(f"{path}: spare_tiles takes columns and rows")
    args.min_registers = int(values["spare_min_registers"])
    args.unit = values["spare_units"].split()
    args.data_array = values["spare_data_arrays"].split()


def short_name(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\d+$", "", base).lower()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the routed DEF of the start")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF file or glob, repeatable")
    parser.add_argument("--settings", required=True,
                        help="the spare settings (Tcl): group, threshold, tie, groups, tiles, units and data arrays")
    parser.add_argument("--out", required=True, help="the stage's edits (Tcl)")
    parser.add_argument("--report", required=True, help="the plan report")
    args = parser.parse_args()

    try:
        read_settings(args.settings, args)
        lef_paths = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        if not lef_paths:
            raise PlanError(f"no LEF file matches {' '.join(args.lef)}")
        masters = read_lef(lef_paths)
        rows, components = read_def(args.def_file)

        words = args.group.split()
        if len(words) % 2 or not words:
            raise PlanError("--group takes MASTER COUNT pairs")
        group = []
        for master, count in zip(words[0::2], words[1::2]):
            full = f"{master}_ASAP7_75t_{args.vt}"
            if full not in masters:
                raise PlanError(f"no LEF master {full}")
            group.append((full, int(count)))
        tie_master = f"{args.tie}_ASAP7_75t_{args.vt}"
        if tie_master not in dict(group) or dict(group)[tie_master] != 1:
            raise PlanError(f"the group must hold one {tie_master}")
        if len(masters[tie_master]["outputs"]) != 1:
            raise PlanError(f"{tie_master} must have one output")
        for master, _ in group:
            if master != tie_master and not masters[master]["outputs"]:
                raise PlanError(f"{master} has no output")

        for component in components:
            if component["master"] not in masters:
                raise PlanError(f"master {component['master']} of {component['name']} is in no LEF file")
            if component["name"].startswith("spare_"):
                raise PlanError(f"the start already holds a spare, {component['name']}")

        # the core: the rows' extent
        site_width = min(row["step"] for row in rows)
        row_height = masters[group[0][0]]["size"][1]
        x0 = min(row["x"] for row in rows)
        y0 = min(row["y"] for row in rows)
        x1 = max(row["x"] + row["count"] * row["step"] for row in rows)
        y1 = max(row["y"] for row in rows) + row_height
        columns, tile_rows = args.tiles
        tile_w = (x1 - x0) / columns
        tile_h = (y1 - y0) / tile_rows

        def tile_of(x, y):
            return (min(columns - 1, max(0, int((x - x0) / tile_w))),
                    min(tile_rows - 1, max(0, int((y - y0) / tile_h))))

        # registers, by their centre, and the function's standard-cell area
        registers = []
        function_area = 0
        for component in components:
            master = masters[component["master"]]
            w, h = master["size"]
            if REGISTER_MASTER.match(component["master"]):
                name = component["name"].replace("\\", "")
                control = any(name.startswith(unit) for unit in args.unit)
                data = any(f".{part}" in name for part in args.data_array)
                weight = 2 if control and not data else 1
                registers.append((component["x"] + w // 2, component["y"] + h // 2, weight, name))
            if master["class"] == "CORE":
                function_area += w * h
        if not registers:
            raise PlanError("no register in the start")
        for unit in args.unit:
            if not any(name.startswith(unit) for _, _, _, name in registers):
                raise PlanError(f"no register of the unit {unit}")

        # groups per tile: one for each tile with enough registers, the rest by weight
        count = {}
        weight = {}
        for x, y, w, _ in registers:
            tile = tile_of(x, y)
            count[tile] = count.get(tile, 0) + 1
            weight[tile] = weight.get(tile, 0) + w
        tiles = sorted(count, key=lambda tile: (tile[1], tile[0]))
        groups_in = {tile: (1 if count[tile] >= args.min_registers else 0) for tile in tiles}
        left = args.groups - sum(groups_in.values())
        if left < 0:
            raise PlanError(f"{sum(groups_in.values())} tiles earn a group, more than {args.groups}")
        total = sum(weight.values())
        shares = {tile: left * weight[tile] / total for tile in tiles}
        for tile in tiles:
            groups_in[tile] += int(shares[tile])
        remainder = sorted(tiles, key=lambda tile: (-(shares[tile] - int(shares[tile])), tile[1], tile[0]))
        for tile in remainder[:args.groups - sum(groups_in.values())]:
            groups_in[tile] += 1

        # each group's point: the mean place of one slice of its tile's registers, west to east
        points = []
        for tile in tiles:
            k = groups_in[tile]
            if not k:
                continue
            members = sorted((r for r in registers if tile_of(r[0], r[1]) == tile), key=lambda r: (r[0], r[1]))
            for slice_index in range(k):
                part = members[slice_index * len(members) // k:(slice_index + 1) * len(members) // k]
                points.append((tile, sum(r[0] for r in part) // len(part), sum(r[1] for r in part) // len(part)))

        # free sites: runs of abutting fill in each row
        fill_by_row = {}
        for component in components:
            if FILL_MASTER.match(component["master"]):
                w, _ = masters[component["master"]]["size"]
                fill_by_row.setdefault(component["y"], []).append(
                    [component["x"], component["x"] + w, component["name"], component["orient"]])
        runs = {}
        for y, fills in fill_by_row.items():
            fills.sort()
            merged = []
            for fill in fills:
                if merged and merged[-1][1] == fill[0]:
                    merged[-1][1] = fill[1]
                else:
                    merged.append([fill[0], fill[1]])
            runs[y] = merged
        row_orient = {}
        for y, fills in fill_by_row.items():
            orients = {fill[3] for fill in fills}
            if len(orients) != 1:
                raise PlanError(f"the fill of the row at y {y} has several orientations")
            row_orient[y] = orients.pop()
        row_ys = sorted(runs)

        def place(width, cx, cy):
            best = None
            for y in sorted(row_ys, key=lambda y: (abs(y + row_height // 2 - cy), y)):
                dy = abs(y + row_height // 2 - cy)
                if best is not None and dy > best[0]:
                    break
                for start, end in runs[y]:
                    if end - start < width:
                        continue
                    x = cx - width // 2
                    x = start + round((x - start) / site_width) * site_width
                    x = min(max(x, start), end - width)
                    cost = abs(x + width // 2 - cx) + dy
                    if best is None or cost < best[0] or (cost == best[0] and (y, x) < (best[2], best[1])):
                        best = (cost, x, y)
            if best is None:
                raise PlanError(f"no free run of {width} units is left")
            _, x, y = best
            pieces = []
            for start, end in runs[y]:
                if start <= x and x + width <= end:
                    if start < x:
                        pieces.append([start, x])
                    if x + width < end:
                        pieces.append([x + width, end])
                else:
                    pieces.append([start, end])
            runs[y] = pieces
            return x, y

        # cells, the largest first, nearest the group's point
        order = sorted(((master, index) for master, n in group for index in range(n)),
                       key=lambda item: (-masters[item[0]]["size"][0], item[0], item[1]))
        cells = []
        for number, (tile, cx, cy) in enumerate(points):
            prefix = f"spare_g{number:02d}"
            for master, index in order:
                width = masters[master]["size"][0]
                x, y = place(width, cx, cy)
                kind = short_name(master)
                name = f"{prefix}_{kind}" if master == tie_master else f"{prefix}_{kind}_{index}"
                cells.append({"name": name, "master": master, "x": x, "y": y, "width": width,
                              "group": number, "tile": tile, "point": (cx, cy)})

        # the fill under each spare
        removed = []
        for cell in cells:
            for start, end, name, _ in fill_by_row[cell["y"]]:
                if start < cell["x"] + cell["width"] and cell["x"] < end:
                    removed.append(name)
        removed = sorted(set(removed))

        # reach on the plan: registers to the nearest spare register and NAND2
        def reach(kind):
            targets = [(c["x"] + c["width"] // 2, c["y"] + row_height // 2) for c in cells
                       if short_name(c["master"]) == kind]
            worst = (0, None)
            for x, y, _, name in registers:
                d = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
                if d > worst[0]:
                    worst = (d, name)
            return worst
    except PlanError as error:
        print(f"ERROR {error}")
        print("spare plan: FAIL")
        return 1

    with open(args.out, "w") as out:
        out.write("# Spare cells, written by scripts/spare_plan.py from the routed start; do not edit.\n")
        for name in removed:
            out.write(f"spare_remove {name}\n")
        for cell in cells:
            out.write(f"spare_cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {ORIENT[row_orient[cell['y']]]}\n")
        for number in range(len(points)):
            net = f"spare_g{number:02d}_tie_lo"
            out.write(f"spare_net {net}\n")
            for cell in cells:
                if cell["group"] != number:
                    continue
                master = masters[cell["master"]]
                pins = master["outputs"] if cell["master"] == tie_master else master["inputs"]
                for pin in pins:
                    out.write(f"spare_connect {cell['name']} {pin} {net}\n")

    spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells) / 1e6
    function_um2 = function_area / 1e6
    flop_reach, flop_far = reach("sdfh")
    nand_reach, nand_far = reach("nand2")
    with open(args.report, "w") as report:
        report.write("# spare plan, written by scripts/spare_plan.py\n")
        report.write(f"core {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f} um, "
                     f"tiles {columns} x {tile_rows} of {tile_w / 1000:.2f} x {tile_h / 1000:.2f} um\n")
        report.write(f"registers {len(registers)}, of control units {sum(1 for r in registers if r[2] == 2)}\n")
        report.write(f"groups {len(points)}, cells {len(cells)}, area {spare_area:.3f} um2, "
                     f"function standard cells {function_um2:.3f} um2, share {100 * spare_area / function_um2:.2f}%\n")
        report.write(f"fill removed {len(removed)}\n")
        report.write(f"planned reach to a spare register {flop_reach / 1000:.2f} um ({flop_far})\n")
        report.write(f"planned reach to a spare NAND2 {nand_reach / 1000:.2f} um ({nand_far})\n")
        report.write("tile column row registers weight groups\n")
        for tile in tiles:
            report.write(f"tile {tile[0]} {tile[1]} {count[tile]} {weight[tile]} {groups_in[tile]}\n")
        report.write("group number tile point_x point_y farthest_cell_um\n")
        for number, (tile, cx, cy) in enumerate(points):
            far = max(abs(c["x"] + c["width"] // 2 - cx) + abs(c["y"] + row_height // 2 - cy)
                      for c in cells if c["group"] == number)
            report.write(f"group {number} {tile[0]},{tile[1]} {cx / 1000:.3f} {cy / 1000:.3f} {far / 1000:.2f}\n")
    print(f"spare plan: {len(points)} groups, {len(cells)} cells, {spare_area:.3f} um2, "
          f"{100 * spare_area / function_um2:.2f}% of {function_um2:.3f} um2; fill removed {len(removed)}; "
          f"planned reach {flop_reach / 1000:.2f} um to a register, {nand_reach / 1000:.2f} um to a NAND2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
