#!/bin/bash
# Four-state reset check of evb_slice in Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/four_state
patch_file=""

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    *) echo "usage: $0 [--work DIR] [--patch FILE]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "four_state: FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $cells/sky130_fd_sc_hd__blackbox.v $sram; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
cd "$work" || fail "no work folder $work"

# RTL copy, with the patch of a bad case applied
cp -r "$root/rtl" rtl
if [ -n "$patch_file" ]; then
  patch -p1 --forward --no-backup-if-mismatch < "$patch_file" > patch.log 2>&1 \
    || fail "patch $patch_file does not apply, see $work/patch.log"
fi

# SRAM model copy
# The kit's model uses mem before declaring it, which Icarus rejects, so the
# declaration moves up behind the ports.
awk '/^reg \[DATA_WIDTH-1:0\] +mem / { next }
     { print }
     /^ *output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
  "$sram" > sram_model.v
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' sram_model.v)" = 1 ] || fail "mem declaration not moved in the SRAM model"
sed -i '1i `timescale 1ns/1ps' sram_model.v

# Icarus cannot elaborate the RTL (packed struct arrays indexed by loop
# variables in out_port), so Yosys converts it to a flat Verilog netlist of
# processes first. Kit cells and the SRAM stay black boxes, so their own models
# are simulated.
rtl_files="rtl/evb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/evb_pkg.sv$' | tr '\n' ' ')"
timeout 600 yosys -q -l convert.log -p "
  read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
  read_verilog -lib sram_model.v
  read_slang $rtl_files
  hierarchy -top evb_slice
  proc
  bwmuxmap
  write_verilog -noattr evb_slice_rtl.v
" > /dev/null 2>&1 || fail "Yosys conversion failed, see $work/convert.log"
sed -i '1i `timescale 1ns/1ps' evb_slice_rtl.v

# Simulation
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o four_state.vvp \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v sram_model.v evb_slice_rtl.v \
  "$root/tests/four_state_tb.v" > compile.log 2>&1 || fail "iverilog failed, see $work/compile.log"
timeout 1200 vvp -n four_state.vvp > sim.log 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/sim.log"

# Results
grep '^four_state ' sim.log
grep -q '^four_state_done ' sim.log || fail "no end of run in sim.log"
expected=15
checked=$(grep -c '^four_state [a-z0-9_]* \(ok\|unknown\) ' sim.log)
[ "$checked" = $expected ] || fail "$checked of $expected outputs reported"
samples=$(awk '/^four_state_done/ { print $3 }' sim.log)
[ "${samples:-0}" -gt 100 ] || fail "only ${samples:-0} samples taken"
misses=$(grep -c '^four_state [a-z0-9_]* unknown ' sim.log)
[ "$misses" = 0 ] || fail "$misses outputs unknown after reset"
echo "four_state: PASS ($checked outputs, $samples clock edges)"
