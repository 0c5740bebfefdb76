# step NAME COMMAND...: runs one check with its log in $step_logs and writes its result beside it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$step_logs/$name.log" 2>&1; then
        echo "pass $name ($((SECONDS - start)) s)" | tee "$step_logs/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee "$step_logs/$name.result"
        tail -25 "$step_logs/$name.log"
    fi
}

# prints the count of passed and failed steps and fails if any failed
summary() {
    local passed failed
    passed=$(cat "$step_logs"/*.result | grep -c "^pass")
    failed=$(cat "$step_logs"/*.result | grep -c "^FAIL")
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
