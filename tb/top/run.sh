#!/usr/bin/env bash
# ===========================================================================
# run.sh -- top-level testbench build and cases
# ===========================================================================
# usage: tb/top/run.sh OUTDIR [CASE...]   (all cases when none is named)
set -euo pipefail

[ $# -ge 1 ] || { echo "usage: $0 OUTDIR [CASE...]" >&2; exit 2; }
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
jobs=${TB_JOBS:-3}
case_timeout=${TB_CASE_TIMEOUT:-300}

# Synchronizer model: a window of zero leaves every crossing exact except
# in the cases that set their own. The seed is always passed, because
# Verilator otherwise draws one from the system and a run cannot be repeated.
sync_window=${SYNC_WINDOW_NS:-0}
sync_seed=${SYNC_SEED:-1}
if ! [[ $sync_window =~ ^[0-9]+(\.[0-9]+)?$ ]] || ! [[ $sync_seed =~ ^[1-9][0-9]*$ ]]; then
  echo "run.sh: SYNC_WINDOW_NS must be a number of ns and SYNC_SEED a positive integer" >&2
  exit 2
fi

# dr1_relock runs for about three minutes, so it starts first
all_cases=(
  dr1_relock smoke short_frames stalls crc_errors link_loss_and_return
  reset_core reset_link reset_bus reset_obs drifting_link_clock reference_dropout
  dr2_swap_boundary dr5_mute_time dr7_reset_around_swap dr8_link_clock_stop
  dr9_mark_flip dr11_dacb_phase0 dr11_dacb_phase1 dr13_qspi_read
  swap_correction_set cross_terms release_point_constant latency_fault arrival_one_cycle
  partial_update writes_after_swap
  swap_write_refused swap_write_then_arm swap_core_reset_after_flip swap_bus_reset_while_armed
  swap_bus_reset_during_drain swap_bus_reset_during_copy swap_core_held_in_reset
  swap_core_reset_during_drain swap_stale_ack_after_core_reset swap_arm_after_bus_reset
  swap_core_reset_while_armed swap_back_to_back swap_under_traffic swap_link_down
  core_clock_stop release_point_at_reset lane_delay four_crc_errors frame_length_short
  fault_before_release adc_clock_stop qspi_unknown_command qspi_select_in_reset unmapped_reads
  checker_self_test
  capture_antennas capture_delays capture_pretrigger capture_overflow capture_triggers capture_dr4 capture_reset_obs capture_reset_bus capture_reset_sdram protection_alarm protection_overpower protection_overpower_rephase
  arrival_three_cycles latency_fault_core_reset arrival_uncertain crossing_tear frame_length_tear core_clock_stop_turns
  ref_stop_lock_held marker_window divider_core_phase0 divider_core_phase1 divider_link_phase0 divider_link_phase1
  gearbox_relock gearbox_link_restart
  reset_access_core reset_access_link reset_access_obs reset_access_sdram reset_access_bus
  link_reset_faults latency_pins
)
if [ $# -gt 0 ]; then cases=("$@"); else cases=("${all_cases[@]}"); fi

# long_capture runs only when named, with its length in simulated us
long_us=${TB_LONG_US:-}
for label in "${cases[@]}"; do
  if [ "$label" = long_capture ] && ! [[ $long_us =~ ^[0-9]+$ ]]; then
    echo "run.sh: long_capture needs TB_LONG_US, the capture length in us" >&2
    exit 2
  fi
done

[ -f "$here/known_failures.txt" ] || { echo "run.sh: $here/known_failures.txt is missing" >&2; exit 2; }
if awk -F '\t' '!/^#/ && NF > 0 && (NF != 3 || $2 == "")' "$here/known_failures.txt" | grep -q .; then
  echo "run.sh: known_failures.txt needs case, signature and cause on each line, tab-separated" >&2
  exit 2
fi
for tool in verilator python3 timeout make; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 2; }
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
rtl=("$repo/rtl/common/dpd_pkg.sv")
while IFS= read -r file; do
  [ "$file" = "$repo/rtl/common/dpd_pkg.sv" ] || rtl+=("$file")
done < <(ls "$repo"/rtl/*/*.sv | sort)
prims=($(ls "$repo"/sim/ecp5/*.sv | sort))
[ -f "$repo/rtl/top/crescent_dpd_top.sv" ] || { echo "run.sh: rtl/top/crescent_dpd_top.sv is missing" >&2; exit 1; }

mkdir -p "$out/logs" "$out/vectors" "$out/results"
rm -f "$out"/results/*
started=$SECONDS
echo "run.sh: building tb_top"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --top-module tb_top \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD +define+SYNC_MODEL \
     --x-assign fast --x-initial fast -CFLAGS -O2 -I"$here" -Mdir "$out/obj" \
     "${rtl[@]}" "${prims[@]}" "$here/link_bfm.sv" "$here/dac_monitor.sv" "$here/tb_top.sv" \
     "$repo/tb/models/sdram_model.sv" "$repo/tb/models/sdram_board.sv" "$repo/tb/models/adc_model.sv" \
     > "$out/logs/build.log" 2>&1; then
  tail -n 40 "$out/logs/build.log" >&2
  echo "run.sh: FAIL build" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# Each case runs alone in its own process. The release point is calibrated
# once, the way the host calibrates it for a board type, and given to all.

vectors_for() {
  local name=$1 dir=$2 corrupt=${3:-}
  if [ -n "$corrupt" ]; then
    python3 "$here/gen_vectors.py" --case "$name" --out "$dir" --corrupt "$corrupt"
  else
    python3 "$here/gen_vectors.py" --case "$name" --out "$dir"
  fi > "$dir.log" 2>&1
}

simulate() {
  local label=$1 name=$2 dir=$3 limit=$case_timeout
  shift 3
  [ "$label" != dr1_relock ] || limit=$((2 * case_timeout))
  timeout "$limit" "$out/obj/Vtb_top" +case="$name" +vectors="$dir" "$@" \
    +sync_window_ns="$sync_window" +verilator+seed+"$sync_seed" > "$out/logs/$label.log" 2>&1 || true
}

calibrate() {
  vectors_for calibrate "$out/vectors/calibrate" || return 1
  simulate calibrate calibrate "$out/vectors/calibrate"
  sed -n 's/^tb_top: calibrate arrival=.* release_point=\([0-3]\)$/\1/p' "$out/logs/calibrate.log" | head -n 1
}

run_one() {
  local label=$1 name=$1 extra=() corrupt=""
  case "$label" in
    dr11_dacb_phase0)  name=dr11_dacb_phase; extra=(+dacb_phase=0) ;;
    dr11_dacb_phase1)  name=dr11_dacb_phase; extra=(+dacb_phase=1) ;;
    checker_self_test) corrupt=472 ;;
    long_capture)      extra=(+long_us="$long_us" +timeout_us=$((long_us + 3000))) ;;
  esac
  local dir="$out/vectors/$label"
  local started=$SECONDS
  rm -f "$out/logs/$label.log"
  if ! vectors_for "$name" "$dir" "$corrupt"; then
    echo "FAIL vectors ($(tail -n 1 "$dir.log"))" > "$out/results/$label"
    return
  fi
  simulate "$label" "$name" "$dir" +release_point="$release_point" "${extra[@]}"
  local seconds=$((SECONDS - started)) log="$out/logs/$label.log"

  # The corrupted expected sample must be reported as a mismatch
  if [ "$label" = checker_self_test ]; then
    if grep -q "^tb_top: $name FAIL" "$log" && grep -q "MISMATCH" "$log"; then
      echo "PASS ${seconds}s checker reported the corrupted sample" > "$out/results/$label"
    else
      echo "FAIL ${seconds}s checker accepted a corrupted expected sample" > "$out/results/$label"
    fi
    return
  fi

  local summary first_error crossings
  summary=$(grep "^tb_top: $name latency " "$log" | head -n 1 | sed "s/^tb_top: $name //" || true)
  crossings=$(sed -n 's/^tb_top: sync_model window_ns=\([0-9.]*\) seed=[0-9]* \(changes=[0-9]* resolved_late=[0-9]*\).*/window \1 ns \2/p' \
              "$log" | tail -n 1)
  [ -z "$crossings" ] || summary="$summary; $crossings"
  first_error=$(grep -m 1 "tb_top: ERROR" "$log" | sed 's/^[0-9]* tb_top: ERROR //' || true)
  [ -z "$first_error" ] || summary="$summary; first error: $first_error"
  if grep -q "^tb_top: $name PASS" "$log"; then
    echo "PASS ${seconds}s $summary" > "$out/results/$label"
  elif grep -q "^tb_top: $name FAIL" "$log"; then
    echo "FAIL ${seconds}s $summary" > "$out/results/$label"
  else
    echo "FAIL ${seconds}s no verdict (crash or time-out), see logs/$label.log" > "$out/results/$label"
  fi
}

echo "run.sh: built in $((SECONDS - started)) s"
echo "run.sh: synchronizer window $sync_window ns, seed $sync_seed"
release_point=$(calibrate || true)
if [ -z "$release_point" ]; then
  echo "run.sh: FAIL calibration gave no release point, see $out/logs/calibrate.log" >&2
  tail -n 20 "$out/logs/calibrate.log" >&2 || true
  exit 1
fi
echo "run.sh: release point $release_point"

for label in "${cases[@]}"; do
  run_one "$label" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
done
wait

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
failed=0
known=0
latencies=""
for label in "${cases[@]}"; do
  result=$(cat "$out/results/$label" 2>/dev/null || echo "FAIL no result")
  log="$out/logs/$label.log"

  # A listed miss is KNOWN only when it fails the way it was recorded: a
  # verdict of FAIL, and every error line of its log matching the signature.
  # A crash, a time-out or any other error is a failure like in any case.
  signature=$(awk -F '\t' -v name="$label" '$1 == name { print $2 }' "$here/known_failures.txt")
  if [ -n "$signature" ]; then
    errors=$(grep "tb_top: ERROR" "$log" 2>/dev/null || true)
    other=$(printf '%s\n' "$errors" | grep -vE -- "$signature" | grep -m 1 . || true)
    if [[ $result == PASS* ]]; then
      printf '%-24s %s, but listed in known_failures.txt\n' "$label" "$result"
      failed=$((failed + 1))
    elif ! grep -qE "^tb_top: [a-z0-9_]+ FAIL \(" "$log" 2>/dev/null || [ -z "$errors" ]; then
      printf '%-24s %s (listed, but no verdict or no error)\n' "$label" "$result"
      failed=$((failed + 1))
    elif [ -n "$other" ]; then
      printf '%-24s FAIL listed, but not its recorded failure: %s\n' "$label" "${other#* tb_top: ERROR }"
      failed=$((failed + 1))
    else
      printf '%-24s KNOWN %s\n' "$label" "$result"
      known=$((known + 1))
    fi
    continue
  fi

  # A case stopped before its simulation, at its vectors for one, has no log
  if [ ! -f "$log" ]; then
    case "$result" in PASS*) result="FAIL no log" ;; esac
    printf '%-24s %s (no log)\n' "$label" "$result"
    failed=$((failed + 1))
    continue
  fi
  printf '%-24s %s\n' "$label" "$result"
  case "$result" in PASS*) ;; *) failed=$((failed + 1)) ;; esac
  cycles=$(sed -n 's/^tb_top: .* latency_cycles=\([0-9.]*\)$/\1/p' "$log" | head -n 1 || true)
  [ "$label" = checker_self_test ] || [ -z "$cycles" ] || latencies+="$cycles "
done

# One latency for every case, resets and relocks included, to a twentieth of a cycle
spread=$(echo "$latencies" | awk '{ for (i = 1; i <= NF; i++) { if (n == 0 || $i < low) low = $i
  if (n == 0 || $i > high) high = $i; n++ } } END { if (n == 0) print "0"; else printf "%.2f", high - low }')
echo "latency over all cases: ${latencies:-none}(spread $spread cycles)"
if [ -z "$latencies" ] || awk -v s="$spread" 'BEGIN { exit !(s > 0.05) }'; then
  echo "latency differs between cases or was not measured"
  failed=$((failed + 1))
fi

echo "run.sh: ${#cases[@]} cases, $failed failed, $known known failures, $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
