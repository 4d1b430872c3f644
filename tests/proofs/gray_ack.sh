#!/bin/sh
# The epoch acknowledgement changes in at most one bit at every flash edge while the link
# is up, checked on the whole link from power-on with core_clk at 800 MHz and flash_clk at
# 200 MHz. The engine's own proof in gray_counts.sh holds only while the synchronized
# epoch equals the acknowledgement or leads it by one, and this check decides whether the
# link keeps to that. A copy whose acknowledgement is loaded in binary must be refuted too.
# The lookup side, the PHY and the resets are narrowed as gray_link.sv describes, so a
# pass here would hold for that setting only. PROOF_CLOCKS names another clock harness,
# such as gray_link_clocks_900.v for the 900 MHz grade, whose trace is printed by step.
#
# Edges with the link down are left out. The flash side clears its half first and then
# waits, with flash_up 0, for the core to clear its own half. In release 1.0 its
# acknowledgement follows the core's stale epoch meanwhile and jumps there by design; the
# core does not use it until the link is up again.
#
# The check fails on release 1.0's RTL. A demand miss cancels while a speculative entry
# exists, and an invalidate cancels again a core cycle or two later, within one flash
# period. The flash side samples the epoch going from e to e + 2, and the idle engine
# acknowledges e + 2 at one edge, which changes two bits. The trace is kept as trace.vcd
# and printed in short. Release 1.1 steps the acknowledgement one count an edge and holds
# it while the link is down, and the check passes there.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/proofs/gray_ack}
mkdir -p "$out"
cd "$out"
export TMPDIR=/tmp

rtl=${PROOF_RTL:-$root/rtl}
proofs=$root/tests/proofs
start=$(date +%s)

python3 - "$rtl/ospi_flash_engine.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "ack_gray <= ack_next ^ (ack_next >> 1);"
assert text.count(old) == 1, "the acknowledgement encoder has changed"
open("engine_binary.sv", "w").write(text.replace(old, "ack_gray <= ack_next;"))
PY

for run in design binary; do
  engine=$rtl/ospi_flash_engine.sv
  [ $run = binary ] && engine=$out/engine_binary.sv
  # release 1.1's link has a chip-select high time port
  defines=
  grep -q flash_cs_high $rtl/ospi_link.sv && defines="-D CS_HIGH_PORT"
  grep -q flash_load_wait $rtl/ospi_link.sv && defines="$defines -D LOAD_WAIT_PORT"
  cat > $run.ys <<YS
read_slang $rtl/ospi_pkg.sv $root/sim/ICGx2_ASAP7_75t_L.v $rtl/ospi_clock_gate.sv $rtl/ospi_sync.sv \
  $rtl/ospi_gray_sync.sv $rtl/ospi_link_reset.sv $rtl/ospi_tracker.sv $rtl/ospi_tracker_bank.sv \
  $rtl/ospi_fetch.sv $rtl/ospi_cmd_fifo.sv $engine $rtl/ospi_link.sv \
  $proofs/gray_steps.sv $proofs/gray_link.sv $defines --top gray_link_check
read_verilog -formal $proofs/${PROOF_CLOCKS:-gray_link_clocks.v}
hierarchy -top gray_link_clocks
proc
flatten
opt_clean
clk2fflogic
opt -fast
techmap
opt -fast
setundef -anyseq
aigmap
opt_clean
write_rtlil $run.il
write_aiger -zinit -ywmap $run.ywa $run.aig
YS
  yosys -q -l $run.log $run.ys > /dev/null 2>&1 \
    || { echo "gray ack: FAIL, yosys stopped, see $out/$run.log"; exit 1; }
done

# a counterexample within 80 core cycles of power-on, else a proof
rm -f design.aiw binary.aiw
for run in design binary; do
  result=$(yosys-abc -c "read_aiger $run.aig; bmc3 -F 160 -T 300; write_cex -a $run.aiw" | grep -E 'asserted|No output' | tail -1)
  case "$result" in
    *"was asserted"*) ;;
    *) result=$(yosys-abc -c "read_aiger $run.aig; pdr -T 300" | tail -1);;
  esac
  echo "gray ack: $run: $result"
  eval "${run}_result=\"\$result\""
