#!/usr/bin/env bash
# ===========================================================================
# run.sh -- SDRAM and ADC models, word port, capture units
# ===========================================================================
# usage: tb/unit/spec_capture/run.sh OUTDIR
set -euo pipefail

out=$1
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
models="$repo/tb/models"
status=0

for tool in verilator iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done
for file in tb/models/sdram_model.sv tb/models/tb_sdram_model.sv tb/models/adc_model.sv \
            tb/models/tb_adc_model.sv; do
  [ -f "$repo/$file" ] || { echo "run.sh: $file missing" >&2; exit 2; }
done

# Model self-test, every check fires once
run="$out/sdram_model"
mkdir -p "$run"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module tb_sdram_model \
  -Mdir "$run/obj" "$models/sdram_model.sv" "$models/tb_sdram_model.sv" \
  > "$run/verilator.log" 2>&1 || { tail -n 30 "$run/verilator.log" >&2; exit 1; }
timeout 120 "$run/obj/Vtb_sdram_model" +verilator+error+limit+1000 > "$run/sim.log" 2>&1 || true
grep '^tb_sdram_model:' "$run/sim.log"
grep -q "^tb_sdram_model: PASS" "$run/sim.log"

# The same in four-state simulation, where the read window drives X
iverilog -g2012 -o "$run/selftest.vvp" "$models/sdram_model.sv" "$models/tb_sdram_model.sv" \
  > "$run/iverilog.log" 2>&1 || { tail -n 30 "$run/iverilog.log" >&2; exit 1; }
timeout 120 vvp -n "$run/selftest.vvp" > "$run/sim_4state.log" 2>&1 || true
grep -q "^tb_sdram_model: PASS" "$run/sim_4state.log" \
  || { grep '^tb_sdram_model:' "$run/sim_4state.log" | head -20 >&2; exit 1; }

# ADC model: lock, phase, data window, sample file; a wrong phase must fail
run="$out/adc_model"
mkdir -p "$run"
printf '1 0 0\n2047 -5 1\n-2048 100 2\n-1 7 3\n# comment\n42 -300\n' > "$run/samples.txt"
for expected in 3.0 5.0; do
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module tb_adc_model \
    -GEXPECTED_PHASE="$expected" -GSAMPLE_FILE="\"$run/samples.txt\"" -Mdir "$run/obj$expected" \
    "$models/adc_model.sv" "$models/tb_adc_model.sv" \
    > "$run/verilator$expected.log" 2>&1 || { tail -n 30 "$run/verilator$expected.log" >&2; exit 1; }
  timeout 60 "$run/obj$expected/Vtb_adc_model" > "$run/sim$expected.log" 2>&1 || true
done
grep '^tb_adc_model:' "$run/sim3.0.log"
grep -q "^tb_adc_model: PASS" "$run/sim3.0.log"
grep -q "^tb_adc_model: FAIL" "$run/sim5.0.log" \
  || { echo "run.sh: the ADC model test passed with a wrong phase" >&2; exit 1; }

# SDRAM controller and readback from the word port
rtl_word_port=(rtl/control/control_pkg.sv rtl/capture/sdram_controller.sv rtl/capture/capture_readback.sv
               sim/ecp5/ofs1p3dx.sv sim/ecp5/ifs1p3dx.sv sim/ecp5/bb.sv sim/ecp5/oddrx1f.sv)
for file in "${rtl_word_port[@]}"; do
  [ -f "$repo/$file" ] || { echo "run.sh: $file missing" >&2; exit 2; }
done
run="$out/word_port"
mkdir -p "$run"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_word_port -Mdir "$run/obj" "${rtl_word_port[@]/#/$repo/}" \
  "$models/sdram_model.sv" "$models/sdram_board.sv" "$here/tb_word_port.sv" \
  > "$run/verilator.log" 2>&1 || { tail -n 30 "$run/verilator.log" >&2; exit 1; }

