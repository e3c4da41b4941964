#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh    Checks run on every landing
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# One step: a name and a command; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -15 "$out/$name.log"
  fi
}

# Function: lock, design, bench, coverage and mutants at both levels
step top_function  signoff run signoff/hxu_top.toml  --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
step halo_function signoff run signoff/hxu_halo.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_halo"

# Four-state reset simulation of both levels
step four_state make four-state

# DRC report parser of the ECO stage
step eco_parser make check-eco-parser

# Date clearing of the GDS streams
step gds_dates make check-gds-dates

# Port-buffer check on its cases
step port_buffers make check-port-buffers-cases

# Partition flow through placement, and its gates
step halo_place      make place-halo
step halo_placed     make check-halo-placed
step halo_floorplan  make check-halo-floorplan
step halo_scan_flush make scan-flush-halo NETLIST=build/hxu_halo/place.v

# Constraints before routing at both levels
step halo_early signoff run signoff/hxu_halo.toml --early build/hxu_halo/place.odb --out "$out/early_halo"

# The top, synthesised and placed against the views of the placed
# partition. Its constraints are judged on the placed netlist, which holds
# the scan flip-flops that the shift mode names.
views=build/hxu_halo/abstract_place
step halo_views make abstract-halo-place
step top_synth  make synth-top
step top_place  make place-top
step top_early  signoff run signoff/hxu_top.toml -D halo_views=$views --early build/hxu_top/place.odb --out "$out/early_top"

echo
for name in "${failures[@]}"; do
  echo "failed: $name (log $out/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
