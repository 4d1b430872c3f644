#!/bin/sh
# Each Gray count that crosses a clock domain changes in at most one bit at an edge of its
# own clock, wrap included. pdr proves it from any state once a clear has been seen, with
# every other input and clock free, and must refute a copy of the RTL file whose count is
# loaded in binary.
#
# The edge of a clear is left out, because it returns a count to zero in one step. The
# link counts (command FIFO pointers, epoch, acknowledgement, free and completion pointers)
# are cleared only by the clear steps of the link handshake, and the two halves are not
# cleared together. The flash side clears its half in the flash cycle after it sees the
# core's request fall, and the core clears its half for eight core cycles once it sees the
# acknowledgement and the fault low. Each jump therefore reaches the other side while that
# side's link_up is 0, and these proofs do not show what that side does with it. An event
# count is cleared by a core reset alone. The APB side is not reset with it, but it stops
# counting on the valid flag, which crosses one stage ahead of the count, and the core
# counts again only after the APB side has echoed the flag low. That order is not proved
# here.
#
# In release 1.0 the acknowledgement is loaded from the synchronized epoch, so its proof
# here assumes that the epoch equals it or leads it by one at every edge outside a clear.
# gray_ack.sh checks the acknowledgement on the whole link instead, where that does not
# hold. Release 1.1 steps it one count an edge, and gray_ack.sh proves it there.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/proofs/gray_counts}
mkdir -p "$out"
cd "$out"
export TMPDIR=/tmp

rtl=${PROOF_RTL:-$root/rtl}
status=0

# check NAME TOP OUTPUT FILE OLD NEW SOURCES: prove OUTPUT of TOP never 1, then refute it
# with FILE of SOURCES rewritten from OLD to NEW
check() {
  name=$1 top=$2 output=$3 file=$4 old=$5 new=$6
  shift 6
  start=$(date +%s)
  python3 - "$rtl/$file" "${name}_bad.sv" "$old" "$new" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
assert text.count(old) == 1, f"{source} no longer holds: {old}"
open(target, "w").write(text.replace(old, new))
PY

  for run in good bad; do
    sources=
    for source in "$@"; do
      if [ $run = bad ] && [ "$source" = "$rtl/$file" ]; then
        source=$out/${name}_bad.sv
      fi
      sources="$sources $source"
    done
    cat > ${name}_$run.ys <<YS
read_slang $sources $root/tests/proofs/gray_steps.sv --top $top
hierarchy -top $top
proc
flatten
select -module $top o:* o:$output %d
delete -port
select -clear
opt_clean
clk2fflogic
opt -fast
techmap
opt -fast
setundef -anyseq
aigmap
opt_clean
write_aiger -zinit -map ${name}_$run.map ${name}_$run.aig
YS
    yosys -q -l ${name}_$run.log ${name}_$run.ys > /dev/null 2>&1 \
      || { echo "gray $name: FAIL, yosys stopped, see $out/${name}_$run.log"; status=1; return; }
  done

  good=$(yosys-abc -c "read_aiger ${name}_good.aig; pdr -T 300" | tail -1)
  bad=$(yosys-abc -c "read_aiger ${name}_bad.aig; pdr -T 300" | tail -1)
  echo "gray $name: design: $good"
  echo "gray $name: binary copy: $bad"
  case "$good" in
    *"Property proved"*) ;;
    *) echo "gray $name: FAIL, not proved"; status=1; return;;
  esac
  case "$bad" in
    *"was asserted"*) ;;
    *) echo "gray $name: FAIL, the binary copy was not refuted"; status=1; return;;
  esac
  echo "gray $name: PASS in $(($(date +%s) - start)) s"
}

fifo="$rtl/ospi_pkg.sv $rtl/ospi_sync.sv $rtl/ospi_gray_sync.sv $rtl/ospi_cmd_fifo.sv"
check fifo_write gray_fifo_steps write_bad ospi_cmd_fifo.sv \
  'write_gray <= write_next ^ (write_next >> 1);' 'write_gray <= write_next;' $fifo
check fifo_read gray_fifo_steps read_bad ospi_cmd_fifo.sv \
  'read_gray <= read_next ^ (read_next >> 1);' 'read_gray <= read_next;' $fifo

fetch="$rtl/ospi_pkg.sv $root/sim/ICGx2_ASAP7_75t_L.v $rtl/ospi_clock_gate.sv $rtl/ospi_fetch.sv"
check fetch_epoch gray_fetch_steps epoch_bad ospi_fetch.sv \
  'epoch_gray <= epoch_next ^ (epoch_next >> 1);' 'epoch_gray <= epoch_next;' $fetch
check fetch_free gray_fetch_steps free_bad ospi_fetch.sv \
  'free_gray <= free_next ^ (free_next >> 1);' 'free_gray <= free_next;' $fetch

engine="$rtl/ospi_pkg.sv $rtl/ospi_flash_engine.sv"
check engine_complete gray_engine_steps complete_bad ospi_flash_engine.sv \
  'complete_gray <= receive ^ (receive >> 1);' 'complete_gray <= receive;' $engine
check engine_ack gray_engine_steps ack_bad ospi_flash_engine.sv \
  'ack_gray <= ack_next ^ (ack_next >> 1);' 'ack_gray <= ack_next;' $engine

events="$rtl/ospi_pkg.sv $rtl/ospi_sync.sv $rtl/ospi_event_sync.sv"
check event_core gray_event_steps core_bad ospi_event_sync.sv \
  'assign core_gray_next = binary_to_gray(gray_to_binary(core_gray) + 6'"'"'d1);' \
  'assign core_gray_next = core_gray + 6'"'"'d1;' $events

if [ $status = 0 ]; then
  echo "gray counts: PASS"
else
  echo "gray counts: FAIL"
fi
exit $status
