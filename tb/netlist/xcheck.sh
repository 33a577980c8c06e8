#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh -- four-state run of the synthesized netlist in Icarus
# ===========================================================================
# usage: tb/netlist/xcheck.sh OUTDIR JSON
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: $0 OUTDIR JSON" >&2; exit 2; }
mkdir -p "$1"
out=$(cd "$1" && pwd)
json=$2
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
run_timeout=${XCHECK_TIMEOUT:-3600}

for tool in yosys yosys-config python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "xcheck.sh: $tool not found" >&2; exit 2; }
done
[ -f "$json" ] || { echo "xcheck.sh: $json not found, run synthesis first" >&2; exit 2; }

cells=$(yosys-config --datdir)
[ -f "$cells/simcells.v" ] || { echo "xcheck.sh: $cells/simcells.v not found" >&2; exit 2; }

# ---------------------------------------------------------------------------
# Netlist and build
# ---------------------------------------------------------------------------
# Icarus 13 is quadratic in the processes and instances of one scope and
# in its nodangle pass, so the netlist of flow/netlist.sh is not used here.
# The yosys models of LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 are
# flattened into the netlist with their internal wires purged, the result
# is split into submodules of 400 fabric cells, and ivl runs without
# nodangle. The EBR, DSP, PLL, clock and I/O cells keep the models in
# sim/ecp5. The flattened flip-flops merge both values on an unknown enable
# or reset, where the if statement of the vendor model keeps the old one,
# so this run is the more pessimistic of the two.
started=$SECONDS
yosys -q -l "$out/flatten.log" -p "
  read_json $json
  delete =LUT4 =LUT2 =TRELLIS_FF =CCU2C =TRELLIS_DPR16X4 =\$paramod*
  read_verilog -DNO_INCLUDES +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
  hierarchy -top crescent_dpd_top
  proc
  flatten -wb -noscopeinfo
  opt_clean -purge
  write_json $out/flat.json
"
python3 "$here/partition.py" "$out/flat.json" "$out/partitioned.json" --size 400
yosys -q -l "$out/partition.log" -p "
  read_json $out/partitioned.json
  memory_collect
  submod
  write_verilog -noattr $out/crescent_dpd_top.v
"
rm -f "$out/flat.json" "$out/partitioned.json"

ivl_base=$(dirname "$(readlink -f "$(command -v iverilog)")")/../lib/ivl
[ -f "$ivl_base/vvp.conf" ] || { echo "xcheck.sh: $ivl_base/vvp.conf not found" >&2; exit 2; }
mkdir -p "$out/ivl"
for file in "$ivl_base"/*; do ln -sf "$file" "$out/ivl/"; done
rm -f "$out/ivl/vvp.conf"
grep -v "^functor:nodangle" "$ivl_base/vvp.conf" > "$out/ivl/vvp.conf"

# Icarus gives a file without a time unit 1 s, and ehxplll.sv has none,
# so the PLL model rounds its edge delays to zero and loops at one time
# step until vvp runs out of memory. The unit is set ahead of every file,
# as the --timescale option of Verilator does for the testbench.
echo '`timescale 1ns/1ps' > "$out/timescale.v"

if ! iverilog -B "$out/ivl" -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "$out/timescale.v" "$cells/simcells.v" \
     $(ls "$repo"/sim/ecp5/*.sv | sort) "$out/crescent_dpd_top.v" "$here/xcheck_tb.sv" \
     > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log" >&2
  echo "xcheck.sh: FAIL build" >&2
  exit 1
fi
echo "xcheck.sh: built in $((SECONDS - started)) s"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# vvp is held to XCHECK_MEMORY_KB so that a runaway run fails instead of
# taking the memory of other jobs. The second run drives one PA alarm input
# to X after reset, so the check must report pa_en.
memory_kb=${XCHECK_MEMORY_KB:-8000000}
( ulimit -v "$memory_kb"; timeout "$run_timeout" vvp -n "$out/xcheck.vvp" ) > "$out/xcheck.log" 2>&1 || true
( ulimit -v "$memory_kb"; timeout "$run_timeout" vvp -n "$out/xcheck.vvp" +bad_input ) \
  > "$out/xcheck_bad_input.log" 2>&1 || true

grep -E "^xcheck_tb: (reset|end) " "$out/xcheck.log" || true
grep -E "^xcheck_tb: (ID|STATUS|DAC resets|[0-9]+ samples)" "$out/xcheck.log" || true

failed=0
if grep -q "^xcheck_tb: PASS" "$out/xcheck.log"; then
  echo "xcheck.sh: clean netlist PASS"
else
  grep "ERROR" "$out/xcheck.log" | head -n 20 || true
  echo "xcheck.sh: FAIL clean netlist, see $out/xcheck.log"
  failed=1
fi
if grep -q "^xcheck_tb: FAIL" "$out/xcheck_bad_input.log" \
   && grep -q "^xcheck_tb: ERROR pa_en unknown" "$out/xcheck_bad_input.log"; then
  echo "xcheck.sh: bad input reported ($(grep -m 1 '^xcheck_tb: ERROR pa_en' "$out/xcheck_bad_input.log"))"
else
  echo "xcheck.sh: FAIL the X on pa_alarm_n[3] was not reported, see $out/xcheck_bad_input.log"
  failed=1
fi

echo "xcheck.sh: $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
