#!/usr/bin/env bash
set -uo pipefail
build=${1:-build/kosrae_fec_xfer}
report=build/signoff/kosrae_fec-xfer/report.json
failed=0

verdict() {
  local name=$1
  shift
  if "$@" > "$build/check/$name.txt" 2>&1; then
    echo "PASS  xfer $name"
  else
    echo "FAIL  xfer $name (see $build/check/$name.txt)"
    failed=1
  fi
}

mkdir -p "$build/check"
if [ -f "$report" ]; then
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")
  echo "xfer sign-off: $verdict"
  if [ "$verdict" != PASS ]; then
    failed=1
  fi
else
  echo "xfer sign-off: no report at $report"
  failed=1
fi
verdict floorplan make -s xfer-check-floorplan
verdict scan make -s xfer-check-scan
verdict four-state make -s xfer-check-xprop
verdict four-state-netlist make -s xfer-check-xprop-netlist
verdict slvt make -s xfer-check-vt
verdict clock-tree make -s xfer-check-clock
verdict ir make -s xfer-check-ir
verdict views make -s xfer-check-views
verdict views-read make -s xfer-read-views
verdict equivalence bash -c "make -s xfer-equiv && grep -h Verdict $build/equiv/final.log"
verdict protocol-models make -s xfer-model
exit $failed
