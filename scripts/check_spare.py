#!/usr/bin/env python3
"""Spare cells of a routed layout, against the specification's section Spare cells.

Reads the layout's DEF and the cell LEFs. Each spare (name prefix spare_) must belong to a
group spare_gNN that holds exactly the settings' cells; every input of a spare must be on
its own group's tie net, driven by the group's tie cell and by nothing else; no spare
output may drive a net; the share of spare area must lie within its bounds; and the
largest distance along the axes from a register of the function to the nearest spare
register and to the nearest spare NAND2 must lie within the reach limit. Writes the spare
map (instance, cell, place, group) for the hand-off. Any line or section it cannot read
fails the check."""
import argparse
import glob
import re
import subprocess
import sys

REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


class CheckError(Exception):
    pass


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name {spare_group spare_vt spare_tie spare_groups spare_units} {puts \"$name=[join [set $name]]\"}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"cannot run tclsh for {path}: {error.strerror}")
    if result.returncode != 0:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = " ".join(value.split())
    for key in ("spare_group", "spare_vt", "spare_tie", "spare_groups"):
        if not values.get(key):
            raise CheckError(f"{path} does not set {key}")
    words = values["spare_group"].split()
    if len(words) % 2:
        raise CheckError(f"{path}: spare_group takes master and count pairs")
    vt = values["spare_vt"]
    group = {f"{m}_ASAP7_75t_{vt}": int(n) for m, n in zip(words[0::2], words[1::2])}
    return (group, f"{values['spare_tie']}_ASAP7_75t_{vt}", int(values["spare_groups"]),
            values.get("spare_units", "").split())


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "class": "", "inputs": [], "outputs": []}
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
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {name} has no SIZE")
                masters.setdefault(name, macro)
                macro = None
    return masters


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None or units.group(1) != "1000":
        raise CheckError(f"{path}: the check expects 1000 database units per micron")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if words[0] != "-" or len(words) < 3 or place is None:
            raise CheckError(f"{path}: cannot read component '{' '.join(words[:3])}'")
        components[words[1]] = {"master": words[2], "x": int(place.group(2)), "y": int(place.group(3)),
                                "orient": place.group(4)}
    if int(section.group(1)) != len(components):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)} but lists {len(components)} names")

    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise CheckError(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(2).split(";"):
        head = statement.split(" + ")[0].split("\n+")[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: cannot read net '{' '.join(words[:2])}'")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[words[1]] = pins
    if int(section.group(1)) != len(nets):
        raise CheckError(f"{path}: NETS declares {section.group(1)} but lists {len(nets)} names")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed layout.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, repeatable")
    parser.add_argument("--settings", required=True, help="the spare settings (Tcl)")
    parser.add_argument("--chains", help="chain list (chain INDEX DOMAIN LENGTH FLOPS...), to give the reach by domain")
    parser.add_argument("--reach-limit", type=float, required=True, help="largest reach in um")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="bounds of the spare area in percent of the function's standard-cell area")
    parser.add_argument("--map", required=True, help="the spare map to write")
    args = parser.parse_args()

    failures = []
    try:
        group_cells, tie_master, group_count, units = read_settings(args.settings)
        lef_paths = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
        if not lef_paths:
            raise CheckError(f"no LEF file matches {' '.join(args.lef)}")
        masters = read_lef(lef_paths)
        for master in group_cells:
            if master not in masters:
                raise CheckError(f"no LEF master {master}")
        components, nets = read_def(args.def_file)
        for name, component in components.items():
            if component["master"] not in masters:
                raise CheckError(f"master {component['master']} of {name} is in no LEF file")
        domains = {}
        if args.chains:
            try:
                for line in open(args.chains):
                    words = line.split()
                    if len(words) < 4 or words[0] != "chain":
                        raise CheckError(f"{args.chains}: cannot read '{line.strip()[:60]}'")
                    for flop in words[4:]:
                        domains[flop.replace("\\", "")] = f"{words[2]}_clk"
            except OSError as error:
                raise CheckError(f"cannot read {args.chains}: {error.strerror}")
    except CheckError as error:
        print(f"ERROR {error}")
        print("spare check: FAIL")
        return 1

    # the spares and their groups
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    groups = {}
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if match is None:
            failures.append(f"{name}: not a spare name of the form spare_gNN_KIND_N")
            continue
        groups.setdefault(int(match.group(1)), []).append(name)
    if len(groups) != group_count:
        failures.append(f"{len(groups)} spare groups, the settings give {group_count}")
    for number, names in sorted(groups.items()):
        held = {}
        for name in names:
            held[spares[name]["master"]] = held.get(spares[name]["master"], 0) + 1
        if held != group_cells:
            missing = {m: n - held.get(m, 0) for m, n in group_cells.items() if held.get(m, 0) != n}
            extra = {m: n for m, n in held.items() if m not in group_cells}
            failures.append(f"group {number}: cells differ from the settings (short {missing}, other {extra})")

    # connections of every spare pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net
    for number, names in sorted(groups.items()):
        tie_net = f"spare_g{number:02d}_tie_lo"
        ties = [name for name in names if spares[name]["master"] == tie_master]
        if tie_net not in nets:
            failures.append(f"group {number}: no tie net {tie_net}")
            continue
        drivers = [(inst, pin) for inst, pin in nets[tie_net]
                   if inst in components and pin in masters[components[inst]["master"]]["outputs"]]
        if len(ties) != 1 or drivers != [(ties[0], masters[tie_master]["outputs"][0])]:
            failures.append(f"group {number}: {tie_net} is driven by {drivers}, not by the group's tie cell alone")
        for inst, pin in nets[tie_net]:
            if inst == "PIN" or inst not in names:
                failures.append(f"group {number}: {tie_net} reaches {inst} {pin}, outside the group")
        for name in names:
            master = masters[spares[name]["master"]]
            if spares[name]["master"] == tie_master:
                continue
            for pin in master["inputs"]:
                net = pin_net.get((name, pin))
                if net != tie_net:
                    failures.append(f"{name}/{pin}: on {net or 'no net'}, not on its group's tie net {tie_net}")
            for pin in master["outputs"]:
                net = pin_net.get((name, pin))
                if net is not None:
                    failures.append(f"{name}/{pin}: drives {net}; a spare output stays unconnected")

    # area share
    function_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                        for name, c in components.items()
                        if not name.startswith("spare_") and masters[c["master"]]["class"] == "CORE") / 1e6
    spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in spares.values()) / 1e6
    share = 100 * spare_area / function_area if function_area else 0.0
    print(f"spares {len(spares)} in {len(groups)} groups, area {spare_area:.3f} um2, "
          f"function standard cells {function_area:.3f} um2")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_um2 {spare_area:.3f}")
    print(f"FIGURE spare_share_pct {share:.2f}")
    low, high = args.share
    if not low <= share <= high:
        failures.append(f"spare share {share:.2f}% outside {low:g} to {high:g}%")

    # reach from every register of the function
    def centre(c):
        w, h = masters[c["master"]]["size"]
        return c["x"] + w // 2, c["y"] + h // 2

    targets = {}
    for name, c in spares.items():
        match = SPARE_NAME.match(name)
        if match:
            targets.setdefault(match.group(2), []).append(centre(c))
    registers = [(name, centre(c)) for name, c in components.items()
                 if REGISTER_MASTER.match(c["master"]) and not name.startswith("spare_")]
    if not registers:
        failures.append("no register of the function in the layout")
    for kind, label in (("sdfh", "register"), ("nand2", "NAND2")):
        if kind not in targets:
            failures.append(f"no spare {label}")
            continue
        worst = {}
        for name, (x, y) in registers:
            clean = name.replace("\\", "")
            domain = domains.get(clean)
            if domain is None:
                domain = next((f"{d}_clk" for d in ("core", "flash", "apb") if clean.startswith(f"u_{d}_reset_sync.")),
                              "unlisted")
            d = min(abs(x - tx) + abs(y - ty) for tx, ty in targets[kind]) / 1000
            if d > worst.get(domain, (-1, ""))[0]:
                worst[domain] = (d, clean)
        overall = max(worst.values())
        for domain in sorted(worst):
            print(f"reach to a spare {label}: {domain} registers {worst[domain][0]:.2f} um ({worst[domain][1]})")
        print(f"FIGURE spare_reach_{kind}_um {overall[0]:.2f}")
        if overall[0] > args.reach_limit:
            failures.append(f"reach to a spare {label} {overall[0]:.2f} um beyond {args.reach_limit:g} um ({overall[1]})")

    # every other kind: reported, not bounded
    for kind in sorted(targets):
        if kind in ("sdfh", "nand2"):
            continue
        far = max(min(abs(x - tx) + abs(y - ty) for tx, ty in targets[kind]) for _, (x, y) in registers) / 1000
        print(f"reach to a spare {kind}: {far:.2f} um")

    # spare registers within reach of each control unit's registers, for fixes that touch
    # every copy of a replicated unit
    for unit in units:
        places = [xy for name, xy in registers if name.replace("\\", "").startswith(unit)]
        if not places:
            failures.append(f"no register of the unit {unit}")
            continue
        limit = args.reach_limit * 1000
        near = sum(1 for tx, ty in targets.get("sdfh", [])
                   if min(abs(x - tx) + abs(y - ty) for x, y in places) <= limit)
        print(f"spare registers within {args.reach_limit:g} um of {unit}: {near}")

    with open(args.map, "w") as out:
        out.write("# spare cell map, written by scripts/check_spare.py from the layout's DEF\n")
        out.write("# instance cell x_um y_um orientation group\n")
        for name, c in sorted(spares.items()):
            match = SPARE_NAME.match(name)
            group = f"g{int(match.group(1)):02d}" if match else "-"
            out.write(f"{name} {c['master']} {c['x'] / 1000:.3f} {c['y'] / 1000:.3f} {c['orient']} {group}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
