#!/usr/bin/env bash
# ===========================================================================
# netlist.sh -- simulation netlist from the synthesized JSON
# ===========================================================================
# usage: flow/netlist.sh JSON OUT.v
set -euo pipefail

json=$1
out=$2
[ -f "$json" ] || { echo "netlist: $json not found" >&2; exit 2; }
command -v yosys >/dev/null || { echo "netlist: yosys not found" >&2; exit 2; }
mkdir -p "$(dirname "$out")"
export TMPDIR=/tmp

# The module is renamed so that a testbench shell can carry the RTL name
yosys -q -l "${out%.v}.log" -p "
  read_json $json
  rename crescent_dpd_top crescent_dpd_netlist
  write_verilog -noattr $out
"

echo "netlist: $(grep -cE '^  [A-Z\\]' "$out") cell instances in $out"
