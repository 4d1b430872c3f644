#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Flop outputs get a small clock-to-output delay. Without it the delta cycles of a
# zero-delay clock tree let a later flop take the value its neighbour took on the same edge.
CLOCK_TO_OUTPUT = "0.02"


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


def read_pin_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro].setdefault(pin, words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def net_name(tokens, index):
    # net key and the index behind it
    token = tokens[index]
    if token in (")", ","):
        return None, index
    if re.match(r"\d+'", token):
        return "const:" + token, index + 1
    name = token.rstrip()
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def read_netlist(path, top):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise CheckError(f"{path}: no module {top}")
    tokens = TOKEN.findall(match.group(1))

    ports = {}
    instances = {}
    aliases = []
    index = tokens.index(";") + 1
    while index < len(tokens):
        word = tokens[index]
        end = tokens.index(";", index)
        if word in ("input", "output", "inout"):
            statement = tokens[index + 1:end]
            width = 1
            low = 0
            if statement and statement[0] == "[":
                high, low = int(statement[1]), int(statement[3])
                width = abs(high - low) + 1
                low = min(high, low)
                statement = statement[5:]
            for name in statement:
                if name != ",":
                    ports[name] = (word, width, low)
        elif word == "assign":
            left, position = net_name(tokens, index + 1)
            right, _ = net_name(tokens, position + 1)
            aliases.append((left, right))
        elif word not in ("wire", "supply0", "supply1", "tri"):
            master, name = word, tokens[index + 1].rstrip()
            pins = {}
            position = index + 3
            while position < end - 2:
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == "{":
                        # a bus pin, most significant bit first
                        bits = []
                        while tokens[position] != "}":
                            net, position = net_name(tokens, position + 1)
                            bits.append(net)
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                        position += 1
                    else:
                        net, position = net_name(tokens, position)
                        pins[pin] = net
                    position += 1
                else:
                    position += 1
            instances[name] = (master, pins)
        index = end + 1
    return ports, instances, aliases


def trace_chains(ports, instances, aliases, directions):
    drivers = {}
    for name, (master, pins) in instances.items():
        pin_directions = directions.get(master)
        if pin_directions is None:
            raise CheckError(f"master {master} of {name} is in no LEF file")
        for pin, net in pins.items():
            if net is not None and pin_directions.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    for port, (direction, width, low) in ports.items():
        if direction == "input":
            for bit in range(low, low + width):
                drivers[f"{port}[{bit}]" if width > 1 or low else port] = ("port", f"{port}[{bit}]")
    for left, right in aliases:
        if right in drivers:
            drivers[left] = drivers[right]

    scan_flops = {name for name, (master, pins) in instances.items() if "SI" in pins and "SE" in pins}

    # walk back through buffers and inverters to a flop output or a port
    def source(net):
        inversions = 0
        cells = 0
        while True:
            if net is None:
                return None, "unconnected", inversions
            if net not in drivers:
                return None, f"net {net} has no driver", inversions
            name, pin = drivers[net]
            if name == "port":
                return ("port", pin), None, inversions
            master = VT_SUFFIX.sub("", instances[name][0])
            if name in scan_flops:
                return ("flop", name), None, inversions + (1 if pin == "QN" else 0)
            inputs = [p for p, n in instances[name][1].items() if directions[instances[name][0]].get(p) == "INPUT"]
            if len(inputs) != 1 or not (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)):
                return None, f"net {net} is driven by {instances[name][0]} {name}", inversions
            if INVERTER_CELL.match(master):
                inversions += 1
            cells += 1
            if cells > 64:
                return None, f"net {net}: more than 64 buffers in a row", inversions
            net = instances[name][1][inputs[0]]

    chains = []
    if "scan_out" not in ports or "scan_in" not in ports:
        raise CheckError("the netlist has no scan_in or scan_out port")
    direction, width, low = ports["scan_out"]
    for index in range(low, low + width):
        chain = {"index": index, "flops": [], "inversions": 0, "error": None}
        found, error, inversions = source(f"scan_out[{index}]")
        chain["inversions"] += inversions
        seen = set()
        while error is None and found[0] == "flop":
            flop = found[1]
            if flop in seen:
                error = f"loop at {flop}"
                break
            seen.add(flop)
            chain["flops"].append(flop)
            found, error, inversions = source(instances[flop][1].get("SI"))
            chain["inversions"] += inversions
            if error is not None:
                error = f"SI of {flop}: {error}"
        if error is None and found[1] != f"scan_in[{index}]":
            error = f"chain ends at {found[1]}"
        chain["flops"].reverse()
        chain["error"] = error
        chains.append(chain)
    return chains, scan_flops


