# ============================================================================
# expect_failure.sh  Shared case runner of the bad-input scripts
# ============================================================================

# $1 case name, $2 line that the failing check must print, rest the check.
# The caller sets work, passed and failed.
expect_failure() {
    local name=$1 expected=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -qE "$expected" "$work/$name.log"; then
        echo "PASS  $name  rejected: $(grep -m1 -E "$expected" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name  exited $status without '$expected', see $work/$name.log"
        failed=$((failed + 1))
    fi
}
