#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
FUNCTIONAL_CLOCKS = ("core_clk", "flash_clk", "apb_clk")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakeregfile")

SETTINGS_DUMP = r"""
package require json::write
source [lindex $argv 0]
set names {platform_dir tech_lef cell_lefs macro_lefs core_utilization core_aspect core_margin core_width core_height die_area_max
           macro_row macro_halo prefetch_name pin_sides scan_chain_count scan_domains
           route_layer_min route_layer_max}
set fields {}
foreach name $names {
  set value [set $name]
  if {[llength $value] > 1} {
    lappend fields $name [json::write array {*}[lmap item $value {json::write string $item}]]
  } else {
    lappend fields $name [json::write string $value]
  }
}
puts [json::write object {*}$fields]
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=True)
    return json.loads(result.stdout)


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        pins[words[1]] = {
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) / units for value in layer.groups()[1:]) if layer else None,
            "orient": re.search(r"\+ (?:PLACED|FIXED) \( \S+ \S+ \) (\S+)", item).group(1) if place else None,
            "net": net.group(1) if net else None,
            "special": "+ SPECIAL" in item,
        }

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    routed = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", routed.group(1))) if routed else set()
    return {"die": die, "components": components, "pins": pins, "nets": nets, "routed_layers": routed_layers}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, rule, detail):
        print(f"{'pass' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failures.append(rule)


def unescape(name):
    return name.replace("\\", "")


def on_grid(offset, step):
    return abs(round(offset / step) * step - offset) < 1e-6


def macro_role(name):
    for part in re.split(r"[./]", unescape(name)):
        if re.fullmatch(r"u_(data[0-7]|tag|prefetch)", part):
            return part
    return ""


def check_floorplan(design, settings, masters, start, report):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    report.check(abs(core_width / core_height - float(settings["core_aspect"])) < 0.02, "aspect",
                 f"core {core_width:.2f} x {core_height:.2f} um, ratio {core_width / core_height:.3f}")
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    report.check(abs(core_width - frozen[0]) < 0.001 and abs(core_height - frozen[1]) < 0.001, "outline",
                 f"core {core_width:.3f} x {core_height:.3f} um against the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.check(die_area <= float(settings["die_area_max"]), "die area",
                 f"{die_area:.1f} um2 against at most {float(settings['die_area_max']):.0f} um2")

    # utilization at the start of placement: cells, taps and macros over the core
    used = 0.0
    for component in start["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = used / (core_width * core_height)
    target = float(settings["core_utilization"])
    report.check(abs(utilization - target) <= 0.015, "utilization",
                 f"{100 * utilization:.1f}% against {100 * target:.0f}%")

    components = design["components"]
    macros = {name: item for name, item in components.items()
              if masters[item["master"]]["size"][1] > 2.0}
    halo = float(settings["macro_halo"])
    boxes = {}
    for name, item in macros.items():
        width, height = masters[item["master"]]["size"]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (item["x"], item["y"], item["x"] + width, item["y"] + height)

    # orientation, placement and legality of every macro
    def macro_rule(rule, test):
        wrong = [unescape(name) for name in sorted(macros) if not test(name, macros[name], boxes[name])]
        report.check(not wrong, rule, f"{len(macros) - len(wrong)} of {len(macros)}" + (f", not {', '.join(wrong)}" if wrong else ""))

    macro_rule("macro orientation", lambda name, item, box: ORIENTATIONS.get(item["orient"]) in ("R0", "MY"))
    macro_rule("macro fixed", lambda name, item, box: item["status"] in ("FIXED", "FIRM"))
    macro_rule("macro inside core", lambda name, item, box: box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
               and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6)
    macro_rule("macro on placement grid", lambda name, item, box: on_grid(box[0] - core[0], 0.054) and on_grid(box[1] - core[1], 0.27))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] - 1e-6 and boxes[b][0] < boxes[a][2] - 1e-6
                and boxes[a][1] < boxes[b][3] - 1e-6 and boxes[b][1] < boxes[a][3] - 1e-6]
    report.check(not overlaps, "macro overlap", ", ".join(f"{unescape(a)}/{unescape(b)}" for a, b in overlaps) or "none")

    # the row: flush south, in the planned order and orientation
    plan = settings["macro_row"]
    planned = list(zip(plan[0::2], plan[1::2]))
    row = sorted((boxes[name][0], macro_role(name), ORIENTATIONS.get(item["orient"]), boxes[name][1])
                 for name, item in macros.items() if masters[item["master"]]["size"] == masters["fakeram_256x128"]["size"])
    report.check([(role, orient) for _, role, orient, _ in row] == planned,
                 "macro row order", " ".join(f"{role}:{orient}" for _, role, orient, _ in row))
    report.check(all(abs(y - core[1]) < 1e-6 for *_, y in row), "macro row flush south",
                 f"bottoms {sorted(set(round(y, 3) for *_, y in row))} against core {core[1]:.3f}")
    prefetch = [name for name in macros if macro_role(name) == settings["prefetch_name"]]
    report.check(len(prefetch) == 1 and boxes[prefetch[0]][2] > core[0] + 0.9 * core_width, "prefetch east column",
                 f"{[unescape(name) for name in prefetch]}")

    # keep-outs: no standard cell in a macro's halo
    intruders = []
    for name, item in components.items():
        if name in macros or item["x"] is None:
            continue
        width, height = masters[item["master"]]["size"]
        for macro, box in boxes.items():
            if item["x"] < box[2] + halo - 1e-6 and item["x"] + width > box[0] - halo + 1e-6 and \
                    item["y"] < box[3] + halo - 1e-6 and item["y"] + height > box[1] - halo + 1e-6:
                intruders.append(f"{unescape(name)} near {unescape(macro)}")
    report.check(not intruders, "macro keep-out", f"{len(intruders)} cells inside a {halo} um halo" +
                 (f", such as {intruders[0]}" if intruders else ""))
    return core


def check_pins(design, settings, report):
    die = design["die"]
    sides = settings["pin_sides"]
    wanted = list(zip(sides[0::2], [entry.replace("{", " ").replace("}", " ").split() for entry in sides[1::2]]))
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(name)
        if pin["x"] is None:
            misplaced.append(f"{plain} unplaced")
            continue
        edges = {"left": abs(pin["x"] - die[0]), "right": abs(pin["x"] - die[2]),
                 "bottom": abs(pin["y"] - die[1]), "top": abs(pin["y"] - die[3])}
        side = min(edges, key=edges.get)
        expected = next((edge for edge, patterns in wanted if any(fnmatch.fnmatchcase(plain, p) for p in patterns)), None)
        if expected != side:
            misplaced.append(f"{plain} on {side}, wanted {expected}")
    report.check(not misplaced, "pin sides", f"{len(misplaced)} misplaced" + (f", such as {misplaced[0]}" if misplaced else ""))

    # the core clock root over the lookup pipeline, in the middle of the north edge
    clock = next((pin for name, pin in design["pins"].items() if unescape(name) == "core_clk"), None)
    width = die[2] - die[0]
    offset = abs(clock["x"] - (die[0] + die[2]) / 2) if clock and clock["x"] is not None else float("inf")
    report.check(offset <= 0.1 * width, "core clock pin",
                 f"{offset:.1f} um from the middle of the north edge, at most {0.1 * width:.1f} um")

    # ahb ports west to east in port order
    means = []
    for prefix in ("ahb_i0_", "ahb_i1_", "ahb_d_", "ahb_dma_"):
        xs = [pin["x"] for name, pin in design["pins"].items() if unescape(name).startswith(prefix) and pin["x"] is not None]
        means.append(sum(xs) / len(xs) if xs else float("nan"))
    report.check(means == sorted(means) and all(m == m for m in means), "ahb port order",
                 " < ".join(f"{m:.1f}" for m in means))


def check_layers(design, settings, limits, report):
    low, high = settings["route_layer_min"], settings["route_layer_max"]
    top = limits.get("routing", {}).get("top_layer")
    inside = 1 <= int(low[1:]) <= int(high[1:]) <= 7
    report.check(inside and top == high, "routing layers", f"settings {low}-{high}, limits top {top}")
    layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"] and pin["layer"]}
    layers |= design["routed_layers"]
    above = sorted(layer for layer in layers if int(layer[1:]) > int(high[1:]))
    report.check(not above, "signal layers", f"used {sorted(layers)}")


def read_abstract(path):
    """Size and the first shape of every signal pin of the block's own LEF."""
    size = None
    pins = {}
    pin = None
    use = None
    shape = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, shape = words[1], None, None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER" and shape is None:
            shape = [words[1]]
        elif pin and words[0] == "RECT" and shape is not None and len(shape) == 1:
            shape += [float(value) for value in words[1:5]]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[pin] = shape
            pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no signal pin")
    return size, pins


