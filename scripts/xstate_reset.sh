#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: xstate_reset.sh NETLIST [PARTITION_NETLIST]"
netlist=${1:?$usage}
partition_netlist=${2:-}
work=${XSTATE_DIR:-$root/build/xstate/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)}
limit=${XSTATE_TIMEOUT:-900}

# TOOLS AND INPUTS
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || { echo "FAIL xstate reset: $tool not found"; exit 1; }
done
: "${FLOW_HOME:?FAIL xstate reset: FLOW_HOME is not set}"
for file in "$netlist" $partition_netlist "$root/tb/fakeram_256x128.sv" "$root/rtl/eir_pkg.sv"; do
  [ -s "$file" ] || { echo "FAIL xstate reset: $file missing or empty"; exit 1; }
done
if grep -qE '^module +lookup_partition *\(' "$netlist"; then
  design=lookup_partition
elif grep -qE '^module +cachalot_eir *\(' "$netlist"; then
  design=cachalot_eir
else
  echo "FAIL xstate reset: $netlist holds neither lookup_partition nor cachalot_eir"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/cells"

# CELL MODELS
# The scan shift bench already prepares the kit's models for Icarus (timing checks out, clock-to-output delay
# on flops), so they are written the same way here.
python3 - "$root/scripts/scan" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells" <<'EOF' \
  || { echo "FAIL xstate reset: cell models not written"; exit 1; }
import pathlib, sys
sys.path.insert(0, sys.argv[1])
import shift_bench
shift_bench.write_cell_models(sys.argv[2], pathlib.Path(sys.argv[3]))
EOF

# SOURCES
sources=("$root/rtl/eir_pkg.sv" "$work"/cells/*.v "$root/tb/fakeram_256x128.sv" "$netlist")
if [ $design = cachalot_eir ]; then
  if [ -n "$partition_netlist" ]; then
    sources+=("$partition_netlist")
    stand_in="partition netlist $(basename "$partition_netlist")"
  else
    for module in clock_gate lookup_hash bucket_ram stash slot_select profile_table result_stage maint_port \
        lookup_partition; do
      [ -s "$root/rtl/$module.sv" ] || { echo "FAIL xstate reset: rtl/$module.sv missing"; exit 1; }
      sources+=("$root/rtl/$module.sv")
    done
    stand_in="partition RTL"
  fi
  if grep -qE '^module +lookup_partition *\(' "$netlist"; then
    echo "FAIL xstate reset: the top netlist already holds lookup_partition"
    exit 1
  fi
fi
sources+=("$root/scripts/xstate/xstate_${design}_tb.sv")
[ -s "${sources[-1]}" ] || { echo "FAIL xstate reset: no bench ${sources[-1]}"; exit 1; }

# COMPILE AND RUN
if ! iverilog -g2012 -o "$work/xstate.vvp" -s "xstate_${design}_tb" "${sources[@]}" \
    >"$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | tail -20
  echo "FAIL xstate reset: compilation failed ($work/compile.log)"
  exit 1
fi
status=0
timeout "$limit" vvp -n "$work/xstate.vvp" >"$work/sim.log" 2>&1 || status=$?
grep -E '^(UNKNOWN|XSTATE)' "$work/sim.log" | head -40 || true
if [ $status -eq 124 ]; then
  echo "FAIL xstate reset: no verdict within $limit s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^XSTATE PASS$' "$work/sim.log"; then
  echo "FAIL xstate reset: $design $(basename "$netlist"), see $work/sim.log"
  exit 1
fi
echo "PASS xstate reset: $design $(basename "$netlist")${stand_in:+ with the $stand_in}, no control output unknown after reset"
