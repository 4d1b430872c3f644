#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 28.0
HOLD_BUFFER_LIMIT = 8.0


class CheckError(Exception):
    pass


def read_lef_masters(paths):
    masters = {}
    macro = None
    for path in paths:
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = {"class": "", "area": None}
                        name = words[1]
                    elif macro is None:
                        continue
                    elif words[0] == "CLASS" and not macro["class"]:
                        macro["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                        macro["area"] = float(words[1]) * float(words[3])
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        if macro["area"] is None:
                            raise CheckError(f"{path}: macro {name} has no SIZE")
                        masters.setdefault(name, macro)
                        macro = None
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    return masters


def read_components(path):
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if section is None:
        raise CheckError(f"{path}: no COMPONENTS section")

    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot parse component '{' '.join(words[:4])}'")
        components.append((words[1], words[2]))

    declared = int(section.group(1))
    if declared != len(components):
        raise CheckError(f"{path}: COMPONENTS declares {declared} but lists {len(components)}")
    if not components:
        raise CheckError(f"{path}: COMPONENTS section is empty")
    return components


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix and hold-buffer area of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file or glob, repeatable (default: the platform's lef/*.lef)")
    parser.add_argument("--hold-pattern", default=r"(^|[/.])hold\d+$",
                        help="regular expression for instance names given by hold repair")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare cells, which are counted apart from the function's cells")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--hold-limit", type=float, default=HOLD_BUFFER_LIMIT)
    args = parser.parse_args()

    try:
        patterns = args.lef
        if not patterns:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise CheckError("FLOW_HOME is not set and no --lef was given")
            patterns = [os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")]
        lef_paths = []
        for pattern in patterns:
            found = sorted(glob.glob(pattern))
            if not found:
                raise CheckError(f"no LEF file matches {pattern}")
            lef_paths += found

        masters = read_lef_masters(lef_paths)
        components = read_components(args.def_file)
        hold_name = re.compile(args.hold_pattern)
    except (CheckError, re.error) as error:
        print(f"ERROR {error}")
        print("FAIL check_cells")
        return 1

    # only plain CORE cells count: fill and decap (SPACER), taps (WELLTAP) and ties are left out
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        print(f"ERROR {len(unknown)} masters missing from the LEF files, first {unknown[0]}")
        print("FAIL check_cells")
        return 1

    cells = 0
    slvt_cells = 0
    cell_area = 0.0
    hold_cells = 0
    hold_area = 0.0
    skipped = {}
    # spares: tied cells outside the function, counted apart, the tie cells of their groups too
    spare_cells = 0
    spare_area = 0.0
    spare_slvt = 0
    for name, master in components:
        lef_class = masters[master]["class"]
        if args.spare_prefix and name.startswith(args.spare_prefix):
            spare_cells += 1
            spare_area += masters[master]["area"]
            spare_slvt += master.endswith("_SL")
            continue
        if lef_class != "CORE":
            skipped[lef_class or "none"] = skipped.get(lef_class or "none", 0) + 1
            continue
        area = masters[master]["area"]
        cells += 1
        cell_area += area
        if master.endswith("_SL"):
            slvt_cells += 1
        if hold_name.search(name):
            hold_cells += 1
            hold_area += area

    if cells == 0:
        print("ERROR no standard cells in COMPONENTS")
        print("FAIL check_cells")
        return 1

    slvt_pct = 100.0 * slvt_cells / cells
    hold_pct = 100.0 * hold_area / cell_area
    print(f"components {len(components)}, standard cells {cells}, area {cell_area:.3f} um2")
    for lef_class in sorted(skipped):
        print(f"left out {skipped[lef_class]} of class {lef_class}")
    print(f"slvt cells {slvt_cells}, hold buffers {hold_cells} ({hold_area:.3f} um2)")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE hold_buffer_pct {hold_pct:.2f}")
    if spare_cells:
        # with the spares among the cells: the shares that a count of every placed cell gives
        slvt_with = 100.0 * (slvt_cells + spare_slvt) / (cells + spare_cells)
        hold_with = 100.0 * hold_area / (cell_area + spare_area)
        print(f"spare cells {spare_cells} ({spare_area:.3f} um2, {100.0 * spare_area / cell_area:.2f}% of the "
              f"function's area), set apart by the prefix {args.spare_prefix}: spares, tied inactive, outside the function")
        print(f"FIGURE spare_cells {spare_cells}")
        print(f"FIGURE slvt_pct_with_spares {slvt_with:.2f}")
        print(f"FIGURE hold_buffer_pct_with_spares {hold_with:.2f}")

    failed = False
    if slvt_pct > args.slvt_limit:
        print(f"FAIL slvt_pct {slvt_pct:.2f} above {args.slvt_limit:g}")
        failed = True
    else:
        print(f"PASS slvt_pct {slvt_pct:.2f} at most {args.slvt_limit:g}")
    if hold_pct >= args.hold_limit:
        print(f"FAIL hold_buffer_pct {hold_pct:.2f} not under {args.hold_limit:g}")
        failed = True
    else:
        print(f"PASS hold_buffer_pct {hold_pct:.2f} under {args.hold_limit:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
