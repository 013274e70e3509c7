# Step runner shared by the CI and sign-off scripts. Each step's output goes
# to $STEP_LOGS/NAME.log, and summarize prints the closing count.
passed=0
failed=0
failures=()
background_names=()
background_pids=()
mkdir -p "$STEP_LOGS"

count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s)"
    tail -15 "$STEP_LOGS/$name.log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS status=0
  "$@" > "$STEP_LOGS/$name.log" 2>&1 || status=$?
  count "$name" "$status" $((SECONDS - start))
}

# BACKGROUND STEPS
# A step started in the background writes its exit status and time beside
# its log; collect waits for every such step and counts it. A step whose
# status file is missing counts as failed.
logged() {
  local name=$1
  shift
  local start=$SECONDS status=0
  "$@" > "$STEP_LOGS/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$STEP_LOGS/$name.status"
}

background() {
  local name=$1
  shift
  rm -f "$STEP_LOGS/$name.status"
  logged "$name" "$@" &
  background_pids+=($!)
  background_names+=("$name")
}

# A chain runs its steps one after another in the background. Each line of
# its list is a step's name and command; each step is counted by collect.
chain() {
  local line name
  local -a words
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    read -r -a words <<< "$line"
    rm -f "$STEP_LOGS/${words[0]}.status"
    background_names+=("${words[0]}")
  done <<< "$1"
  (
    while IFS= read -r line; do
      [ -n "$line" ] || continue
      read -r -a words <<< "$line"
      logged "${words[@]}"
    done <<< "$1"
  ) &
  background_pids+=($!)
}

collect() {
  [ ${#background_pids[@]} -eq 0 ] || wait "${background_pids[@]}"
  local name status seconds
  for name in "${background_names[@]}"; do
    if [ -s "$STEP_LOGS/$name.status" ]; then
      read -r status seconds < "$STEP_LOGS/$name.status"
    else
      status=1
      seconds=0
      echo "no status written" >> "$STEP_LOGS/$name.log"
    fi
    count "$name" "$status" "$seconds"
  done
  background_names=()
  background_pids=()
}

summarize() {
  echo "${#failures[@]} failing step(s): ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}
