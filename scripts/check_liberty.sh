#!/bin/sh
set -u

if [ $# -ne 4 ] && [ $# -ne 5 ]; then
    echo "usage: $0 SS|TT|FF LIBERTY VIEWS_DIR OUTPUT_DIR [func|shift]" >&2
    exit 2
fi
corner=$1
liberty=$2
views=$3
output=$4
mode=${5:-func}
label=$corner
[ "$mode" = func ] || label="$mode $corner"
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${LIBERTY_CHECK_THREADS:-4}

fail() {
    echo "LIBERTY CHECK FAIL $label: $1"
    exit 1
}

case $corner in
    SS) variable=WC_NLDM_LIB_FILES ;;
    TT) variable=TC_NLDM_LIB_FILES ;;
    FF) variable=BC_NLDM_LIB_FILES ;;
    *) fail "no kit libraries for a corner named $corner" ;;
esac

# a threshold list in the environment (ASAP7_USE_VT="LVT SLVT RVT") overrides flow/config.mk's
platform_list() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
        ${ASAP7_USE_VT:+ASAP7_USE_VT="$ASAP7_USE_VT"} "print-$1" | sed -n "s/^$1: //p"
}
cells=$(platform_list $variable)
macros=$(platform_list ADDITIONAL_LIBS)
[ -n "$cells" ] || fail "flow/config.mk gives no $variable"
[ -n "$macros" ] || fail "flow/config.mk gives no ADDITIONAL_LIBS"

case $mode in
    func) enable= ;;
    shift) enable=$project/flow/views_shift_enable.tcl ;;
    *) fail "no constraints for a mode named $mode" ;;
esac

for file in "$liberty" "$views/loach_pfe.v" "$views/loach_pfe_$corner.spef" "$views/loach_pfe_${mode}_$corner.sdc"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

mkdir -p "$output"
rm -f "$output/block.tcl"
export LIBERTY_CHECK_CORNER=$corner
export LIBERTY_CHECK_MODE=$mode
export LIBERTY_CHECK_LIBS="$cells $macros"
export LIBERTY_CHECK_MODEL=$liberty
export LIBERTY_CHECK_NETLIST=$views/loach_pfe.v
export LIBERTY_CHECK_SPEF=$views/loach_pfe_$corner.spef
export LIBERTY_CHECK_SDC=$views/loach_pfe_${mode}_$corner.sdc
export LIBERTY_CHECK_BLOCK_ENABLE=$enable
export LIBERTY_CHECK_TABLE=$output/block.tcl

# the flat block, then the view inside a netlist of the block's own ports
LIBERTY_CHECK_SIDE=block sta -no_splash -threads "$threads" -exit "$project/scripts/check_liberty.tcl" \
    >"$output/block.log" 2>&1
status=$?
grep '^LIBERTY CHECK' "$output/block.log"
[ $status -eq 0 ] && [ -s "$output/block.tcl" ] || fail "the block's timing could not be measured, see $output/block.log"

LIBERTY_CHECK_SIDE=model sta -no_splash -threads "$threads" -exit "$project/scripts/check_liberty.tcl" \
    >"$output/model.log" 2>&1
status=$?
grep '^LIBERTY CHECK' "$output/model.log"
verdict=$(grep '^LIBERTY CHECK' "$output/model.log" | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = "LIBERTY CHECK PASS" ]; then
    exit 0
fi
case $verdict in
    "LIBERTY CHECK FAIL"*) ;;
    *) fail "the view could not be checked, see $output/model.log" ;;
esac
exit 1
