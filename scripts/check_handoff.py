#!/usr/bin/env python3
import argparse
import os
import re
import sys


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode("latin-1")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_ports(rtl, top):
    """Port bits of the top module, from its ANSI header."""
    text = read_text(rtl)
    header = re.search(rf"^module\s+{top}\b(.*?)^\);", text, re.S | re.M)
    if not header:
        raise CheckError(f"{rtl}: no header of module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports[name] = [name]
    if not ports:
        raise CheckError(f"{rtl}: no ports read from module {top}")
    return ports


def check_names(path, text, names):
    """Faults for names that the view never mentions as a whole word."""
    found = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?", text))
    found |= {re.sub(r"\[\d+\]$", "", name) for name in found}
    missing = [name for name in names if name not in found]
    if missing:
        shown = " ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")
        return [f"{path}: lacks {shown}"]
    return []


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_abstract(path, text, top, bits):
    """Outline, every pin, the power pins on the top layer in use, and a full blockage of each
    metal from M1 to that layer with none above it."""
    faults = []
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        return [f"{path}: no MACRO {top}"]
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size or not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        return [f"{path}: {top} has no SIZE or is not CLASS BLOCK"]
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin))
        pins[name] = (use.group(1) if use else "SIGNAL", layers, len(re.findall(r"\bRECT\b", pin)))
    missing = [bit for bit in bits if bit not in pins]
    if missing:
        faults.append(f"{path}: no pin for {' '.join(missing[:8])}" + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))

    layers_used = {layer for use, layers, shapes in pins.values() for layer in layers if layer_number(layer)}
    if not layers_used:
        return faults + [f"{path}: no pin on a metal layer"]
    top_layer = max(layers_used, key=layer_number)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            faults.append(f"{path}: no power pin {net}")
            continue
        found_use, layers, shapes = pins[net]
        if found_use != use or shapes == 0:
            faults.append(f"{path}: pin {net} is not USE {use} with shapes")
        elif top_layer not in layers:
            faults.append(f"{path}: pin {net} is not on {top_layer}, the top layer of the block")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set()
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = map(float, words[1:5])
                if x0 <= 0 and y0 <= 0 and x1 >= width - 1e-3 and y1 >= height - 1e-3:
                    blocked.add(layer)
    for number in range(1, layer_number(top_layer) + 1):
        if f"M{number}" not in blocked:
            faults.append(f"{path}: M{number} is not blocked over the whole block")
    above = sorted(layer for layer in blocked if layer_number(layer) and layer_number(layer) > layer_number(top_layer))
    if above:
        faults.append(f"{path}: {' '.join(above)} blocked, above the block's top layer {top_layer}")
    return faults


def check_model(path, text, top, bits):
    if not re.search(rf'\bcell\s*\(\s*"?{top}"?\s*\)', text):
        return [f"{path}: no cell {top}"]
    found = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text))
    missing = [bit for bit in bits if bit not in found]
    if missing:
        return [f"{path}: no pin for {' '.join(missing[:8])}" + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")]
    return []


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a hard block.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--views", nargs="*", default=[], help="other views, each naming every port")
    parser.add_argument("--documents", nargs="*", default=[], help="files that need only exist")
    args = parser.parse_args()

    faults = []
    try:
        ports = read_ports(args.rtl, args.top)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    bits = [bit for names in ports.values() for bit in names]

    for path in [args.lef] + args.models + args.views + args.documents:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path}: missing or empty")
            continue
        if path in args.documents:
            print(f"PASS {path:56s} {os.path.getsize(path):10d} bytes")
            continue
        try:
            text = read_text(path)
        except CheckError as error:
            faults.append(str(error))
            continue
        if path == args.lef:
            found = check_abstract(path, text, args.top, bits)
        elif path in args.models:
            found = check_model(path, text, args.top, bits)
        else:
            found = check_names(path, text, list(ports))
        faults.extend(found)
        if not found:
            print(f"PASS {path:56s} {os.path.getsize(path):10d} bytes, {len(ports)} ports")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS every view of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