done

if [ -s design.aiw ]; then
  yosys-witness aiw2yw design.aiw design.ywa trace.yw > /dev/null
  yosys -q -p "read_rtlil design.il; sim -hdlname -r trace.yw -scope gray_link_clocks -vcd trace.vcd" > /dev/null
  python3 - trace.vcd <<'PY'
import os
import sys

# values of the named signals at every step, one step a core half period (0.625 ns)
names = {
    "core": "u_check.core_clk", "flash": "u_check.flash_clk", "up": "u_check.flash_ready",
    "miss": "u_check.miss_valid", "demand": "u_check.miss_demand",
    "invalidate": "u_check.invalidate_req", "cancel": "u_check.u_link.u_fetch.cancel",
    "epoch": "u_check.u_link.u_fetch.epoch", "epoch_gray": "u_check.u_link.epoch_gray",
    "flash_epoch": "u_check.u_link.epoch_bin", "gate": "u_check.u_link.engine_gclk",
    "state": "u_check.u_link.u_engine.state", "ack": "u_check.u_link.u_engine.ack",
    "ack_gray": "u_check.u_link.ack_gray", "bad": "bad",
}
wanted = {"gray_link_clocks." + path: key for key, path in names.items()}
codes, scope, values, rows, time = {}, [], {}, [], None
for line in open(sys.argv[1]):
    word = line.split()
    if not word:
        continue
    if word[0] == "$scope":
        scope.append(word[2])
    elif word[0] == "$upscope":
        scope.pop()
    elif word[0] == "$var":
        path = ".".join(scope + [word[4]])
        if path in wanted:
            codes.setdefault(word[3], []).append(wanted[path])
    elif word[0].startswith("#"):
        if time is not None:
            rows.append((time, dict(values)))
        time = int(word[0][1:])
    elif word[0][0] in "01xz" and len(word) == 1:
        for key in codes.get(word[0][1:], []):
            values[key] = word[0][0]
    elif word[0][0] == "b":
        for key in codes.get(word[1], []):
            values[key] = word[0][1:]
rows.append((time, dict(values)))

def number(row, key):
    return int(row.get(key, "0"), 2)

step_ns = 0.625 if os.environ.get("PROOF_CLOCKS", "gray_link_clocks.v") == "gray_link_clocks.v" else None
columns = ["ns" if step_ns else "step", "core", "flash", "up", "demand", "probe", "inval", "cancel", "epoch",
           "epoch_gray", "flash_epoch", "engine", "ack", "ack_gray", "bad"]
print("  ".join(f"{c:>7}" for c in columns))
last = max(i for i, (t, row) in enumerate(rows) if row.get("bad") == "1")
previous = None
for t, row in rows[max(0, last - 44):last + 1]:
    core = row.get("core") == "1" and (previous is None or previous.get("core") == "0")
    flash = row.get("flash") == "1" and (previous is None or previous.get("flash") == "0")
    previous = row
    if not (core or flash):
        continue
    miss = row.get("miss") == "1"
    cells = [f"{t / 10 * step_ns:.2f}" if step_ns else str(t // 10), "^" if core else "", "^" if flash else "", row.get("up"),
             "1" if miss and row.get("demand") == "1" else "0",
             "1" if miss and row.get("demand") == "0" else "0", row.get("invalidate"),
             row.get("cancel"), number(row, "epoch"), row.get("epoch_gray"),
             number(row, "flash_epoch"), number(row, "state"), number(row, "ack"),
             row.get("ack_gray"), row.get("bad")]
    print("  ".join(f"{str(c):>7}" for c in cells))
PY
fi

echo "gray ack: $(($(date +%s) - start)) s"
case "$binary_result" in
  *"was asserted"*) ;;
  *) echo "gray ack: FAIL, the binary copy was not refuted"; exit 1;;
esac
case "$design_result" in
  *"Property proved"*) echo "gray ack: PASS";;
  *"was asserted"*) echo "gray ack: FAIL, the acknowledgement changes two bits in one edge, see $out/trace.vcd"; exit 1;;
  *) echo "gray ack: FAIL, undecided"; exit 1;;
esac
