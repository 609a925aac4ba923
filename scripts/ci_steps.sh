#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and exits non-zero if any failed.
set -u
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 | sed 's/^/   /'
}

# FUNCTION
step sector_function signoff run signoff/scg_sector.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/sector_function"
step chip_function signoff run signoff/mariner_scg.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/chip_function"

# FLOW THROUGH PLACEMENT, CHECKS AND EQUIVALENCE
step sector_flow make --no-print-directory ci-scg_sector abstract-scg_sector

# The chip reads the partition's abstract when make starts, so it runs in a make of its own.
step chip_flow make --no-print-directory chip-check chip-equivalence

# EARLY SIGN-OFF
step sector_early signoff run signoff/scg_sector.toml --early build/scg_sector/3_2_resize.def --out "$out/sector_early"
step chip_early signoff run signoff/mariner_scg.toml --early build/mariner_scg/3_2_scan.def --out "$out/chip_early"

# NETLIST CHECKS
step netlist_checks make --no-print-directory checks

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
