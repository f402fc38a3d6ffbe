#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
}

# Expect a step to fail, as a check's bad input must
step_fails() {
    local name=$1
    shift
    if "$@" >"$out/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL, the bad input passed"
    else
        passed=$((passed + 1))
        echo "ci: $name: pass (failed on the bad input as it must)"
    fi
}

# Model and generated files
step tables python3 model/gen_tables.py --check
step model python3 model/test_model.py
step cases python3 tb/gen_cases.py --check

# Function at both levels
step function_top signoff run signoff/rmf_top.toml --only lock,design,bench,coverage,mutants --out "$out/function_top"
step function_part signoff run signoff/rmf_part.toml --only lock,design,bench,coverage,mutants --out "$out/function_part"

# Function of ECO 2 on its patched RTL and testbench
step eco2_src make eco2-src
step function_eco2 signoff run signoff/rmf_top_eco2.toml --only lock,design,bench --out "$out/function_eco2"
step xcheck_eco2 python3 scripts/xcheck/xcheck.py --design designs/rmf_top_eco2.json --id 524D4603 --name eco2_rtl
step_fails xcheck_eco2_bad python3 scripts/xcheck/xcheck.py --design designs/rmf_top_eco2.json --name eco2_base_id
step lines_wrap_eco2 python3 scripts/lines_wrap/lines_wrap.py --source build/rmf_top_eco2/src --work build/lines_wrap/eco2

# LINES through its wrap
step lines_wrap python3 scripts/lines_wrap/lines_wrap.py
step lines_wrap_bad python3 scripts/lines_wrap/lines_wrap.py --case release_1_0

# Four-state reset simulation
step xcheck python3 scripts/xcheck/xcheck.py
step xcheck_bad python3 scripts/xcheck/xcheck.py --case no_reset
step xcheck_reset_bad python3 scripts/xcheck/xcheck.py --case stepping_reset
step_fails xcheck_id_bad python3 scripts/xcheck/xcheck.py --id 524D4601 --name id_release_1_0

# Testbench with the bound assertions
step assertions python3 scripts/assertions/assertions.py
step assertions_bad python3 scripts/assertions/assertions.py --case phase_gate

# Stage margin check on its bad run
step stage_margins_bad make stage-margins-bad

# Strict antenna deck on its bad case
step antenna_strict_bad make antenna-strict-bad

# Partition through global placement, constraints, floorplan
step flow_part make LEVEL=rmf_part check-setup check-setup-bad check-floorplan check-floorplan-bad spare-check
step early_part make early-part
step early_top make early-top

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
