#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

# Function: locked limits, design description, bench on the RTL, coverage, mutants
step function signoff run signoff/sfsched.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Layout through placement with its own checks, equivalence and the early sign-off run
step flow make ci-flow

# Release 1.1: the patched copy of the sources, its locked limits, design and bench
step eco-sources make eco-src
step eco-function signoff run signoff/sfsched_eco.toml --only lock,design,bench --out build/ci/eco_function

# Fast grade: its design description, locked limits, design and bench at 6.0 ns
step fast-sources make fast-src
step fast-function signoff run signoff/sfsched_fast.toml --only lock,design,bench --out build/ci/fast_function

# Release 1.3: its patched sources, locked limits, design and bench, and the
# clock-gating tests
step low-power-sources make low-power-src
step low-power-function signoff run signoff/sfsched_low_power.toml --only lock,design,bench --out build/ci/low_power_function
step low-power-tests make low-power-tests

# Release 1.4: its locked limits and design, and c0 through placement with
# the floorplan check and its fault case on the outline
step compact-function signoff run signoff/sfsched_compact.toml --only lock,design --out build/ci/compact_function
step compact-flow make compact-ci-flow

# Release 1.5: its patched sources, locked limits and design, its own tests,
# and a0 through placement with the floorplan check and the map in the band
step field-power-sources make field-power-src
step field-power-function signoff run signoff/sfsched_field_power.toml --only lock,design --out build/ci/field_power_function
step field-power-tests make field-power-tests
step field-power-flow make field-power-ci-flow

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
