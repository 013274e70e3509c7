# Step runner shared by the CI and sign-off scripts. Each step's output goes
# to $STEP_LOGS/NAME.log, and summarize prints the closing count.
passed=0
failed=0
failures=()
mkdir -p "$STEP_LOGS"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -15 "$STEP_LOGS/$name.log" | sed 's/^/    /'
  fi
}

summarize() {
  echo "${#failures[@]} failing step(s): ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}
