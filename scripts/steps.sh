steps_start=$(date +%s)

# step NAME COMMAND...: runs one check with its log in $step_logs and writes its result beside it,
# with its time, the processor time of its commands and when it started
step() {
    local name=$1
    shift
    local start result cpu
    start=$(date +%s)
    # times must run in this shell, where the finished commands' processor time is counted
    times > "$step_logs/$name.times"
    echo "== $name: $*"
    if "$@" > "$step_logs/$name.log" 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    times >> "$step_logs/$name.times"
    cpu=$(awk 'NR % 2 == 0 { for (i = 1; i <= 2; i++) { split($i, part, "m"); total[NR] += part[1] * 60 + part[2] } }
        END { printf "%d", total[4] - total[2] }' "$step_logs/$name.times")
    echo "$result $name ($(($(date +%s) - start)) s, $cpu s cpu, from $((start - steps_start)) s)" | tee "$step_logs/$name.result"
    if [ $result = FAIL ]; then
        tail -25 "$step_logs/$name.log"
    fi
}

# prints the count of passed and failed steps and fails if any failed
summary() {
    local passed failed
    passed=$(cat "$step_logs"/*.result | grep -c "^pass")
    failed=$(cat "$step_logs"/*.result | grep -c "^FAIL")
    echo "$passed passed, $failed failed in $(($(date +%s) - steps_start)) s"
    [ "$failed" -eq 0 ]
}
