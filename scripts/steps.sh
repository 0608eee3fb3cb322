# ----------------------------------------------------------------------------
# steps.sh: step runner of the landing and sign-off scripts
# ----------------------------------------------------------------------------

# The caller sets OUT, the folder of the step logs, and STEP_LABEL, which
# starts each line that a step prints.
passed=0
failed=0
failures=()

# One step: its name, then the command. The output goes to a log of its own.
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "$STEP_LABEL: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$STEP_LABEL: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}