# Nominal board delays, then the clock-out corners of Section 14
for run_case in "stream" "readback" "mixed" "reset" \
                "stream +clock_out=3.0 +command_out=4.5" "stream +clock_out=4.5 +command_out=3.0" \
                "mixed +clock_out=3.0 +command_out=4.5" "mixed +clock_out=4.5 +command_out=3.0"; do
  read -r name options <<< "$run_case"
  log="$run/$(echo "$run_case" | tr ' +=' '_..').log"
  # shellcheck disable=SC2086
  timeout 600 "$run/obj/Vtb_word_port" +case="$name" $options +verilator+error+limit+100 > "$log" 2>&1 || true
  grep -h '^tb_word_port: \(write efficiency\|refresh gap\|[0-9]* requests\|ready \)' "$log" || true
  if grep -q "^tb_word_port: PASS $name" "$log" && ! grep -q '%Error' "$log"; then
    echo "word port: $run_case passed"
  else
    echo "word port: $run_case FAILED ($log)"
    grep -h 'MISMATCH\|%Error' "$log" | head -n 8 || true
    status=1
  fi
done

# With the SDRAM clock in phase with clk_bus the commands arrive on the
# device edge, and the run must fail
log="$run/bad_phase.log"
timeout 600 "$run/obj/Vtb_word_port" +case=mixed +sdram_phase=0.0 +verilator+error+limit+100 > "$log" 2>&1 || true
if grep -q "^tb_word_port: FAIL mixed" "$log"; then
  echo "word port: mixed with the SDRAM clock in phase failed, as it must"
else
  echo "run.sh: the word-port test passed with the SDRAM clock in phase" >&2
  status=1
fi

# Capture units with the SDRAM and the ADC, from the registers
rtl_capture=(rtl/common/dpd_pkg.sv rtl/control/control_pkg.sv rtl/common/cdc_handshake.sv
             rtl/control/sample_grid.sv rtl/capture/obs_frontend.sv rtl/capture/capture_core.sv
             rtl/capture/capture_buffer.sv rtl/capture/capture_control.sv rtl/capture/capture_writer.sv
             rtl/capture/capture_readback.sv rtl/capture/sdram_controller.sv rtl/datapath/predistorter_mult.sv
             sim/ecp5/ofs1p3dx.sv sim/ecp5/ifs1p3dx.sv sim/ecp5/bb.sv sim/ecp5/oddrx1f.sv
             sim/ecp5/dp16kd.sv sim/ecp5/mult18x18d.sv)
for file in "${rtl_capture[@]}"; do
  [ -f "$repo/$file" ] || { echo "run.sh: $file missing" >&2; exit 2; }
done
run="$out/capture"
mkdir -p "$run"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_capture -Mdir "$run/obj" "${rtl_capture[@]/#/$repo/}" \
  "$models/sdram_model.sv" "$models/sdram_board.sv" "$models/adc_model.sv" "$here/tb_capture.sv" \
  > "$run/verilator.log" 2>&1 || { tail -n 30 "$run/verilator.log" >&2; exit 1; }

capture_cases=(sources delays pretrigger overflow dr4 dr14 correction phase_slip refusals
               startup reset_obs reset_core reset_sdram reset_bus)
for name in "${capture_cases[@]}"; do
  ( timeout 900 "$run/obj/Vtb_capture" +case="$name" +verilator+error+limit+100 > "$run/$name.log" 2>&1 || true ) &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n || true; done
done
wait
for name in "${capture_cases[@]}"; do
  grep -h '^tb_capture: [A-Za-z0-9 -]*\(reset\|DR-\|overflow after\)' "$run/$name.log" || true
  # An assertion of the RTL fails the case as well
  if grep -q "^tb_capture: PASS $name" "$run/$name.log" && ! grep -q '%Error' "$run/$name.log"; then
    echo "capture: $name passed"
  else
    echo "capture: $name FAILED ($run/$name.log)"
    grep -h 'MISMATCH\|%Error' "$run/$name.log" | head -n 8 || true
    status=1
  fi
done

# One bit flipped in a stored record must fail
timeout 600 "$run/obj/Vtb_capture" +case=sources +corrupt_record=77 > "$run/sources_corrupt.log" 2>&1 || true
if grep -q "^tb_capture: FAIL sources" "$run/sources_corrupt.log"; then
  echo "capture: sources with a damaged record failed, as it must"
else
  echo "run.sh: the capture check passed with a damaged record" >&2
  status=1
fi
[ "$status" = 0 ]
