#!/usr/bin/env bash
# usage: tests/gate_check.sh OUT_DIR [RTL_DIR [BENCH_DIR]]
set -uo pipefail

out=${1:-}
if [[ -z $out ]]; then
  echo "usage: $0 OUT_DIR [RTL_DIR [BENCH_DIR]]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}
bench=${3:-$root/tb}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "GATE CHECK FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
compgen -G "$kit/asap7sc7p5t_SEQ_RVT_*.v" > /dev/null || fail "no ASAP7 sequential cell models in $kit"
compgen -G "$rtl/*.sv" > /dev/null || fail "no RTL in $rtl"

rm -rf "$out"
mkdir -p "$out"

# runs and clock period as the sign-off bench takes them
python3 - "$root/design.json" > "$out/runs.txt" <<'PY' || fail "cannot read the runs from design.json"
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for run in design["bench"]["plusargs"]:
    print(f"{run} +period_ns={period:g}")
PY
[[ -s $out/runs.txt ]] || fail "design.json lists no runs"

# the kit models only RVT cells, so the clock gate gets a shim onto its RVT model
python3 "$root/scripts/asap7_cell_shims.py" --kit "$kit" --out "$out/cells.v" "$rtl"/*.sv > "$out/shims.log" 2>&1 \
  || fail "cell shims, see $out/shims.log"

# Unoptimized C++, because the compiler spends minutes on the bench's long run tasks and the runs
# take seconds either way.
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module loach_pfe_gate_tb --Mdir "$out/obj" -o bench -j 4 \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -I"$bench" \
  "$out/cells.v" "$kit"/asap7sc7p5t_SEQ_RVT_*.v "$root/models/fakeregfile_128x64.sv" "$rtl"/*.sv \
  "$bench/pfe_model.sv" "$bench/loach_pfe_tb.sv" "$bench/loach_pfe_gate_tb.sv" > "$out/build.log" 2>&1 \
  || fail "verilator, see $out/build.log"

status=0
number=0
while read -r -a words; do
  number=$((number + 1))
  log=$out/run$number.log
  timeout 300 "$out/obj/bench" "${words[@]}" > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [[ $code -ne 0 || $verdict != "BENCH PASS" ]] || ! grep -q '^GATE CHECK PASS' "$log" || grep -q '^%Error' "$log"; then
    status=1
    echo "gate check: ${words[*]}: fail (exit $code, ${verdict:-no verdict}), see $log"
    grep -E '^ERROR .*GATE CHECK' "$log" | head -n 5
  else
    echo "gate check: ${words[*]}: pass"
  fi
  grep -E '^GATE CHECK pipe' "$log" | sed 's/^/  /'
done < "$out/runs.txt"

if [[ $status -eq 0 ]]; then
  echo "GATE CHECK PASS ($number runs, $rtl)"
else
  echo "GATE CHECK FAIL ($number runs, $rtl)"
fi
exit $status
