#!/bin/sh
set -u

if [ $# -ne 5 ]; then
    echo "usage: $0 DATABASE SPEF OUTPUT_DIR CHAIN_LIST TOGGLE_SHARE" >&2
    exit 2
fi
database=$1
output=$3
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$output"

# typical views of all three thresholds, because the release 1.3 layout holds RVT cells
settings=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
    ASAP7_USE_VT="LVT SLVT RVT" print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS)
libraries="$(echo "$settings" | sed -n 's/^TC_NLDM_LIB_FILES: //p') $(echo "$settings" | sed -n 's/^ADDITIONAL_LIBS: //p')"
if [ -z "$(echo "$libraries" | tr -d ' ')" ]; then
    echo "SHIFT POWER FAIL: flow/config.mk gives no TC_NLDM_LIB_FILES"
    exit 1
fi

rm -f "$output/shift_power.rpt" "$output/shift_power.toml"
SHIFT_ODB=$database SHIFT_SPEF=$2 SHIFT_OUT=$output SHIFT_CHAINS=$4 SHIFT_TOGGLE_SHARE=$5 SHIFT_LIBS=$libraries \
    openroad -no_init -exit -threads "${SHIFT_THREADS:-4}" "$project/scripts/shift_power.tcl" \
    >"$output/shift_power.log" 2>&1
status=$?

if [ ! -s "$output/shift_power.rpt" ]; then
    echo "SHIFT POWER FAIL: no report, see $output/shift_power.log"
    echo "SHIFT IR FAIL: no shift power"
    exit 1
fi
cat "$output/shift_power.rpt"
if [ $status -ne 0 ] || ! grep -q '^SHIFT POWER PASS' "$output/shift_power.rpt" || [ ! -s "$output/shift_power.toml" ]; then
    echo "SHIFT IR FAIL: no shift power"
    exit 1
fi

# static drop of that power on the grid, at the sign-off bumps
echo
GRID_SHIFT_POWER="$output/shift_power.toml" \
    "$project/scripts/grid_ir.sh" "$database" "$output/grid_ir"
