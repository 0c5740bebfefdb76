#!/bin/bash
# both levels built to GDS and views, the sign-off command on each, then the project's own checks
# on the final layouts; each step's log is kept in build/signoff
set -uo pipefail
cd "$(dirname "$0")/.."
step_logs=build/signoff
mkdir -p $step_logs
rm -f $step_logs/*.result
source scripts/steps.sh

# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs
jobs=${SIGNOFF_JOBS:-4}
record=${SIGNOFF_RECORD:+--record}

step build make gds-host views-host gds-top
step host signoff run -j "$jobs" $record signoff/rre_host.toml --out build/signoff/host
step top signoff run -j "$jobs" $record signoff/rre_top.toml --out build/signoff/top
step targets make check-targets
step floorplan-top make check-floorplan-top
step flat-timing make flat-timing
step scan-shift tests/scan_shift.sh build/signoff/scan_shift
step reset-xcheck tests/reset_xcheck.sh build/signoff/reset_xcheck
summary
