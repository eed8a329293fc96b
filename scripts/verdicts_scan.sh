#!/usr/bin/env bash
set -uo pipefail
build=${1:-build/kosrae_fec_scan}
report=build/signoff/kosrae_fec-scan/report.json
failed=0

verdict() {
  local name=$1
  shift
  if "$@" > "$build/check/$name.txt" 2>&1; then
    echo "PASS  scan $name"
  else
    echo "FAIL  scan $name (see $build/check/$name.txt)"
    failed=1
  fi
}

mkdir -p "$build/check"
if [ -f "$report" ]; then
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")
  echo "scan sign-off: $verdict"
  if [ "$verdict" != PASS ]; then
    failed=1
  fi
else
  echo "scan sign-off: no report at $report"
  failed=1
fi
verdict targets make -s scan-check-targets
verdict target-faults python3 tests/faults/restitch_reports.py --def "$build/final/kosrae_fec.def" \
  --report "$report" --start-report build/signoff/kosrae_fec-eco/report.json
verdict floorplan make -s scan-check-floorplan
verdict scan make -s scan-check-scan
verdict four-state-netlist make -s scan-check-xprop-netlist
verdict slvt make -s scan-check-vt
verdict clock-tree make -s scan-check-clock
verdict ir make -s scan-check-ir
verdict views make -s scan-check-views
verdict views-read make -s scan-read-views
verdict equivalence bash -c "make -s scan-equiv && grep -h Verdict $build/equiv/final.log"
exit $failed