def check_reference(design, path, report):
    """Outline, pins and pin order against another release's abstract."""
    size, reference = read_abstract(path)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - size[0]) < 0.001 and abs(height - size[1]) < 0.001, "reference outline",
                 f"die {width:.3f} x {height:.3f} um against the reference's {size[0]:.3f} x {size[1]:.3f} um")

    placed = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["shape"] is None or pin["orient"] != "N":
            continue
        x1, y1, x2, y2 = pin["shape"]
        placed[unescape(name)] = (pin["layer"], pin["x"] + x1 - die[0], pin["y"] + y1 - die[1],
                                  pin["x"] + x2 - die[0], pin["y"] + y2 - die[1])
    names = {unescape(name) for name in reference}
    missing = sorted(names - set(placed))
    extra = sorted(set(placed) - names)
    report.check(not missing and not extra, "reference pins",
                 f"{len(placed)} pins against {len(names)}" + (f", missing {missing[:3]}" if missing else "")
                 + (f", not in the reference {extra[:3]}" if extra else ""))
    moved = []
    for name, shape in reference.items():
        plain = unescape(name)
        if plain not in placed or shape is None or len(shape) != 5:
            continue
        layer, *box = placed[plain]
        if layer != shape[0] or any(abs(a - b) > 0.001 for a, b in zip(box, shape[1:])):
            moved.append(plain)
    report.check(not moved, "reference pin places", f"{len(names) - len(moved)} of {len(names)} on the reference's layer and shape"
                 + (f", not {', '.join(moved[:3])}" if moved else ""))

    # order along each edge, by the centre of each pin
    def order(pins):
        edges = {}
        for name, (layer, x1, y1, x2, y2) in pins.items():
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            edge = min(distances, key=distances.get)
            edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
        return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}

    wanted = order({unescape(name): tuple(shape) for name, shape in reference.items() if shape and len(shape) == 5})
    found = order({name: shape for name, shape in placed.items() if name in names})
    unequal = sorted(edge for edge in set(wanted) | set(found) if wanted.get(edge) != found.get(edge))
    report.check(not unequal, "reference pin order",
                 "every edge in the reference's order" if not unequal else f"differs on {', '.join(unequal)}")


