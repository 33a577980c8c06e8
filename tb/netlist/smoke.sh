#!/usr/bin/env bash
# ===========================================================================
# smoke.sh -- top-level testbench cases on the synthesized netlist
# ===========================================================================
# usage: tb/netlist/smoke.sh OUTDIR JSON [CASE...]   (smoke when none is named)
set -euo pipefail

[ $# -ge 2 ] || { echo "usage: $0 OUTDIR JSON [CASE...]" >&2; exit 2; }
mkdir -p "$1"
out=$(cd "$1" && pwd)
json=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
top="$repo/tb/top"
case_timeout=${TB_CASE_TIMEOUT:-1800}
if [ $# -gt 0 ]; then cases=("$@"); else cases=(smoke); fi

for tool in yosys yosys-config verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "smoke.sh: $tool not found" >&2; exit 2; }
done
[ -f "$json" ] || { echo "smoke.sh: $json not found, run synthesis first" >&2; exit 2; }

# ---------------------------------------------------------------------------
# Netlist and build
# ---------------------------------------------------------------------------
# The yosys models of LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 are taken
# from common_sim.vh, not cells_sim.v, because cells_sim.v declares DP16KD
# as an empty black box. NO_INCLUDES leaves out the FD* and IO wrappers,
# which synth_ecp5 does not emit.
cells=$(yosys-config --datdir)
for file in "$cells/ecp5/common_sim.vh" "$cells/ecp5/ccu2c_sim.vh" "$cells/simcells.v"; do
  [ -f "$file" ] || { echo "smoke.sh: $file not found" >&2; exit 2; }
done

mkdir -p "$out/logs" "$out/vectors" "$out/results"
rm -f "$out"/results/*
started=$SECONDS
"$repo/flow/netlist.sh" "$json" "$out/crescent_dpd_netlist.v"
# Pads take the project's model, which Verilator accepts (see pad_model.sv)
sed -i 's/^\(  *\)TRELLIS_IO #(/\1netlist_pad #(/' "$out/crescent_dpd_netlist.v"
grep -qE "^ +TRELLIS_IO\b" "$out/crescent_dpd_netlist.v" && { echo "smoke.sh: a TRELLIS_IO was not renamed" >&2; exit 1; }

echo "smoke.sh: building tb_top on the netlist"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${NETLIST_JOBS:-3}" --top-module tb_top \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
     --x-assign fast --x-initial fast -DNO_INCLUDES -CFLAGS -O1 -I"$top" -Mdir "$out/obj" \
     "$cells/ecp5/common_sim.vh" "$cells/ecp5/ccu2c_sim.vh" "$cells/simcells.v" \
     $(ls "$repo"/sim/ecp5/*.sv | sort) "$repo/rtl/control/control_pkg.sv" \
     "$out/crescent_dpd_netlist.v" "$here/pad_model.sv" "$here/netlist_shell.sv" \
     "$top/link_bfm.sv" "$top/dac_monitor.sv" "$top/tb_top.sv" \
     "$repo/tb/models/sdram_model.sv" "$repo/tb/models/sdram_board.sv" "$repo/tb/models/adc_model.sv" \
     > "$out/logs/build.log" 2>&1; then
  tail -n 40 "$out/logs/build.log" >&2
  echo "smoke.sh: FAIL build" >&2
  exit 1
fi
echo "smoke.sh: built in $((SECONDS - started)) s"

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# The release point is calibrated on the netlist itself, as run.sh does on
# the RTL, and given to every case.
vectors_for() {
  python3 "$top/gen_vectors.py" --case "$1" --out "$2" > "$2.log" 2>&1
}

simulate() {
  local label=$1 name=$2 dir=$3
  shift 3
  timeout "$case_timeout" "$out/obj/Vtb_top" +case="$name" +vectors="$dir" "$@" \
    > "$out/logs/$label.log" 2>&1 || true
}

vectors_for calibrate "$out/vectors/calibrate" || { echo "smoke.sh: FAIL calibration vectors" >&2; exit 1; }
simulate calibrate calibrate "$out/vectors/calibrate"
release_point=$(sed -n 's/^tb_top: calibrate arrival=.* release_point=\([0-3]\)$/\1/p' \
                "$out/logs/calibrate.log" | head -n 1)
if [ -z "$release_point" ]; then
  echo "smoke.sh: FAIL calibration gave no release point, see $out/logs/calibrate.log" >&2
  tail -n 20 "$out/logs/calibrate.log" >&2 || true
  exit 1
fi
echo "smoke.sh: release point $release_point"

failed=0
for label in "${cases[@]}"; do
  name=$label
  extra=()
  case "$label" in
    dr11_dacb_phase0) name=dr11_dacb_phase; extra=(+dacb_phase=0) ;;
    dr11_dacb_phase1) name=dr11_dacb_phase; extra=(+dacb_phase=1) ;;
  esac
  dir="$out/vectors/$label"
  case_started=$SECONDS
  if ! vectors_for "$name" "$dir"; then
    result="FAIL vectors ($(tail -n 1 "$dir.log"))"
  else
    simulate "$label" "$name" "$dir" +release_point="$release_point" "${extra[@]}"
    log="$out/logs/$label.log"
    seconds=$((SECONDS - case_started))
    summary=$(grep "^tb_top: $name latency " "$log" | head -n 1 | sed "s/^tb_top: $name //" || true)
    if grep -q "^tb_top: $name PASS" "$log"; then
      result="PASS ${seconds}s $summary"
    elif grep -q "^tb_top: $name FAIL" "$log"; then
      result="FAIL ${seconds}s $summary; first error: $(grep -m 1 'tb_top: ERROR' "$log" || true)"
    else
      result="FAIL ${seconds}s no verdict (crash or time-out), see logs/$label.log"
    fi
  fi
  echo "$result" > "$out/results/$label"
  printf '%-24s %s\n' "$label" "$result"
  case "$result" in PASS*) ;; *) failed=$((failed + 1)) ;; esac
done

echo "smoke.sh: ${#cases[@]} cases on the netlist, $failed failed, $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
