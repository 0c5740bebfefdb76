#!/bin/bash
# the checks run on every landing; each step's log is kept in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step_logs=build/ci
source scripts/steps.sh

# testbench, its line, branch and toggle coverage and its mutants, on both levels
function_checks() {
    step host-function signoff run -j 4 signoff/rre_host.toml --only lock,design,bench,coverage,mutants --out build/ci/host-function
    step top-function signoff run -j 4 signoff/rre_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
}

# the project's own tests
own_tests() {
    step rob-entries tests/rob_entries.sh build/ci/rob_entries
    step host-parity tests/host_parity.sh build/ci/host_parity
    step reset-xcheck tests/reset_xcheck.sh build/ci/reset_xcheck
}

# partition through placement, its equivalence with the RTL and its floorplan, then the
# constraints of every level before routing
flow_checks() {
    step place-host make place-host
    step equiv-host make equiv-host
    step floorplan-host make check-floorplan-host
    step withdrawn-host make check-withdrawn-host
    step early-host make early-host
    step early-top make early-top-synth
}

function_checks > build/ci/function.out 2>&1 &
function_pid=$!
own_tests > build/ci/own.out 2>&1
flow_checks > build/ci/flow.out 2>&1
wait $function_pid
cat build/ci/own.out build/ci/flow.out build/ci/function.out

summary
