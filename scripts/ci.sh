#!/bin/bash
# the checks run on every landing; each step's log is kept in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

# function
step host-function signoff run signoff/rre_host.toml --only lock,design,bench --out build/ci/host-function
step top-function signoff run signoff/rre_top.toml --only lock,design,bench --out build/ci/top-function
step rob-entries tests/rob_entries.sh build/ci/rob_entries

# partition through placement, its equivalence with the RTL and its floorplan
step place-host make place-host
step equiv-host make equiv-host
step floorplan-host make check-floorplan-host
step withdrawn-host make check-withdrawn-host

# constraints of every level before routing
step early-host make early-host
step early-top make early-top-synth

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
