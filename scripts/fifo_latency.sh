#!/bin/bash
# FIFO-to-FIFO latency of evb_slice in core cycles, from its own Verilator bench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/fifo_latency
limit=12
log=""

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --log) log=$(realpath "$2"); shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--limit CYCLES] [--log SIM_LOG]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "fifo_latency: FAIL: $*"
  exit 1
}

[[ $limit =~ ^[0-9]+$ ]] || fail "limit '$limit' is not a cycle count"

# Simulation, unless a log of an earlier run is given
if [ -z "$log" ]; then
  command -v verilator > /dev/null || fail "verilator not found"
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
  for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram; do
    [ -f "$file" ] || fail "missing $file"
  done

  mkdir -p "$work"
  cd "$root" || fail "no checkout at $root"
  rtl_files="rtl/evb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/evb_pkg.sv$' | tr '\n' ' ')"
  timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY=#1 --top-module fifo_latency_tb \
    --Mdir "$work/obj" -o fifo_latency_tb \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram $rtl_files tests/fifo_latency_tb.sv \
    > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"

  log=$work/sim.log
  timeout 1200 "$work/obj/fifo_latency_tb" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "simulation exited with $status, see $log"
fi
[ -f "$log" ] || fail "no simulation log $log"

# Results
grep '^fifo_latency \|^fifo_latency_error\|^fifo_latency_events\|^fifo_to_fifo_cycles' "$log"
errors=$(grep -c '^fifo_latency_error' "$log")
[ "$errors" = 0 ] || fail "$errors errors in the run"
summary=$(grep '^fifo_latency_events ' "$log")
[[ $summary =~ ^fifo_latency_events\ sent\ ([0-9]+)\ measured\ ([0-9]+)\ errors\ 0$ ]] \
  || fail "no event summary in $log"
sent=${BASH_REMATCH[1]}
measured=${BASH_REMATCH[2]}
[ "$sent" -gt 0 ] && [ "$measured" = "$sent" ] || fail "$measured of $sent events measured"
listed=$(grep -c '^fifo_latency event ' "$log")
[ "$listed" = "$sent" ] || fail "$listed of $sent events listed"
result=$(grep '^fifo_to_fifo_cycles ' "$log")
[[ $result =~ ^fifo_to_fifo_cycles\ ([0-9]+)$ ]] || fail "no fifo_to_fifo_cycles figure in $log"
cycles=${BASH_REMATCH[1]}
[ "$cycles" -le "$limit" ] || fail "fifo_to_fifo_cycles $cycles above the limit of $limit"
echo "fifo_latency: PASS (fifo_to_fifo_cycles $cycles, limit $limit, $measured events)"
