# ============================================================================
# expect.sh : good and bad input cases of the self-tests
# ============================================================================
# Sourced by the self-test scripts, which set work and count passed and
# failed.

# expect pass|fail NAME MESSAGE COMMAND...: a failure must print MESSAGE
expect() {
    local want=$1 name=$2 message=$3; shift 3
    if "$@" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [[ $got == fail && $want == fail ]] && ! grep -q -- "$message" "$work/$name.log"; then
        got="fail without '$message'"
    fi
    if [[ $got == "$want" ]]; then
        echo "ok    $name ($got as expected)"
        passed=$((passed + 1))
    else
        echo "WRONG $name ($got, expected $want)"
        sed 's/^/      /' "$work/$name.log" | tail -n 8
        failed=$((failed + 1))
    fi
}
