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
command -v yosys > /dev/null || fail "yosys not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $liberty $sram; do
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

# Netlist for Verilator
# The final netlist lists every tap and fill cell as an instance without
# ports, several hundred thousand of them, which only slow the build, so
# they are left out. Verilator refuses an instance that has the name of a
# net, so any such instance is renamed.
mkdir -p "$work"
awk '
  NR == FNR {
    if ($1 == "wire" || $1 == "input" || $1 == "output") {
      name = $NF
      sub(/;$/, "", name)
      if (name == "") name = $(NF - 1)
      declared[name] = 1
    }
    next
  }
  $1 ~ /^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_[0-9]+$/ && $3 == "();" { dropped++; next }
  $1 ~ /^sky130_/ && ($2 in declared) {
    match($0, /^ *[^ ]+ +/)
    $0 = substr($0, 1, RLENGTH + length($2)) "_cell" substr($0, RLENGTH + length($2) + 1)
    renamed++
  }
  { print }
  END { printf "scan_shift: %d tap and fill instances left out, %d instances renamed\n", dropped, renamed > "/dev/stderr" }
' "$netlist" "$netlist" > "$work/netlist.v" || fail "could not prepare $netlist"

# Cell models
# The kit's Verilog models, with their primitives and timing checks, take
# hours to compile at this size, so the cells are modelled from the Liberty
# functions instead. Yosys leaves out the clock gates, whose model is in the
# testbench.
start=$SECONDS
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "no cell models from $liberty, see $work/cells.log"

# Build and shift
timeout 3600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  "$work/cells.v" $sram "$work/netlist.v" "$root/tests/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
built=$SECONDS
timeout 3600 "$work/obj/scan_shift_tb" $plusargs > "$work/sim.log" 2>&1
status=$?
echo "scan_shift: build $((built - start)) s, shift $((SECONDS - built)) s"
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
