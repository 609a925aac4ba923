#!/usr/bin/env bash
# Runs the continuous-integration steps in two lanes, keeps going after a failure, and exits non-zero if any failed.
set -u
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

steps=(sector_function chip_function sector_flow chip_flow sector_early chip_early eco_edits eco2_edits
    eco_cones_test
    netlist_checks eco2_sector_function)

# CORES
# The chip's bench is the longest step: its build compiles the chip testbench as one C++ file of 11 MB, which
# takes most of 20 minutes on one core whatever the core count. It runs beside the other lane, without its
# coverage and mutants, which every sign-off run draws. The chip bench of ECO 2 is left to the ECO 2
# sign-off for the same reason (its build alone took 35 minutes on a clean build folder, run ci-e2bench); CI
# runs the partition ECO's bench. The other lane runs the flows, the early sign-off, the ECOs' edits and the
# netlist checks, then the partition's function checks and the partition ECO's bench.
chip_cores=6
lane_cores=8
half_cores=$((lane_cores / 2))

# A step leaves its exit status and seconds in a status file, so that the summary can be written once every
# lane has ended. A step that leaves none is counted as failed.
step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    echo "== $name started: $*"
    "$@" >"$out/$name.log" 2>&1
    local status=$?
    local seconds=$(($(date +%s) - start))
    echo "$status $seconds" >"$out/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "== $name pass ($seconds s)"
    else
        echo "== $name FAIL ($seconds s)"
    fi
}

start=$(date +%s)

# CHIP FUNCTION
step chip_function signoff run signoff/mariner_scg.toml --only lock,design,bench \
    -j "$chip_cores" --out "$out/chip_function" &

# FLOWS, EARLY SIGN-OFF, ECO EDITS, NETLIST CHECKS AND PARTITION FUNCTION
# The chip reads the partition's abstract when make starts, so its make begins only after the partition's has
# ended. The chip's early sign-off and the netlist checks read the chip's placed DEF.
(
    step sector_flow make --no-print-directory THREADS="$lane_cores" ci-scg_sector abstract-scg_sector

    step sector_early signoff run signoff/scg_sector.toml --early build/scg_sector/3_2_resize.def \
        -j "$half_cores" --out "$out/sector_early" &
    step chip_flow make --no-print-directory CHIP_THREADS="$half_cores" chip-check chip-equivalence
    wait

    # The ECO's synthesis, its register comparison with the release's and the cone edits, on the chip
    # synthesis of this run. The database edits themselves need the routed chip.
    step chip_early signoff run signoff/mariner_scg.toml --early build/mariner_scg/3_2_scan.def \
        -j "$half_cores" --out "$out/chip_early" &
    step eco_edits make --no-print-directory CHIP_THREADS="$half_cores" eco1-edits
    # ECO 2's partition edits on the release partition of this run. The top's edits are left to the
    # ECO 2 stage: here the ECO 1 synthesis has no partition view, and the two syntheses then differ in
    # more points than the comparison settles.
    step eco2_edits make --no-print-directory THREADS="$half_cores" eco2-sector-edits
    step eco_cones_test make --no-print-directory eco-cones-test
    step netlist_checks make --no-print-directory NETSIM_THREADS="$half_cores" checks
    wait

    step sector_function signoff run signoff/scg_sector.toml --only lock,design,bench,coverage,mutants \
        -j "$lane_cores" --out "$out/sector_function"
    step eco2_sector_function bash -c "make --no-print-directory eco2-sector-source && signoff run \
        signoff/scg_sector_eco2.toml --only lock,design,bench -j $lane_cores --out $out/eco2_sector_function"
) &
wait

# SUMMARY
echo
echo "== summary, $(($(date +%s) - start)) s in all"
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    log="$out/$name.log"
    result=$(cat "$out/$name.status" 2>/dev/null)
    status=${result% *}
    seconds=${result#* }
    if [ -z "$result" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "$name: FAIL, the step ended without a result"
    elif [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "$name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$name: FAIL ($seconds s, exit $status), last lines of $log:"
        tail -n 25 "$log" 2>/dev/null | sed 's/^/   | /'
    fi
    if [ -f "$log" ]; then
        grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 | sed 's/^/   /'
    fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
