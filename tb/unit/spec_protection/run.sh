#!/usr/bin/env bash
# ===========================================================================
# run.sh -- power monitors and PA protection
# ===========================================================================
# usage: tb/unit/spec_protection/run.sh OUTDIR
set -euo pipefail

out=$1
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)

for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done
sources=(rtl/common/dpd_pkg.sv rtl/control/control_pkg.sv rtl/common/cdc_handshake.sv
         rtl/protection/power_monitor.sv rtl/protection/pa_protection.sv
         rtl/protection/protection_registers.sv rtl/top/reset_synchronizer.sv
         rtl/datapath/predistorter_mult.sv sim/ecp5/mult18x18d.sv)
for file in "${sources[@]}"; do
  [ -f "$repo/$file" ] || { echo "run.sh: $file missing" >&2; exit 2; }
done
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_protection -Mdir "$out/obj" "${sources[@]/#/$repo/}" "$here/tb_protection.sv" \
  > "$out/verilator.log" 2>&1 || { tail -n 30 "$out/verilator.log" >&2; exit 1; }

status=0
for name in power alarm overpower irq power_resets bracket; do
  timeout 600 "$out/obj/Vtb_protection" +case="$name" +verilator+error+limit+100 > "$out/$name.log" 2>&1 || true
  grep -h '^tb_protection: [a-z].* in [0-9]* core cycles' "$out/$name.log" || true
  if grep -q "^tb_protection: PASS $name" "$out/$name.log" && ! grep -q '%Error' "$out/$name.log"; then
    echo "protection: $name passed"
  else
    echo "protection: $name FAILED ($out/$name.log)"
    grep -h 'MISMATCH\|%Error' "$out/$name.log" | head -n 8 || true
    status=1
  fi
done
[ "$status" = 0 ] || exit 1

# A reference one off in one peak must fail
timeout 600 "$out/obj/Vtb_protection" +case=power +corrupt_reference > "$out/power_corrupt.log" 2>&1 || true
grep -q "^tb_protection: FAIL power" "$out/power_corrupt.log" \
  || { echo "run.sh: the power check passed against a wrong reference" >&2; exit 1; }
echo "protection: power against a wrong reference failed, as it must"

# A result that moves with POWER_COUNT unchanged must trip the bracket assertion
timeout 600 "$out/obj/Vtb_protection" +case=bracket +moving_result > "$out/bracket_moving.log" 2>&1 || true
grep -q "power result read across a window end" "$out/bracket_moving.log" \
  || { echo "run.sh: the bracket assertion passed a result that moved without its count" >&2; exit 1; }
echo "protection: bracket with a moving result tripped the assertion, as it must"
