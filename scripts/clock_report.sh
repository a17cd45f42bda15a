#!/bin/sh
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE SPEF|placement OUTPUT_DIR" >&2
    exit 2
fi
database=$1
parasitics=$2
output=$3
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${CLOCK_THREADS:-4}
mkdir -p "$output"

if [ "$parasitics" = placement ]; then
    export CLOCK_PARASITICS=placement
    unset CLOCK_SPEF
else
    export CLOCK_SPEF=$parasitics
    unset CLOCK_PARASITICS
fi

# CLOCK_THRESHOLDS adds thresholds to the platform's lists, for a layout with RVT cells
thresholds=${CLOCK_THRESHOLDS:-}
status=0
for corner in slow fast; do
    variable=$(echo "$corner" | tr a-z A-Z)_LIB_FILES
    libraries=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
        ${thresholds:+"ASAP7_USE_VT=$thresholds"} "print-$variable" | sed -n "s/^$variable: //p")
    if [ -z "$libraries" ]; then
        echo "CLOCK REPORT FAIL $corner: flow/config.mk gives no $variable"
        status=1
        continue
    fi
    CLOCK_ODB=$database CLOCK_CORNER=$corner CLOCK_LIBS=$libraries CLOCK_REPORT="$output/clock_$corner.rpt" \
        openroad -no_init -exit -threads "$threads" "$project/scripts/clock_report.tcl" \
        >"$output/clock_$corner.log" 2>&1 || status=1
    if [ ! -s "$output/clock_$corner.rpt" ]; then
        echo "CLOCK REPORT FAIL $corner: no report, see $output/clock_$corner.log"
        status=1
        continue
    fi
    sed "s/^CLOCK REPORT /CLOCK REPORT $corner /" "$output/clock_$corner.rpt" | grep '^CLOCK REPORT'
done

# gate arrivals of both corners side by side
if [ -s "$output/clock_slow.rpt" ] && [ -s "$output/clock_fast.rpt" ]; then
    awk '
        FNR == 1 { corner++ }
        $1 ~ /^u_gate_/ { plan[$1] = $2; late[$1, corner] = $3; offset[$1, corner] = $5; result[$1, corner] = $7; order[$1] = FNR }
        END {
            printf "%-16s %8s %8s %8s %-7s %8s %8s\n", "gate", "plan", "SS late", "SS off", "SS", "FF late", "FF off"
            for (gate in order) {
                printf "%-16s %8s %8s %8s %-7s %8s %8s\n", gate, plan[gate], late[gate, 1], offset[gate, 1], result[gate, 1], late[gate, 2], offset[gate, 2]
            }
        }' "$output/clock_slow.rpt" "$output/clock_fast.rpt" | sort -k1,1 >"$output/clock_gates.rpt"
    cat "$output/clock_gates.rpt"
fi

if [ $status -ne 0 ]; then
    echo "CLOCK REPORT FAIL"
else
    echo "CLOCK REPORT PASS"
fi
exit $status
