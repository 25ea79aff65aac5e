#!/bin/bash
# Scan shift simulation of a stitched evb_slice netlist in Verilator
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan_shift
netlist=""
chain_list=""
expected=8
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --chains) chain_list=$(realpath "$2"); shift 2 ;;
    --count) expected=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 --netlist FILE --chains FILE [--count CHAINS] [--seed N] [--work DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -n "$chain_list" ] && [ -f "$chain_list" ] || fail "no chain list '$chain_list'"
[[ $expected =~ ^[1-8]$ ]] || fail "chain count '$expected' is not 1 to 8"
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram; do
  [ -f "$file" ] || fail "missing $file"
done

# Chain list, as the flow reports it
# Lockup latches add no shift cycle, since each is open while its launching
# clock is low, so a chain shifts in as many cycles as it has flops.
declare -a lengths
while IFS= read -r line || [ -n "$line" ]; do
  if [[ $line =~ ^chain\ ([0-9]+):\ ([0-9]+)\ flops(,.*)?$ ]]; then
    index=${BASH_REMATCH[1]}
    [ -z "${lengths[$index]:-}" ] || fail "chain $index listed twice"
    lengths[$index]=${BASH_REMATCH[2]}
  elif [[ $line =~ ^lockup\ latches:\ [0-9]+$ ]] || [[ -z ${line// /} ]]; then
    continue
  else
    fail "unparsed line in $chain_list: $line"
  fi
done < "$chain_list"
[ ${#lengths[@]} = "$expected" ] || fail "${#lengths[@]} chains listed, $expected expected"
plusargs="+chains=$expected +seed=$seed"
for ((i = 0; i < expected; i++)); do
  [ -n "${lengths[$i]:-}" ] || fail "chain $i not listed"
  [ "${lengths[$i]}" -gt 0 ] || fail "chain $i is empty"
  plusargs="$plusargs +length$i=${lengths[$i]}"
done

# Build and shift
mkdir -p "$work"
timeout 3600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY=#1 --top-module scan_shift_tb \
  --Mdir "$work/obj" -o scan_shift_tb \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram "$netlist" "$root/tests/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
timeout 3600 "$work/obj/scan_shift_tb" $plusargs > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"

# Results
grep '^scan_shift' "$work/sim.log"
errors=$(grep -c '^scan_shift_error' "$work/sim.log")
[ "$errors" = 0 ] || fail "bench error"
grep -q "^scan_shift_done chains $expected " "$work/sim.log" || fail "no end of run in $work/sim.log"
passed=$(grep -c '^scan_shift chain [0-9]* length [0-9]* ok ' "$work/sim.log")
reported=$(grep -c '^scan_shift chain ' "$work/sim.log")
[ "$reported" = "$expected" ] || fail "$reported of $expected chains reported"
[ "$passed" = "$expected" ] || fail "$((expected - passed)) of $expected chains do not shift as listed"
echo "scan_shift: PASS ($expected chains, lengths ${lengths[*]})"
