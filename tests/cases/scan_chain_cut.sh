#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: scan_chain_cut.sh ODB REPORT CHAIN [PARTITION_REPORT]"
source_odb=${1:?$usage}
report=${2:?$usage}
chain=${3:?$usage}
work=${SCAN_CUT_DIR:-$root/build/scan_sim/cut_$chain}
mkdir -p "$work"

# BROKEN COPY
CUT_SOURCE=$source_odb CUT_CHAIN=$chain CUT_NETLIST=$work/cut.v \
  openroad -exit -no_init -no_splash "$root/tests/cases/scan_chain_cut.tcl" >"$work/cut.log" 2>&1 \
  || { cat "$work/cut.log"; echo "bad case: the cut could not be made"; exit 1; }
grep '^chain' "$work/cut.log"

# THE CHECK MUST FAIL ON THE CUT CHAIN ALONE
SCAN_SIM_DIR=$work/sim "$root/scripts/scan_shift_sim.sh" "$work/cut.v" "$report" ${4:-} | tee "$work/check.log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "bad case: the check passed a cut chain"
  exit 1
fi
if grep -E '^chain [0-9]+ .* [1-9][0-9]* wrong$' "$work/check.log" | grep -qv "^chain $chain "; then
  echo "bad case: the check failed other chains than chain $chain"
  exit 1
fi
grep -q "^chain $chain .* [1-9][0-9]* wrong$" "$work/check.log" || { echo "bad case: chain $chain not caught"; exit 1; }
echo "bad case: the check failed on the cut chain $chain"
