#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 KIT_VERILOG_DIR OUT_DIR" >&2
  exit 1
fi
kit="$1"
out="$2"

models=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "missing cell model $model" >&2; exit 1; }
done

# The kit has models of the RVT cells alone. The LVT and SLVT cells behave the same, so each
# flavour gets a copy under its own cell names.
rm -rf "$out"
mkdir -p "$out"
for flavour in R L SL; do
  for model in "${models[@]}"; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$out/$(basename "$model" .v)_${flavour}.v"
  done
done
touch "$out/complete"