def read_chain_list(path):
    chains = {}
    for line in read_text(path, "chain list").splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "chain":
            flops = [word.replace("\\", "") for word in words[4:]]
            if int(words[3]) != len(flops):
                raise CheckError(f"{path}: chain {words[1]} declares {words[3]} flops but lists {len(flops)}")
            chains[int(words[1])] = flops
    if not chains:
        raise CheckError(f"{path}: no chain lines")
    return chains


def split_modules(text):
    blocks = {}
    for match in re.finditer(r"^\s*(module|primitive)\s+(\w+).*?^\s*end(module|primitive)\b", text, re.M | re.S):
        blocks.setdefault((match.group(1), match.group(2)), match.group(0))
    return blocks


def write_cell_library(path, masters, model_dir, macro_models):
    kit = {}
    for model in sorted(glob.glob(os.path.join(model_dir, "*.v"))):
        for key, block in split_modules(read_text(model, "cell model")).items():
            kit.setdefault(key, block)
    if not kit:
        raise CheckError(f"no cell models in {model_dir}")
    project = {}
    for model in macro_models:
        for key, block in split_modules(read_text(model, "macro model")).items():
            project.setdefault(key, block)

    out = ["`timescale 1ns/10ps"]
    out += [block for (kind, _), block in sorted(kit.items()) if kind == "primitive"]
    for master in sorted(masters):
        if ("module", master) in project:
            out.append(project[("module", master)])
            continue
        rvt = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        block = kit.get(("module", rvt))
        if block is None:
            raise CheckError(f"no model for {master}")
        block = re.sub(r"\bmodule\s+" + rvt + r"\b", "module " + master, block, count=1)
        if "altos_dff" in block or "altos_latch" in block and "GCLK" not in block:
            block = re.sub(r"\bbuf\s*\(\s*(Q|QN)\s*,", r"buf #" + CLOCK_TO_OUTPUT + r" (\1,", block)
        out.append(block)
    with open(path, "w") as handle:
        handle.write("\n\n".join(out) + "\n")


