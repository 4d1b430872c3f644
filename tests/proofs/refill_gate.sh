#!/bin/sh
# Forcing the refill clock gate open (its enable stuck at 1) changes no output of
# ospi_refill, from a start of zeros and for every input sequence in which walk_grant is
# walk_req & ~blocked, as ospi_lookup drives it. The gated flops are modelled as flops with
# an enable on the free clock, since the gate passes an edge exactly when its enable was 1
# before it. A miter whose enable lacks walk_busy must be refuted, to show the proof can fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/proofs/refill_gate}
rtl=${PROOF_RTL:-$root/rtl}
mkdir -p "$out"
cd "$out"
export TMPDIR=/tmp

python3 - "$rtl" <<'PY'
import sys
rtl = sys.argv[1]
s = open(f"{rtl}/ospi_refill.sv").read()
s = s.replace("always_ff @(posedge gclk) begin", "always_ff @(posedge clk) if (gate_en) begin")
s = s.replace("module ospi_refill", "module refill_enabled", 1)
s = s.replace("  input  logic               gclk,\n", "  input  logic               gate_en,\n", 1)
assert "gclk" not in s, "ospi_refill.sv no longer has the expected gated clock"
open("refill_enabled.sv", "w").write(s)
PY
cp "$root/tests/proofs/refill_gate_miter.sv" miter.sv
sed 's/| walk_start | a.walk_busy;/| walk_start;/' miter.sv > miter_bad.sv
cmp -s miter.sv miter_bad.sv && { echo "refill gate proof: FAIL, the bad miter changes nothing"; exit 1; }

for name in miter miter_bad; do
  cat > $name.ys <<YS
read_slang $rtl/ospi_pkg.sv refill_enabled.sv $name.sv --top miter
hierarchy -top miter
proc
flatten
opt -fast
memory -nomap
opt
setundef -zero
async2sync
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -init -zero
write_aiger -zinit -map $name.map $name.aig
YS
  yosys -q -l $name.log $name.ys > /dev/null 2>&1
done

good=$(yosys-abc -c "read_aiger miter.aig; pdr -T 300" | tail -1)
bad=$(yosys-abc -c "read_aiger miter_bad.aig; pdr -T 300" | tail -1)
echo "refill gate proof: mutant miter: $good"
echo "refill gate proof: bad miter: $bad"
case "$good" in *"Property proved"*) ;; *) echo "refill gate proof: FAIL, not proved"; exit 1;; esac
case "$bad" in *"was asserted"*) ;; *) echo "refill gate proof: FAIL, the bad miter was not refuted"; exit 1;; esac
echo "refill gate proof: PASS"
