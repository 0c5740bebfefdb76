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
    "$@" > "$step_logs/$name.log" 2>&1
    echo $? > "$step_logs/$name.status"
    if [ "$(cat "$step_logs/$name.status")" = 0 ]; then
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

# listed NAME KEY COMMAND...: a step whose miss stands in signoff/pending under KEY. The command
# exits 1 for that miss alone, which counts as open, as the sign-off counts a pending row; any
# other failure, or a miss that is not listed, fails.
listed() {
    local name=$1 key=$2
    shift 2
    step "$name" "$@"
    if grep -q "^FAIL" "$step_logs/$name.result" && [ "$(cat "$step_logs/$name.status")" = 1 ] \
        && grep -q "^$key " signoff/pending; then
        sed -i "s/^FAIL $name /open $name /; s/)\$/), listed in signoff\/pending as $key/" "$step_logs/$name.result"
        cat "$step_logs/$name.result"
    fi
}

# prints the count of passed, open and failed steps and fails if any failed
summary() {
    local passed open failed
    passed=$(cat "$step_logs"/*.result | grep -c "^pass")
    open=$(cat "$step_logs"/*.result | grep -c "^open")
    failed=$(cat "$step_logs"/*.result | grep -c "^FAIL")
    echo "$passed passed, $open open, $failed failed in $(($(date +%s) - steps_start)) s"
    [ "$failed" -eq 0 ]
}