def check_chains(design, settings, masters, report):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for name, pin in design["pins"].items():
        if pin["net"]:
            pin_net[unescape(name)] = pin["net"]
    connection = {}
    driver = {}
    readers = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if unescape(pin) in FUNCTIONAL_CLOCKS or unescape(pin).startswith("scan_"):
                    driver.setdefault(net, ("PIN", unescape(pin)))
                continue
            connection[(inst, pin)] = net
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))

    def inputs(inst):
        pins = masters[components[inst]["master"]]["pins"]
        return [connection[(inst, pin)] for pin, direction in pins.items()
                if direction == "INPUT" and (inst, pin) in connection]

    memo = {}

    def domain_of_net(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        source = driver.get(net)
        found = None
        if source and source[0] == "PIN":
            found = source[1] if source[1] in FUNCTIONAL_CLOCKS else None
        elif source and depth < 24:
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                nexts = [connection.get((source[0], "CLK"))]
            elif master.startswith(SEQUENTIAL):
                nexts = []
            else:
                nexts = inputs(source[0])
            for candidate in nexts:
                if candidate:
                    found = domain_of_net(candidate, depth + 1)
                    if found:
                        break
        memo[net] = found
        return found

    def flop_domain(inst):
        net = connection.get((inst, "CLK"))
        return domain_of_net(net) if net else None

    def first_stage(inst):
        net = connection.get((inst, "D"))
        for _ in range(4):
            source = driver.get(net) if net else None
            if not source or source[0] == "PIN":
                return False
            master = components[source[0]]["master"]
            if master.startswith(("DFF", "SDF")):
                other = flop_domain(source[0])
                return other is not None and other != flop_domain(inst)
            ins = inputs(source[0])
            if len(ins) != 1:
                return False
            net = ins[0]
        return False

    def is_repeater(inst):
        master = components[inst]["master"]
        return master.startswith(("BUF", "INV", "HB")) and len(inputs(inst)) == 1

    def scan_reader(net, depth=0):
        """The one scan input behind a net, through buffers and inverters that repair put in."""
        found = [inst for inst, pin in readers.get(net, []) if pin == "SI" and inst in scan_flops]
        # shift-mode hold repair can string eight buffers and more behind a scan pin
        if depth < 32:
            for inst, pin in readers.get(net, []):
                if is_repeater(inst):
                    output = next((connection.get((inst, name)) for name, direction in
                                   masters[components[inst]["master"]]["pins"].items() if direction == "OUTPUT"), None)
                    if output:
                        behind = scan_reader(output, depth + 1)
                        found += [behind] if behind else []
        return found[0] if len(found) == 1 else None

    scan_flops = {name for name, item in components.items()
                  if "SI" in masters[item["master"]]["pins"] and "SE" in masters[item["master"]]["pins"]}
    domains = {}
    for name, spec in zip(settings["scan_domains"][0::2], settings["scan_domains"][1::2]):
        words = spec.split()
        domains[words[words.index("clock") + 1]] = (name, int(words[words.index("chains") + 1]))

    count = int(settings["scan_chain_count"])
    chained = set()
    per_domain = defaultdict(int)
    lengths = {}
    problems = []
    for index in range(count):
        net = pin_net.get(f"scan_in[{index}]")
        chain = []
        seen = set()
        while net and net not in seen:
            seen.add(net)
            following = scan_reader(net)
            if not following:
                break
            chain.append(following)
            net = connection.get((following, "QN"))
        last_output = connection.get((chain[-1], "QN")) if chain else None
        net = pin_net.get(f"scan_out[{index}]")
        for _ in range(8):
            source = driver.get(net) if net else None
            if net == last_output or not source or source[0] == "PIN" or not is_repeater(source[0]):
                break
            net = inputs(source[0])[0]
        ends_at_port = bool(chain) and net == last_output
        if not chain or not ends_at_port:
            problems.append(f"chain {index} broken after {len(chain)} flops")
            continue
        clocks = {flop_domain(flop) for flop in chain}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} mixes {sorted(str(clock) for clock in clocks)}")
        else:
            clock = clocks.pop()
            per_domain[clock] += 1
            lengths[index] = (clock, len(chain))
        if first_stage(chain[-1]):
            problems.append(f"chain {index} ends on the first synchronizer stage {unescape(chain[-1])}")
        chained.update(chain)
        print(f"     chain {index:2d}: {len(chain):5d} flops, {flop_domain(chain[0])}, last {unescape(chain[-1])}")

    stages = sum(1 for flop in scan_flops if first_stage(flop))
    report.check(not problems, "scan chains", "; ".join(problems) or
                 f"{count} chains traced, none ends on one of the {stages} first synchronizer stages")
    # spare flops (name prefix spare_) stay on no chain and are counted apart
    spares = {flop for flop in scan_flops if unescape(flop).startswith("spare_")}
    spares_chained = spares & chained
    if spares:
        report.check(not spares_chained, "spare flops",
                     f"{len(spares)} spare flops set apart by their prefix, {len(spares_chained)} of them on a chain" +
                     (f", such as {unescape(sorted(spares_chained)[0])}" if spares_chained else ""))
    missing = scan_flops - spares - chained
    report.check(not missing, "scan coverage", f"{len(missing)} scan flops on no chain" +
                 (f", such as {unescape(sorted(missing)[0])}" if missing else f", {len(chained)} chained"))
    expected = {clock: chains for clock, (_, chains) in domains.items()}
    report.check(dict(per_domain) == expected, "chains per domain", f"{dict(per_domain)} against {expected}")
    check_balance(lengths, count, report)


