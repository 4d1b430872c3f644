#!/usr/bin/env python3
"""Functional ECO patch: the edits that turn a routed database into the patched RTL.

The released synthesis netlist (old), the netlist synthesized from the patched RTL with
the same settings (new) and the routed database's netlist (layout) are read. Every net of
both synthesis netlists gets a signature from 4096 random patterns on the registers,
macro outputs and input ports, which keep their names across the three. A new net that
depends on a new register is tainted: no old net can compute it. A register, gate
enable, macro input or output port that is new, or whose driving net is tainted or has
another signature than before, is a changed sink. Its fan-in cone is brought from the
new netlist:
  - an untainted new net whose signature equals an old net's, and has at least 64 ones
    and 64 zeros, reuses that net's driver in the layout;
  - otherwise the gate that drives the sink in the layout is kept and rewired where it
    has the new gate's function and drives nothing else, and recursively below it;
  - otherwise the new gate is copied in (named eco_*).
Signatures only choose where to connect; the equivalence check of the sign-off proves
the result against the new netlist. The layout cells that then drive nothing are swept
by the flow script. The output is a Tcl file of odb edits, read by the ECO stage, and a
summary.
"""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 4096
# a signature with fewer ones or zeros than this is too weak to match on
WEAK = 64
MASK = (1 << PATTERNS) - 1


# ---------------------------------------------------------------- Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            text = f.read()
        for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = m.group(1)
            start = m.end()
            depth = 1
            i = start
            while depth and i < len(text):
                c = text[i]
                if c == "{":
                    depth += 1
                elif c == "}":
                    depth -= 1
                i += 1
            body = text[start:i]
            cell = {"inputs": [], "outputs": {}, "seq": False, "clock_gate": False}
            if re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body):
                cell["seq"] = True
            if "clock_gating_integrated_cell" in body:
                cell["clock_gate"] = True
            for pm in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                j = pm.end()
                d = 1
                k = j
                while d and k < len(body):
                    if body[k] == "{":
                        d += 1
                    elif body[k] == "}":
                        d -= 1
                    k += 1
                pbody = body[j:k]
                direction = re.search(r"direction\s*:\s*(\w+)", pbody)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                if direction == "input":
                    cell["inputs"].append(pm.group(1))
                elif direction == "output":
                    cell["outputs"][pm.group(1)] = function.group(1) if function else None
            for bm in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pass
            cells[name] = cell
    return cells


def compile_function(expr, inputs):
    py = expr.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    py = re.sub(r"\b(\w+)\b", lambda m: "v[%r]" % m.group(1) if m.group(1) in inputs else m.group(1), py)
    py = py.replace("v['1']", "1")
    return eval("lambda v: (%s) & MASK" % py, {"MASK": MASK})


def normal_function(expr):
    return re.sub(r"\s+", "", expr or "")