def write_bench(path, top, ports, chains, pad):
    active = [chain for chain in chains if chain["flops"]]
    cycles = max(2 * len(chain["flops"]) + pad for chain in active)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    count = len(chains)
    low = ports["scan_in"][2]

    connections = []
    for port, (direction, width, port_low) in sorted(ports.items()):
        if port == "scan_clk":
            value = "scan_clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in ("test_mode", "scan_en") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")

    port_list = ",\n".join(connections)
    text = f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int PAD = {pad};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic scan_clk = 1'b0;
  logic [CHAINS+{low}-1:{low}] scan_in = '0;
  wire [CHAINS+{low}-1:{low}] scan_out;

  {top} dut (
{port_list}
  );

  always #5 scan_clk = ~scan_clk;

  // alternating bits, then a walking one and a walking zero
  function automatic bit pattern(int position, int size);
    if (position < size / 2) begin
      return position % 2 == 1;
    end
    if (position < 3 * size / 4) begin
      return position == size / 2 + 1;
    end
    return position != 3 * size / 4 + 1;
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      scan_in[chain + {low}] = pattern(0, LENGTH[chain] + PAD);
    end

    // the input changes and the output is compared half a period after each edge
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int size;
        int position;
        logic expected;

        size = LENGTH[chain] + PAD;
        position = edge_count - LENGTH[chain];
        if (LENGTH[chain] > 0 && position >= 0 && position < size) begin
          expected = pattern(position, size) ^ INVERT[chain];
          if (scan_out[chain + {low}] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = edge_count;
            end
            errors[chain]++;
          end
        end
        scan_in[chain + {low}] = edge_count < size ? pattern(edge_count, size) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0) begin
        $display("scan_sim chain %0d length %0d bits %0d errors %0d first %0d", chain, LENGTH[chain],
                 LENGTH[chain] + PAD, errors[chain], first_error[chain]);
      end
    end
    $display("scan_sim done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ospi")
    parser.add_argument("--chains", help="chain list written by the stitch (chain INDEX DOMAIN LENGTH FLOPS...)")
    parser.add_argument("--out", required=True, help="folder for the bench, the cell models and the log")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob (default: the platform's)")
    parser.add_argument("--models", help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model of a macro or project cell")
    parser.add_argument("--pad", type=int, default=16, help="bits shifted beyond the chain length")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of spare flops, which must be on no chain and are counted apart")
    parser.add_argument("--simulator", help="simulator command; it gets -f FILES --top scan_shift_tb")
    args = parser.parse_args()

    failed = False
    try:
        flow_home = os.environ.get("FLOW_HOME", "")
        lef_patterns = args.lef or [os.path.join(flow_home, "platforms/asap7/lef/*.lef")]
        lef_paths = [path for pattern in lef_patterns for path in sorted(glob.glob(pattern))]
        if not lef_paths:
            raise CheckError(f"no LEF file matches {' '.join(lef_patterns)}")
        model_dir = args.models or os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

        directions = read_pin_directions(lef_paths)
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        chains, scan_flops = trace_chains(ports, instances, aliases, directions)
        listed = read_chain_list(args.chains) if args.chains else None

        # chains that the netlist does not close are checked against the list, if any
        for chain in chains:
            if chain["error"] is not None:
                print(f"chain {chain['index']}: {chain['error']}")
                failed = True
                if listed and chain["index"] in listed:
                    chain["flops"] = listed[chain["index"]]
                else:
                    chain["flops"] = []
            elif listed is not None:
                expected = listed.get(chain["index"])
                names = [flop.replace("\\", "") for flop in chain["flops"]]
                if expected != names:
                    length = len(expected) if expected else 0
                    print(f"chain {chain['index']}: the netlist holds {len(names)} flops, the list {length}, or another order")
                    chain["error"] = "differs from the list"
                    failed = True

        chained = {flop for chain in chains if chain["error"] is None for flop in chain["flops"]}
        # spare flops: on no chain, and set apart from the function's scan flops
        spares = {flop for flop in scan_flops if args.spare_prefix and flop.startswith(args.spare_prefix)}
        for chain in chains:
            on_chain = [flop for flop in chain["flops"] if flop in spares]
            if on_chain:
                print(f"chain {chain['index']}: holds the spare flop {on_chain[0]}; spares stay on no chain")
                chain["error"] = "holds a spare flop"
                failed = True
        if spares:
            on_any = {flop for chain in chains for flop in chain["flops"]}
            spare_chained = sum(1 for flop in spares if flop in on_any)
            print(f"{len(spares)} spare flops set apart by the prefix {args.spare_prefix}, "
                  f"{spare_chained} of them on a chain (spares stay tied inactive, on no chain)")
        scan_flops = scan_flops - spares
        loose = sorted(scan_flops - chained)
        if not any(chain["flops"] for chain in chains):
            raise CheckError("no scan chain found")
        if loose and all(chain["error"] is None for chain in chains):
            print(f"{len(loose)} scan flops are in no chain, first {loose[0]}")
            failed = True

        os.makedirs(args.out, exist_ok=True)
        masters = {master for master, _ in instances.values()}
        write_cell_library(os.path.join(args.out, "cells.v"), masters, model_dir, args.macro_model)
        write_bench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, ports, chains, args.pad)
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write("\n".join([os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv")),
                                    os.path.abspath(os.path.join(args.out, "cells.v")),
                                    os.path.abspath(args.netlist)]) + "\n")
    except CheckError as error:
        print(f"ERROR {error}")
        print("scan shift: FAIL")
        return 1

    print(f"scan flops {len(scan_flops)}, chains {len(chains)}, bench {os.path.join(args.out, 'scan_shift_tb.sv')}")
    if not args.simulator:
        print("no simulator given, the shift was not run")
        print("scan shift: FAIL")
        return 1

    command = shlex.split(args.simulator) + ["-f", os.path.join(args.out, "files.f"), "--top", "scan_shift_tb"]
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    results = {}
    done = False
    for line in read_text(log_path, "simulation log").splitlines():
        words = line.split()
        if words[:1] == ["scan_sim"] and len(words) == 11:
            results[int(words[2])] = (int(words[8]), int(words[10]))
        elif line.strip() == "scan_sim done":
            done = True
    if status != 0 or not done:
        print(f"the simulation ended with status {status} before its end, see {log_path}")
        failed = True

    for chain in chains:
        length = len(chain["flops"])
        verdict = "PASS"
        note = ""
        if chain["error"] is not None:
            verdict = "FAIL"
            note = f"  ({chain['error']})"
        if chain["index"] not in results:
            verdict = "FAIL"
            note += "  (not simulated)"
        elif results[chain["index"]][0] != 0:
            errors, first = results[chain["index"]]
            verdict = "FAIL"
            note += f"  ({errors} wrong bits, first after edge {first})"
        failed |= verdict == "FAIL"
        print(f"chain {chain['index']:2d} length {length:5d} inversions {chain['inversions'] % 2} {verdict}{note}")

    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
