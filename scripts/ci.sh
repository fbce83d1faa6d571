#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

config=signoff/issue_engine.toml
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Read a sign-off verdict, which must be PARTIAL or PASS for a partial run
signoff_partial() {
    local log=$1
    shift
    signoff run "$config" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|PASS)' "$log"
}

mkdir -p build/ci

# Function: lock, design, bench, coverage and mutants
step "sign-off function group" signoff_partial build/ci/function.log \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step "mutants of the ERROR bit 7 lines" make --no-print-directory line-mutants
step "every bench run at 42 core periods" make --no-print-directory bench-phase
step "queue-depth checks fail on moved releases" make --no-print-directory test-queue-checks
step "four-state check after reset" make --no-print-directory xcheck
step "queue depth proof" make --no-print-directory formal

# Synthesis and its checks
step "kit set-up" make --no-print-directory kit
step "synthesis" make --no-print-directory synth
step "equivalence of the synthesized netlist" make --no-print-directory equiv
step "netlist checks" make --no-print-directory check-synth
step "netlist checks fail on bad inputs" make --no-print-directory test-checks

# Floorplan and global placement, which fail on unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
step "floorplan and global placement" make --no-print-directory place
step "floorplan and scan targets" make --no-print-directory check-floorplan
step "floorplan check fails on a spoiled design" make --no-print-directory test-check-floorplan
step "equivalence of the placed netlist" make --no-print-directory equiv-place
step "spare stage and the spare map" bash -c "make --no-print-directory spares && make --no-print-directory spare-map \
    SPARE_MAP_DEF=build/layout/3_spares.def SPARE_START_DEF=build/layout/3_spares.def SPARE_MAP_ECO="
step "spare map fails on spoiled layouts" make --no-print-directory test-spare-map
step "ECO stage refuses spoiled ECO files" make --no-print-directory test-metal-eco METAL_ECO=eco/credit_overflow.eco \
    ECO_TEST_START=build/layout/3_spares.def
step "early sign-off on the placed design" signoff_partial build/ci/early.log \
    --early build/layout/2_global_place.def

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
