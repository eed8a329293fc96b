#!/usr/bin/env bash
# usage: tools/simulate.sh TOP FILE_LIST [+PLUSARG ...]
# Four-state simulation, compiled and run at once. Exits non-zero on $error, $fatal or a failed assertion.
# SIM_FLOP_START=random:SEED starts every cell flip-flop (the kit's sequential tables) from a random known
# value instead of unknown; memories and RTL registers still start unknown.
set -euo pipefail

if (($# < 2)); then
  echo "usage: $0 TOP FILE_LIST [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
list=$2
shift 2

start=()
if [[ -n "${SIM_FLOP_START:-}" ]]; then
  [[ "$SIM_FLOP_START" =~ ^random:[0-9]+$ ]] || { echo "simulate: SIM_FLOP_START must be random:SEED" >&2; exit 2; }
  start=(-initreg "$SIM_FLOP_START")
fi

command -v poppy > /dev/null || { echo "simulate: poppy is not installed" >&2; exit 2; }
exec poppy sim -f "$list" --top "$top" --threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" "${start[@]}" "$@"
