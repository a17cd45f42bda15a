#!/bin/sh
set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 DATABASE OUTPUT_DIR" >&2
    exit 2
fi
output=$2
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$output"

# GRID_SHIFT_POWER names the scan shift power by group, which then takes the place of the workload's.
# The shift run reads RVT views too, because the release 1.3 layout holds RVT cells, and
# GRID_THRESHOLDS gives the functional run the same.
label="GRID IR"
pass='^GRID IR PASS$'
thresholds=${GRID_THRESHOLDS:-}
if [ -n "${GRID_SHIFT_POWER:-}" ]; then
    label="SHIFT IR"
    pass='^SHIFT IR PASS '
    thresholds="LVT SLVT RVT"
fi

libraries=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
    ${thresholds:+"ASAP7_USE_VT=$thresholds"} print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
if [ -z "$libraries" ]; then
    echo "$label FAIL: flow/config.mk gives no SLOW_LIB_FILES"
    exit 1
fi

rm -f "$output/grid_ir.rpt"
GRID_ODB=$1 GRID_OUT=$output GRID_LIBS=$libraries \
    openroad -no_init -exit -threads "${GRID_THREADS:-4}" "$project/scripts/grid_ir.tcl" \
    >"$output/grid_ir.log" 2>&1
status=$?

# a crash leaves no report, and that is a failure too
if [ ! -s "$output/grid_ir.rpt" ]; then
    echo "$label FAIL: no report, see $output/grid_ir.log"
    exit 1
fi
cat "$output/grid_ir.rpt"
if [ $status -ne 0 ] || ! grep -q "$pass" "$output/grid_ir.rpt"; then
    exit 1
fi
exit 0
