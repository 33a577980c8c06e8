#!/usr/bin/env bash
# ===========================================================================
# coverage.sh -- line coverage of the top-level testbench cases
# ===========================================================================
# usage: tb/top/coverage.sh OUTDIR [CASE...]   (all cases of run.sh when none is named)
set -euo pipefail

[ $# -ge 1 ] || { echo "usage: $0 OUTDIR [CASE...]" >&2; exit 2; }
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
here=$(cd "$(dirname "$0")" && pwd)

for tool in verilator verilator_coverage; do
  command -v "$tool" >/dev/null || { echo "coverage.sh: $tool not found" >&2; exit 2; }
done

# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------
if [ $# -gt 0 ]; then
  cases=("$@")
else
  mapfile -t cases < <(sed -n '/^all_cases=(/,/^)/p' "$here/run.sh" \
    | sed -e 's/^all_cases=(//' -e 's/)$//' | tr -s ' \t' '\n\n' | grep -v '^$' || true)
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "coverage.sh: FAIL no case list found in $here/run.sh" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Instrumented build and cases
# ---------------------------------------------------------------------------
# run.sh runs unchanged behind a verilator wrapper. The wrapper adds
# --coverage-line to the build, then puts a script in place of the binary
# that gives every run its own coverage file, named after its vectors folder
# (the case label, or calibrate). Without it, parallel cases would all write
# coverage.dat in one working directory.
rm -rf "$out/shim" "$out/coverage"
mkdir -p "$out/shim" "$out/coverage"
export COVERAGE_VERILATOR=$(command -v verilator)
export COVERAGE_DIR=$out/coverage

cat > "$out/shim/verilator" <<'EOF'
#!/usr/bin/env bash
set -euo pipefail
mdir=obj_dir top=""
arguments=("$@")
for ((i = 0; i < ${#arguments[@]} - 1; i++)); do
  case "${arguments[i]}" in
    -Mdir|--Mdir)             mdir=${arguments[i + 1]} ;;
    -top-module|--top-module) top=${arguments[i + 1]} ;;
  esac
done
[ -n "$top" ] || { echo "coverage shim: no --top-module" >&2; exit 1; }
binary=$mdir/V$top

# Put the last real binary back so that make sees the build it made
[ ! -f "$binary.instrumented" ] || mv -f "$binary.instrumented" "$binary"

"$COVERAGE_VERILATOR" --coverage-line "$@"

[ -x "$binary" ] || { echo "coverage shim: $binary was not built" >&2; exit 1; }
mv -f "$binary" "$binary.instrumented"
cat > "$binary" <<SCRIPT
#!/usr/bin/env bash
label=unnamed
for argument; do
  case "\$argument" in +vectors=*) label=\$(basename "\${argument#+vectors=}") ;; esac
done
exec "$binary.instrumented" "\$@" "+verilator+coverage+file+$COVERAGE_DIR/\$label.dat"
SCRIPT
chmod +x "$binary"
EOF
chmod +x "$out/shim/verilator"

# Instrumented cases run slower, so the time-out is raised
export TB_CASE_TIMEOUT=${TB_CASE_TIMEOUT:-900}
export TB_JOBS=${TB_JOBS:-3}

started=$SECONDS
tb_status=0
if [ $# -gt 0 ]; then
  PATH="$out/shim:$PATH" "$here/run.sh" "$out/tb" "${cases[@]}" 2>&1 | tee "$out/run.log" || tb_status=$?
else
  PATH="$out/shim:$PATH" "$here/run.sh" "$out/tb" 2>&1 | tee "$out/run.log" || tb_status=$?
fi
[ -x "$out/tb/obj/Vtb_top.instrumented" ] || { echo "coverage.sh: FAIL instrumented build missing" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Merge and annotate
# ---------------------------------------------------------------------------
missing=()
files=()
for label in calibrate "${cases[@]}"; do
  if [ -s "$out/coverage/$label.dat" ]; then
    files+=("$out/coverage/$label.dat")
  else
    missing+=("$label")
  fi
done
if [ ${#files[@]} -eq 0 ]; then
  echo "coverage.sh: FAIL no coverage file was written" >&2
  exit 1
fi

verilator_coverage --write "$out/merged.dat" "${files[@]}"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 --annotate-all "$out/merged.dat" \
  > "$out/annotate.log"
echo "coverage.sh: ${#files[@]} coverage files merged into $out/merged.dat, annotated sources in $out/annotated"
echo "coverage.sh: $((SECONDS - started)) s"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# A run without coverage data, or a failing case, fails the whole run,
# although the merged data of the others is kept for reading.
status=0
if [ ${#missing[@]} -gt 0 ]; then
  echo "coverage.sh: FAIL no coverage data from: ${missing[*]}" >&2
  status=1
fi
if [ "$tb_status" -ne 0 ]; then
  echo "coverage.sh: FAIL run.sh exited with $tb_status" >&2
  status=1
fi
exit $status
