#!/bin/bash
# the checks run on every landing; each step's log is kept in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.status build/ci/*.out

step_logs=build/ci
source scripts/steps.sh
echo "load $(cut -d ' ' -f 1-3 /proc/loadavg) on $(nproc) cores"

# Jobs and threads of each group, pinned so that runs repeat. The top's function checks take the
# longest, and their mutants scale with the jobs, so the other groups run at a lower priority and
# use the cores that the top leaves free while it builds its benches and proves its mutants.
top_jobs=12
host_jobs=6
flow_threads=4
lower_priority=5
flow_make="make THREADS=$flow_threads"

# testbench, its line, branch and toggle coverage and its mutants, on each level
top_function() {
    step top-function signoff run -j $top_jobs signoff/rre_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
}

host_function() {
    step host-function signoff run -j $host_jobs signoff/rre_host.toml --only lock,design,bench,coverage,mutants --out build/ci/host-function
}

# the project's own tests
own_tests() {
    step rob-entries tests/rob_entries.sh build/ci/rob_entries
    step host-parity tests/host_parity.sh build/ci/host_parity
    step reset-xcheck tests/reset_xcheck.sh build/ci/reset_xcheck
    listed line-rate line_rate tests/line_rate.sh build/ci/line_rate
}

# partition through placement, its constraints, equivalence with the RTL and floorplan
host_flow() {
    step place-host $flow_make place-host
    step early-host $flow_make early-host
    step equiv-host $flow_make equiv-host
    step floorplan-host $flow_make check-floorplan-host
    step withdrawn-host $flow_make check-withdrawn-host
}

# the top's constraints on its synthesized netlist
top_flow() {
    step early-top $flow_make early-top-synth
}

# Both levels are synthesized in one make call first, so that the two flows after it never build
# the platform or a netlist at the same time.
flow_checks() {
    step synthesis $flow_make -j 2 synth-host synth-top
    host_flow > build/ci/host_flow.out 2>&1 &
    top_flow > build/ci/top_flow.out 2>&1
    wait
}

top_function > build/ci/top_function.out 2>&1 &
for group in own_tests flow_checks host_function; do
    (renice -n $lower_priority -p $BASHPID > /dev/null; $group) > build/ci/$group.out 2>&1 &
done
wait
cat build/ci/own_tests.out build/ci/flow_checks.out build/ci/host_flow.out build/ci/top_flow.out \
    build/ci/host_function.out build/ci/top_function.out

# a step whose group ended before it wrote a result fails
for name in top-function host-function rob-entries host-parity reset-xcheck line-rate synthesis place-host early-host \
    equiv-host floorplan-host withdrawn-host early-top; do
    [ -f build/ci/$name.result ] || echo "FAIL $name (no result)" | tee build/ci/$name.result
done

echo "steps by start:"
sort -t ' ' -k 9n build/ci/*.result | sed 's/^/  /'
echo "load $(cut -d ' ' -f 1-3 /proc/loadavg) at the end"
summary
