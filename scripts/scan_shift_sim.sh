#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scan_shift_sim.sh NETLIST REPORT [PARTITION_REPORT [PARTITION_NETLIST]]"
netlist=${1:?$usage}
report=${2:?$usage}
partition_report=${3:-}
partition_netlist=${4:-}
work=${SCAN_SIM_DIR:-$root/build/scan_sim/$(basename "$netlist" .v)}
limit=${SCAN_SIM_TIMEOUT:-1800}

# TOOLS AND INPUTS
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || { echo "FAIL scan shift: $tool not found"; exit 1; }
done
: "${FLOW_HOME:?FAIL scan shift: FLOW_HOME is not set}"
for file in "$netlist" "$report" $partition_report $partition_netlist; do
  [ -s "$file" ] || { echo "FAIL scan shift: $file missing or empty"; exit 1; }
done
mkdir -p "$work"

# BENCH
bench_args=(--netlist "$netlist" --report "$report" --cells "$FLOW_HOME/platforms/asap7/verilog/stdcell"
  --work "$work" --cycles "${SCAN_SIM_CYCLES:-0}")
extra_sources=()
if [ -n "$partition_report" ]; then
  bench_args+=(--partition-report "$partition_report")
  if [ -n "$partition_netlist" ]; then
    extra_sources+=("$partition_netlist")
  else
    bench_args+=(--partition-rtl "$root/rtl/lookup_partition.sv")
  fi
fi
if grep -q fakeram_256x128 "$netlist" $partition_netlist; then
  bench_args+=(--sram "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v")
fi
python3 "$root/scripts/scan/shift_bench.py" "${bench_args[@]}" || { echo "FAIL scan shift: no bench"; exit 1; }

# COMPILE AND RUN
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -f "$work/sources.f" "$netlist" \
    "${extra_sources[@]}" >"$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "FAIL scan shift: compilation failed ($work/compile.log)"
  exit 1
fi
status=0
timeout "$limit" vvp -n "$work/scan_shift.vvp" >"$work/sim.log" 2>&1 || status=$?
grep -E '^(chain|MISMATCH|UNKNOWN|SCAN SHIFT)' "$work/sim.log" || true
if [ $status -eq 124 ]; then
  echo "FAIL scan shift: no verdict within $limit s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$work/sim.log"; then
  echo "FAIL scan shift: see $work/sim.log"
  exit 1
fi
echo "PASS scan shift: $(basename "$netlist"), every chain shifted through"