def check_balance(lengths, count, report):
    """Chain lengths against the mean, since the longest chain sets the shift time."""
    if len(lengths) != count:
        report.check(False, "scan balance", f"{len(lengths)} of {count} chains traced within one domain")
        report.check(False, "scan shift length", f"{len(lengths)} of {count} chains traced within one domain")
        return
    by_clock = defaultdict(list)
    for index, (clock, flops) in sorted(lengths.items()):
        by_clock[clock].append(index)

    # a domain on a single chain can't be lengthened without mixing domains, so it stays out of the mean
    balanced = [index for indices in by_clock.values() if len(indices) > 1 for index in indices]
    whole = [indices[0] for indices in by_clock.values() if len(indices) == 1]
    if not balanced:
        report.check(False, "scan balance", "no domain is split over several chains")
        return
    sizes = [lengths[index][1] for index in balanced]
    mean = sum(sizes) / len(sizes)
    low, high = 0.9 * mean, 1.1 * mean
    longest = max(flops for _, flops in lengths.values())
    outside = [f"chain {index} of {lengths[index][1]}" for index in balanced if not low <= lengths[index][1] <= high]
    for index in whole:
        clock, flops = lengths[index]
        if flops > high:
            outside.append(f"chain {index} of {flops}, the whole {clock} domain")
            continue
        relation = "under" if flops < mean else "over"
        setting = "does not set" if flops < longest else "sets"
        print(f"     chain {index:2d}: {flops:5d} flops, the whole {clock} domain, "
              f"{100 * abs(flops - mean) / mean:.1f}% {relation} the balanced mean, {setting} the shift time")
    clocks = "+".join(sorted(clock for clock, indices in by_clock.items() if len(indices) > 1))
    report.check(not outside, "scan balance",
                 f"{len(balanced)} {clocks} chains of {min(sizes)} to {max(sizes)} flops, "
                 f"window {low:.1f} to {high:.1f} around the mean of {mean:.1f}" +
                 (f", outside: {', '.join(outside)}" if outside else ""))

    # shift time
    overall = sum(flops for _, flops in lengths.values()) / count
    report.check(longest <= 1.1 * overall, "scan shift length",
                 f"longest chain {longest} flops, {100 * (longest / overall - 1):+.1f}% against the mean of {overall:.1f} "
                 f"over all {count} chains, limit {1.1 * overall:.0f}")
    print(f"FIGURE scan_chain_longest_flops {longest}")
    print(f"FIGURE scan_chain_spread_pct {100 * (max(sizes) - min(sizes)) / mean:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/ospi.limits.toml")
    parser.add_argument("--start", help="DEF at the start of placement, for utilization")
    parser.add_argument("--reference", help="another release's LEF abstract, whose outline, pins and pin order must hold")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(settings["cell_lefs"] + settings["macro_lefs"])
    limits = tomllib.loads(Path(args.limits).read_text())
    design = read_def(args.placed)
    start = read_def(args.start) if args.start else design

    report = Report()
    check_floorplan(design, settings, masters, start, report)
    check_pins(design, settings, report)
    check_layers(design, settings, limits, report)
    check_chains(design, settings, masters, report)
    if args.reference:
        try:
            check_reference(design, args.reference, report)
        except (OSError, ValueError) as error:
            report.check(False, "reference", str(error))

    if report.failures:
        print(f"floorplan check failed: {', '.join(sorted(set(report.failures)))}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
