#!/bin/bash
# both levels built to GDS and views, the sign-off command on each, then the project's own checks
# on the final layouts; each step's log is kept in build/signoff
set -uo pipefail
cd "$(dirname "$0")/.."
step_logs=build/signoff
mkdir -p $step_logs
rm -f $step_logs/*.result $step_logs/*.status
source scripts/steps.sh

# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs. The partition's sign-off runs while the
# top is built (its jobs and the build's threads side by side); the top's own run follows, alone,
# with SIGNOFF_JOBS_TOP jobs, most of them for the design rule check's windows.
jobs=${SIGNOFF_JOBS:-4}
jobs_top=${SIGNOFF_JOBS_TOP:-$jobs}
record=${SIGNOFF_RECORD:+--record}

step build-host make gds-host views-host
step host signoff run -j "$jobs" $record signoff/rre_host.toml --out build/signoff/host &
host_run=$!
step build-top make gds-top
wait $host_run
step top signoff run -j "$jobs_top" $record signoff/rre_top.toml --out build/signoff/top
step targets make check-targets
step floorplan-top make check-floorplan-top
step flat-timing make flat-timing
step scan-shift tests/scan_shift.sh build/signoff/scan_shift
step reset-xcheck tests/reset_xcheck.sh build/signoff/reset_xcheck
listed line-rate line_rate tests/line_rate.sh build/signoff/line_rate
summary
