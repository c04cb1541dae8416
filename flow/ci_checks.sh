#!/usr/bin/env bash
# Checks on the placed design: constraints in every mode, macros and supplies, port registers
# beside their pins, early route.
# Usage: ci_checks.sh PLACED_ODB REPORT_DIR
set -u

odb=$1
reports=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$reports"
failed=0

if [ ! -f "$odb" ]; then
    echo "FAIL: no placed database $odb"
    exit 1
fi

for mode in func shift; do
    sdc_var=$(echo "${mode}_SDC" | tr a-z A-Z)
    log=$reports/constraints_$mode.log
    if ! MODE=$mode SDC=${!sdc_var} ODB=$odb "$PNR_EXE" -no_init -exit "$here/scripts/check_constraints.tcl" > "$log" 2>&1; then
        echo "FAIL: constraints, $mode mode (see $log)"
        grep -E "^(FAIL|Error|\[ERROR)" "$log" | head -20
        failed=1
    fi
    # A constraint that matches nothing is only a warning in the timer.
    if grep -E "STA-036[0-9]|STA-0471|not found|does nothing" "$log" > "$reports/unmatched_$mode.txt"; then
        echo "FAIL: $mode constraints name objects that do not exist:"
        head -20 "$reports/unmatched_$mode.txt"
        failed=1
    fi
done

log=$reports/physical.log
if ! ODB=$odb "$PNR_EXE" -no_init -exit "$here/scripts/check_physical.tcl" > "$log" 2>&1; then
    echo "FAIL: macros or supplies (see $log)"
    grep -E "^(FAIL|Error|\[ERROR)" "$log" | head -20
    failed=1
fi

log=$reports/port_registers.log
if ! ODB=$odb OUT=$reports/port_registers.txt "$PNR_EXE" -no_init -exit "$here/scripts/check_port_registers.tcl" > "$log" 2>&1; then
    echo "FAIL: port registers beside their pins (see $log)"
    grep -E "^(FAIL|Error|\[ERROR)" "$log" | head -20
    failed=1
else
    grep -E "^pass" "$log"
fi

# Early global route, against 2% of gcells over capacity in each direction, which the placement
# notes of "Innovus flow (2): Place" (section 17, checking the results) give as safe to route.
log=$reports/early_route.log
if ! ODB=$odb PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_CONFIG=$here/config.mk REPORT_DIR=$reports \
        LIMIT=${EARLY_ROUTE_LIMIT:-2} "$PNR_EXE" -no_init -exit "$here/scripts/early_route.tcl" > "$log" 2>&1; then
    echo "FAIL: early global route (see $log)"
    grep -E "^(FAIL|Error|\[ERROR)" "$log" | head -20
    failed=1
else
    grep -E "^pass" "$log"
fi

if [ $failed -ne 0 ]; then
    echo "flow checks failed"
    exit 1
fi
echo "flow checks passed"