# ---------------------------------------------------------------- netlists
def unescape(name):
    """A Verilog name in the database's form: an escaped identifier keeps its brackets
    escaped, so that it is not read as a bit of a bus."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(t) for t in text[1:-1].split(",")]
    return [unescape(text)]


class Netlist:
    def __init__(self, path, liberty):
        self.insts = {}        # name -> (master, {pin: net})
        self.ports = {}        # bit name -> direction
        self.driver = {}       # net -> (inst, pin) or ("<port>", bit)
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for m in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for port in m.group(5).split(","):
                port = unescape(port)
                if m.group(2):
                    hi, lo = int(m.group(3)), int(m.group(4))
                    for b in range(min(hi, lo), max(hi, lo) + 1):
                        self.ports["%s[%d]" % (port, b)] = m.group(1)
                else:
                    self.ports[port] = m.group(1)
        stmt_re = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for m in stmt_re.finditer(body):
            master = m.group(1)
            if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"):
                continue
            name = unescape(m.group(2))
            pins = {}
            for pm in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", m.group(3)):
                pin, conn = pm.group(1), pm.group(2).strip()
                if not conn:
                    continue
                bits = split_bus(conn)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for i, b in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - i)] = b
            self.insts[name] = (master, pins)
        for m in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            raise SystemExit("eco patch: assign statements are not handled (%s)" % m.group(0).strip())
        for name, (master, pins) in self.insts.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                is_out = cell is not None and base in cell["outputs"]
                if cell is None:
                    raise SystemExit("eco patch: no Liberty cell %s" % master)
                if is_out:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            else:
                self.loads[bit].append(("<port>", bit))


def is_constant(net):
    return re.fullmatch(r"\d*'[bh][01]", net) is not None


def constant_value(net):
    return MASK if net.endswith("1") else 0


def boundary_signature(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Signatures:
    """Signatures of every net, from random values at the boundary."""

    def __init__(self, netlist, liberty):
        self.n = netlist
        self.lib = liberty
        self.sig = {}
        self.funcs = {}

    def boundary_key(self, net):
        inst, pin = self.n.driver[net]
        if inst == "<port>":
            return "port:" + pin
        return "reg:%s:%s" % (inst, pin)

    def is_boundary(self, net):
        if net not in self.n.driver:
            return True
        inst, pin = self.n.driver[net]
        if inst == "<port>":
            return True
        cell = self.lib[self.n.insts[inst][0]]
        return cell["seq"] or cell["clock_gate"] or cell["outputs"].get(pin.split("[")[0]) is None

    def func(self, master, pin):
        key = (master, pin)
        if key not in self.funcs:
            cell = self.lib[master]
            self.funcs[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.funcs[key]

    def get(self, net):
        if net in self.sig:
            return self.sig[net]
        stack = [net]
        while stack:
            x = stack[-1]
            if x in self.sig:
                stack.pop()
                continue
            if is_constant(x):
                self.sig[x] = constant_value(x)
                stack.pop()
                continue
            if x not in self.n.driver:
                # an undriven net reads 0, as the sign-off's equivalence takes it
                self.sig[x] = 0
                stack.pop()
                continue
            if self.is_boundary(x):
                self.sig[x] = boundary_signature(self.boundary_key(x))
                stack.pop()
                continue
            inst, pin = self.n.driver[x]
            master, pins = self.n.insts[inst]
            inputs = [pins.get(p) for p in self.lib[master]["inputs"]]
            missing = [i for i in inputs if i is not None and i not in self.sig]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.sig[pins[p]] if p in pins else 0 for p in self.lib[master]["inputs"]}
            self.sig[x] = self.func(master, pin)(values)
            stack.pop()
        return self.sig[net]


class StructKeys(Signatures):
    """A structural key of every net: the gate's function over the keys of its inputs, from
    the same boundary names. Equal keys mean equal functions, whatever the signatures say.
    In the layout a buffer passes its input's key on, since repair inserts them."""

    transparent_buffers = False

    def get(self, net):
        if net in self.sig:
            return self.sig[net]
        stack = [net]
        while stack:
            x = stack[-1]
            if x in self.sig:
                stack.pop()
                continue
            if is_constant(x):
                self.sig[x] = "const:" + x[-1]
                stack.pop()
                continue
            if x not in self.n.driver:
                self.sig[x] = "undriven"
                stack.pop()
                continue
            if self.is_boundary(x):
                self.sig[x] = self.boundary_key(x)
                stack.pop()
                continue
            inst, pin = self.n.driver[x]
            master, pins = self.n.insts[inst]
            cell = self.lib[master]
            inputs = [pins.get(p) for p in cell["inputs"]]
            missing = [i for i in inputs if i is not None and i not in self.sig]
            if missing:
                stack.extend(missing)
                continue
            if (self.transparent_buffers and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1
                    and normal_function(cell["outputs"][pin]) == cell["inputs"][0] and inputs[0] is not None):
                self.sig[x] = self.sig[inputs[0]]
                stack.pop()
                continue
            text = normal_function(cell["outputs"][pin]) + "|" + "|".join(
                "%s=%s" % (p, self.sig[pins[p]] if p in pins else "open") for p in cell["inputs"])
            self.sig[x] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.sig[net]


def sinks(netlist, liberty):
    """Register data, gate enables, macro inputs and output ports, with their nets."""
    found = {}
    for name, (master, pins) in netlist.insts.items():
        cell = liberty[master]
        macro = not cell["seq"] and not cell["clock_gate"] and all(f is None for f in cell["outputs"].values())
        if not (cell["seq"] or cell["clock_gate"] or macro):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell["outputs"] or base in ("CLK", "clk", "SE", "SI"):
                continue
            found[(name, pin)] = net
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[("<port>", bit)] = bit
    return found


# ---------------------------------------------------------------- the patch
def tcl(name):
    return "{%s}" % name


