#!/bin/bash
# Stop-restart report of evb_slice from its own bench, on the RTL and on a netlist
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/stop_restart
report=$root/build/checks/stop_restart.txt
netlist=""
logs=()
limit=64
stops=20

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --log) logs+=("$(realpath "$2")"); shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--work DIR] [--report FILE] [--log SIM_LOG ...]" >&2; exit 2 ;;
  esac
done

mkdir -p "$work" "$(dirname "$report")"
: > "$report"
status=0

fail() {
  echo "stop_restart: FAIL: $*" | tee -a "$report"
  exit 1
}

miss() {
  echo "stop_restart: MISS: $*" | tee -a "$report"
  status=1
}

# Bench build
# Kit cells come from their Liberty functions, as for the scan shift, since
# the kit's Verilog models take hours to compile with a routed netlist. Yosys
# leaves out the clock gates, whose models stand in the scan shift testbench,
# which Verilator drops as a second top. The SRAM model is copied with its
# access messages off.
build_bench() {
  local view=$1
  local sources=$2
  local obj=$work/$view
  local liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  local sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
  [ -f "$liberty" ] || fail "missing $liberty"
  [ -f "$sram" ] || fail "missing $sram"
  mkdir -p "$obj"
  if [ ! -f "$work/cells.v" ]; then
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
      > "$work/cells.log" 2>&1 || fail "no cell models from $liberty, see $work/cells.log"
  fi
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram.v"
  grep -q 'parameter VERBOSE = 0' "$work/sram.v" || fail "SRAM model messages not switched off"
  timeout 3600 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir "$obj" -o bench $bench_inc \
    "$work/cells.v" "$work/sram.v" tests/scan_shift_tb.sv $sources $bench_files \
    > "$obj.build.log" 2>&1 || fail "Verilator build of the $view failed, see $obj.build.log"
}

run_bench() {
  local view=$1
  local test=$2
  shift 2
  local log=$work/$view.$test.log
  timeout 1200 "$work/$view/bench" +test=$test "$@" +period_ns=$period > "$log" 2>&1
  logs+=("$log")
}

if [ ${#logs[@]} = 0 ]; then
  command -v verilator > /dev/null || fail "verilator not found"
  command -v yosys > /dev/null || fail "yosys not found"
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  cd "$root" || fail "no checkout at $root"
  design=$(python3 -c '
import json
d = json.load(open("design.json"))
b = d["bench"]
print(" ".join(d["files"]))
print(" ".join(b["files"]))
print(" ".join("-I" + i for i in b["inc"]))
print(b["top"])
print(d["clocks"][0]["period_ns"])
') || fail "design.json not readable"
  { read -r rtl_files; read -r bench_files; read -r bench_inc; read -r bench_top; read -r period; } <<< "$design"

  build_bench rtl "$rtl_files"
  run_bench rtl stop_restart
  run_bench rtl stop_both

  # The netlist replaces the RTL, whose packages and wrappers of kit cells
  # the bench does not need. Tap and fill instances without ports are left
  # out, and instances named like a net are renamed, since Verilator
  # refuses them.
  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    awk -f scripts/netlist_for_verilator.awk "$netlist" "$netlist" > "$work/netlist.v" \
      || fail "could not prepare $netlist"
    build_bench netlist "$work/netlist.v"
    run_bench netlist stop_restart +verilator+rand+reset+2 +verilator+seed+1
    run_bench netlist stop_both +verilator+rand+reset+2 +verilator+seed+1
  fi
fi

# Table
# One row of the bench a link, in the stop_restart run for clk_rxa, clk_rxb
# and clk_tx and in the stop_both run for the two rx clocks together.
{
  echo "evb_slice stop and restart"
  echo
  echo "Words in flight (total / largest at one stop) are those of fragments or events cut off, 32 bits"
  echo "on rx and 64 bits on tx. Restart cycles are of the link's own clock, from the lock rising to the"
  echo "first word, with the number of restarts measured. Late is the most fragments of one source lost"
  echo "as late in one restart."
} >> "$report"

for log in "${logs[@]}"; do
  [ -f "$log" ] || fail "no bench log $log"
  {
    echo
    echo "log: $log"
    printf '%-16s %5s %5s %5s %15s %9s %19s %10s %9s %5s\n' link stops mid idle 'in flight' 'lost/dup' \
      'restart worst/mean' incomplete abandoned late
    awk '$1 == "stop_restart_row" {
      for (i = 3; i < NF; i += 2) v[$i] = $(i + 1)
      printf "%-16s %5d %5d %5d %8d / %-4d %9d %8d / %-4s (%2d) %10d %9d %5s\n", $2, v["stops"], v["mid_event"],
        v["idle"], v["flight_total"], v["flight_max"], v["lost_words"], v["restart_worst"], v["restart_mean"],
        v["restart_count"], v["incomplete"], v["abandoned"], ($2 ~ /\+/) ? v["late_max"] : "-"
    }' "$log"
  } >> "$report"

  last=$(grep -v '^- \|^$\|Verilog \$finish' "$log" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || miss "$log ends with '$last'"
  grep -q '^BENCH FAIL' "$log" && miss "$log: $(grep -m 1 '^BENCH FAIL' "$log")"

  rows=$(grep -c '^stop_restart_row ' "$log")
  [ "$rows" -gt 0 ] || miss "$log has no stop_restart_row"
  while read -r _ link rest; do
    declare -A v=()
    set -- $rest
    while [ $# -ge 2 ]; do v[$1]=$2; shift 2; done
    for key in stops mid_event idle lost_words restart_worst restart_count; do
      [[ ${v[$key]:-} =~ ^[0-9]+$ ]] || { miss "$link: no $key figure"; continue 2; }
    done
    [ "${v[lost_words]}" = 0 ] || miss "$link: ${v[lost_words]} words lost or duplicated in other domains"
    [ "${v[restart_worst]}" -le $limit ] || miss "$link: first word ${v[restart_worst]} cycles after a restart, limit $limit"
    [ "${v[restart_count]}" -gt 0 ] || miss "$link: no restart measured"
    if [[ $link != *+* ]]; then
      [ "${v[stops]}" = $stops ] || miss "$link: ${v[stops]} stops, $stops required"
      [ "${v[mid_event]}" -gt 0 ] && [ "${v[idle]}" -gt 0 ] || miss "$link: stops not both mid-event and idle"
    fi
    unset v
  done < <(grep '^stop_restart_row ' "$log")
done

if [ $status = 0 ]; then
  echo "stop_restart: PASS (${#logs[@]} runs)" | tee -a "$report"
else
  echo "stop_restart: FAIL" | tee -a "$report"
fi
exit $status
