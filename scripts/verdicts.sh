#!/usr/bin/env bash
set -uo pipefail
build=${1:-build/kosrae_fec}
report=build/signoff/kosrae_fec/report.json
failed=0

verdict() {
  local name=$1
  shift
  if "$@" > "$build/check/$name.txt" 2>&1; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $build/check/$name.txt)"
    failed=1
  fi
}

mkdir -p "$build/check"
if [ -f "$report" ]; then
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")
  echo "sign-off: $verdict"
  if [ "$verdict" != PASS ]; then
    failed=1
  fi
else
  echo "sign-off: no report at $report"
  failed=1
fi
verdict floorplan python3 scripts/check_floorplan.py --build "$build" --place "$build/final/kosrae_fec.def" \
  --chains "$build/final/scan_chains.txt"
verdict restitch make -s check-targets
verdict scan make -s check-scan
verdict four-state make -s check-xprop
verdict four-state-netlist make -s check-xprop-netlist
verdict slvt make -s check-vt
verdict clock-tree make -s check-clock
verdict ir make -s check-ir
verdict views make -s check-views
verdict views-read make -s read-views
verdict cells make -s count-cells
verdict clock-report make -s report-clock
verdict equivalence bash -c "make -s equiv EQUIV_STAGE=final && grep -h Verdict $build/equiv/final.log"
verdict protocol-models bash -c "make -s model && make -s -C model/murphi counterexamples"
exit $failed