class Patch:
    def __init__(self, old, new, layout, liberty, scan_map):
        self.old, self.new, self.lay, self.lib = old, new, layout, liberty
        self.so, self.sn = Signatures(old, liberty), Signatures(new, liberty)
        self.kl, self.kn = StructKeys(layout, liberty), StructKeys(new, liberty)
        self.kl.transparent_buffers = True
        self.scan_map = scan_map
        self.memo = {}
        self.edits = []
        self.new_cells = []
        self.new_flops = []
        self.rewired = []
        self.by_sig = {}
        self.counter = 0

    def taint(self, new_flops):
        # new nets that depend on a new register
        tainted = set()
        frontier = [n for n, (i, p) in self.new.driver.items() if i in new_flops]
        tainted.update(frontier)
        while frontier:
            net = frontier.pop()
            for inst, pin in self.new.loads.get(net, []):
                if inst == "<port>":
                    continue
                master, pins = self.new.insts[inst]
                cell = self.lib[master]
                if cell["seq"] or cell["clock_gate"]:
                    continue
                for p, n in pins.items():
                    if p.split("[")[0] in cell["outputs"] and n not in tainted and cell["outputs"][p.split("[")[0]]:
                        tainted.add(n)
                        frontier.append(n)
        self.tainted = tainted

    def matchable(self, sig):
        ones = bin(sig).count("1")
        return WEAK <= ones <= PATTERNS - WEAK

    def index_old(self):
        # every net of the layout by its own structural key; the first driver of a key wins,
        # which is the one nearest the logic, ahead of the buffers that pass it on
        for net, (inst, pin) in self.lay.driver.items():
            if inst != "<port>":
                master = self.lay.insts[inst][0]
                if self.is_buffer(master):
                    continue
                self.by_sig.setdefault(self.kl.get(net), net)
            else:
                self.by_sig.setdefault(self.kl.get(net), self.port_net(net))

    def port_net(self, net):
        """An input port's net in the layout, behind the buffers that the flow put at the pin."""
        while True:
            loads = self.lay.loads.get(net, [])
            if len(loads) != 1 or loads[0][0] == "<port>":
                return net
            inst, pin = loads[0]
            master, pins = self.lay.insts[inst]
            if not self.is_buffer(master):
                return net
            outs = [n for p, n in pins.items() if p in self.lib[master]["outputs"]]
            if len(outs) != 1:
                return net
            net = outs[0]

    def layout_net_of_boundary(self, net):
        inst, pin = self.new.driver[net]
        if inst == "<port>":
            return self.port_net(pin)
        if inst in self.new_flop_names:
            return "eco_q_" + inst
        if inst not in self.lay.insts:
            raise SystemExit("eco patch: boundary %s/%s is not in the layout" % (inst, pin))
        lay_net = self.lay.insts[inst][1].get(pin)
        if lay_net is None:
            raise SystemExit("eco patch: %s/%s has no net in the layout" % (inst, pin))
        return lay_net

    def build(self, net):
        """A layout net with the function of the new netlist's net."""
        if net in self.memo:
            return self.memo[net]
        if is_constant(net):
            raise SystemExit("eco patch: a constant feeds the new logic (%s)" % net)
        if self.sn.is_boundary(net):
            result = self.layout_net_of_boundary(net)
        else:
            s = self.kn.get(net)
            if net not in self.tainted and s in self.by_sig:
                result = self.by_sig[s]
            else:
                inst, pin = self.new.driver[net]
                master, pins = self.new.insts[inst]
                inputs = {p: self.build(pins[p]) for p in self.lib[master]["inputs"] if p in pins}
                cell_name = "eco_" + inst.strip("_")
                net_name = "eco_" + net.strip("_")
                self.new_cells.append(cell_name)
                self.edits.append("eco_cell %s %s %s %s" % (tcl(cell_name), master, pin, tcl(net_name)))
                for p, n in sorted(inputs.items()):
                    self.edits.append("eco_connect %s %s %s" % (tcl(cell_name), p, tcl(n)))
                result = net_name
        self.memo[net] = result
        self.used.add(result)
        return result

    def layout_driver(self, net):
        d = self.lay.driver.get(net)
        return d

    def is_buffer(self, master):
        cell = self.lib[master]
        outs = list(cell["outputs"].values())
        return len(cell["inputs"]) == 1 and len(outs) == 1 and normal_function(outs[0]) == cell["inputs"][0]

    def trace_back(self, inst, pin):
        """The layout net at a sink pin and the first gate behind its buffers."""
        net = self.lay.insts[inst][1].get(pin) if inst != "<port>" else pin
        chain_pin = (inst, pin)
        while True:
            d = self.layout_driver(net)
            if d is None or d[0] == "<port>":
                return net, None, chain_pin
            master = self.lay.insts[d[0]][0]
            if self.is_buffer(master) and len(self.lay.loads[net]) == 1:
                chain_pin = (d[0], self.lib[master]["inputs"][0])
                net = self.lay.insts[d[0]][1][chain_pin[1]]
                continue
            return net, d, chain_pin

    def same_function(self, lay_master, new_master, pin):
        a = self.lib[lay_master]
        b = self.lib[new_master]
        return (sorted(a["inputs"]) == sorted(b["inputs"])
                and normal_function(a["outputs"].get(pin)) == normal_function(b["outputs"].get(pin)))

    def rewire(self, lay_inst, new_net, depth):
        """Rewire the layout gate lay_inst in place to compute the new net; False if it can't."""
        n_inst, n_pin = self.new.driver[new_net]
        n_master, n_pins = self.new.insts[n_inst]
        l_master, l_pins = self.lay.insts[lay_inst]
        if self.lib[l_master]["seq"] or self.lib[n_master]["seq"]:
            return False
        out_pins = [p for p in l_pins if p in self.lib[l_master]["outputs"]]
        if len(out_pins) != 1 or out_pins[0] != n_pin or not self.same_function(l_master, n_master, n_pin):
            return False
        # a net already reused elsewhere keeps its function
        out_net = l_pins[out_pins[0]]
        if out_net in self.used:
            return False
        for s_, n_ in list(self.by_sig.items()):
            if n_ == out_net:
                del self.by_sig[s_]
        for p in self.lib[n_master]["inputs"]:
            want = n_pins.get(p)
            have = l_pins.get(p)
            if want is None or have is None:
                return False
            want_key = self.kn.get(want)
            have_key = self.lay_key(have)
            if want not in self.tainted and want_key == have_key:
                continue
            # below the first level, keep rewiring a gate that drives only this pin
            d = self.layout_driver(have)
            if (depth < 8 and d is not None and d[0] != "<port>" and len(self.lay.loads[have]) == 1
                    and not self.sn.is_boundary(want) and d[0] not in self.touched
                    and self.rewire(d[0], want, depth + 1)):
                continue
            target = self.build(want)
            self.edits.append("eco_reconnect %s %s %s" % (tcl(lay_inst), p, tcl(target)))
            self.rewired.append((lay_inst, p))
        self.touched.add(lay_inst)
        return True

    def lay_key(self, lay_net):
        """The structural key of a layout net, from the layout itself."""
        return self.kl.get(lay_net)

    def lay_sig(self, lay_net):
        """The signature of a layout net, through its old name or its driver's old name."""
        d = self.lay.driver.get(lay_net)
        if d is not None and d[0] != "<port>" and d[0] in self.old.insts:
            old_net = self.old.insts[d[0]][1].get(d[1])
            if old_net is not None:
                return self.so.get(old_net)
        if d is not None and d[0] != "<port>":
            master = self.lay.insts[d[0]][0]
            if self.is_buffer(master):
                return self.lay_sig(self.lay.insts[d[0]][1][self.lib[master]["inputs"][0]])
        if d is not None and d[0] == "<port>":
            return boundary_signature("port:" + d[1])
        return None

    def run(self):
        self.touched = set()
        self.used = set()
        self.index_old()
        old_sinks = sinks(self.old, self.lib)
        new_sinks = sinks(self.new, self.lib)
        self.new_flop_names = {i for (i, p) in new_sinks if i != "<port>" and i not in self.old.insts}
        self.taint(self.new_flop_names)
        changed = []
        for key, net in sorted(new_sinks.items()):
            if key not in old_sinks or net in self.tainted:
                changed.append(key)
            elif self.sn.get(net) != self.so.get(old_sinks[key]):
                changed.append(key)
        gone = [k for k in old_sinks if k not in new_sinks]
        if gone:
            raise SystemExit("eco patch: sinks removed by the patch are not handled: %s" % gone[:5])
        # new registers first, so that their outputs exist
        for inst in sorted(self.new_flop_names):
            master, pins = self.new.insts[inst]
            scan_master = self.scan_map.get(master, master)
            clock_net = pins.get("CLK")
            clock_src = self.new.driver.get(clock_net, ("<port>", clock_net))
            self.new_flops.append(inst)
            self.edits.append("eco_flop %s %s %s %s" % (tcl(inst), scan_master, tcl("eco_q_" + inst),
                                                       tcl(clock_src[0] if clock_src[0] != "<port>" else clock_src[1])))
        for key in changed:
            inst, pin = key
            net = new_sinks[key]
            if inst in self.new_flop_names:
                target = self.build(net)
                self.edits.append("eco_reconnect %s %s %s" % (tcl(inst), pin, tcl(target)))
                continue
            lay_net, driver, chain_pin = self.trace_back(inst, pin)
            if (driver is not None and len(self.lay.loads[lay_net]) == 1 and driver[0] not in self.touched
                    and not self.sn.is_boundary(net) and self.rewire(driver[0], net, 0)):
                continue
            target = self.build(net)
            self.edits.append("eco_reconnect %s %s %s" % (tcl(chain_pin[0]), chain_pin[1], tcl(target)))
            self.rewired.append(chain_pin)
        return changed

    def estimate(self):
        """Figures of the ECO from the edits alone: cells added and freed, nets touched."""
        loads = {net: set(pins) for net, pins in self.lay.loads.items()}
        touched = set()
        for line in self.edits:
            words = line.split()
            if words[0] == "eco_reconnect":
                inst, pin = words[1].strip("{}"), words[2]
                old = self.lay.insts.get(inst, (None, {}))[1].get(pin)
                if old is not None:
                    loads.get(old, set()).discard((inst, pin))
                    touched.add(old)
                touched.add(words[3].strip("{}"))
            elif words[0] in ("eco_connect", "eco_cell", "eco_flop"):
                touched.add(words[-1 if words[0] != "eco_flop" else 3].strip("{}"))
        # rewired nets also load the gates they now feed, which keeps them alive
        for line in self.edits:
            words = line.split()
            if words[0] in ("eco_reconnect", "eco_connect"):
                loads.setdefault(words[3].strip("{}"), set()).add((words[1].strip("{}"), words[2]))
        freed = set()
        while True:
            dead = []
            for name, (master, pins) in self.lay.insts.items():
                cell = self.lib.get(master)
                if name in freed or cell is None or cell["seq"] or cell["clock_gate"]:
                    continue
                outs = [n for p, n in pins.items() if p.split("[")[0] in cell["outputs"]]
                if not outs or any(cell["outputs"].get(p.split("[")[0]) is None for p in pins if p.split("[")[0] in cell["outputs"]):
                    continue
                if all(not loads.get(n) and n not in self.lay.ports for n in outs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                freed.add(name)
                for p, n in self.lay.insts[name][1].items():
                    loads.get(n, set()).discard((name, p))
                    touched.add(n)
        return len(self.new_cells) + len(self.new_flops), len(freed), len(touched)


def main():
    sys.setrecursionlimit(200000)
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--old", required=True)
    ap.add_argument("--new", required=True)
    ap.add_argument("--layout", required=True)
    ap.add_argument("--lib", nargs="+", required=True)
    ap.add_argument("--scan-map", nargs="*", default=[])
    ap.add_argument("--out", required=True)
    ap.add_argument("--summary", required=True)
    args = ap.parse_args()
    liberty = read_liberty(args.lib)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    lay = Netlist(args.layout, liberty)
    patch = Patch(old, new, lay, liberty, scan_map)
    changed = patch.run()
    with open(args.out, "w") as f:
        f.write("# generated by scripts/eco_patch.py from the released and patched synthesis netlists\n")
        f.write("# and the routed database's netlist; read by the ECO stage\n")
        for line in patch.edits:
            f.write(line + "\n")
    with open(args.summary, "w") as f:
        f.write("eco patch: %d changed sinks, %d new registers, %d copied gates, %d rewired pins\n"
                % (len(changed), len(patch.new_flops), len(patch.new_cells), len(patch.rewired)))
        for inst, pin in changed:
            f.write("changed %s/%s\n" % (inst, pin))
        for name in patch.new_flops:
            f.write("register %s\n" % name)
        added, freed, nets = patch.estimate()
        f.write("estimate: cells added %d, cells removed %d, nets touched %d\n" % (added, freed, nets))
    print(open(args.summary).read().splitlines()[0])
    print([l for l in open(args.summary).read().splitlines() if l.startswith("estimate:")][0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
