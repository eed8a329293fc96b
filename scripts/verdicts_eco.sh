#!/usr/bin/env bash
set -uo pipefail
build=${1:-build/kosrae_fec_eco}
report=build/signoff/kosrae_fec-eco/report.json
failed=0

verdict() {
  local name=$1
  shift
  if "$@" > "$build/check/$name.txt" 2>&1; then
    echo "PASS  eco $name"
  else
    echo "FAIL  eco $name (see $build/check/$name.txt)"
    failed=1
  fi
}

mkdir -p "$build/check"
if [ -f "$report" ]; then
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")
  echo "eco sign-off: $verdict"
  if [ "$verdict" != PASS ]; then
    failed=1
  fi
else
  echo "eco sign-off: no report at $report"
  failed=1
fi
verdict floorplan make -s eco-check-floorplan
verdict scan make -s eco-check-scan
verdict four-state make -s eco-check-xprop
verdict four-state-netlist make -s eco-check-xprop-netlist
verdict slvt make -s eco-check-vt
verdict clock-tree make -s eco-check-clock
verdict ir make -s eco-check-ir
verdict views make -s eco-check-views
verdict views-read make -s eco-read-views
verdict link-mutants make -s eco-link-mutants
verdict equivalence bash -c "make -s eco-equiv && grep -h Verdict $build/equiv/final.log"
exit $failed
