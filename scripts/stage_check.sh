#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
folder=build/checks/stage
rm -rf "$folder"
mkdir -p "$folder"
failed=0

# RUNNER
# An edit given as a sed script is applied to a copy of the runner.
stage=$PWD/$folder/stage.py
if [ $# -gt 0 ]; then
  sed -f "$1" scripts/stage.py > "$stage"
  if cmp -s scripts/stage.py "$stage"; then
    echo "FAIL stage-check: $1 changes nothing"
    exit 1
  fi
else
  cp scripts/stage.py "$stage"
fi
chmod +x "$stage"

# CASES
# A stage that copies its input and counts its own runs
expect_runs() {
  local name=$1
  local expected=$2
  (cd "$folder" && "$stage" output.txt input.txt -- bash -c 'cp input.txt output.txt; echo run >> runs.txt') > /dev/null
  local runs
  runs=$(cat "$folder/runs.txt" 2> /dev/null | wc -l)
  if [ "$runs" -eq "$expected" ]; then
    echo "PASS stage-check $name"
  else
    echo "FAIL stage-check $name: $runs runs, expected $expected"
    failed=1
  fi
}

echo first > "$folder/input.txt"
expect_runs "first run" 1
expect_runs "nothing changed" 1
touch "$folder/input.txt"
expect_runs "input touched" 1
echo second > "$folder/input.txt"
expect_runs "input changed" 2
echo corrupt > "$folder/output.txt.inputs"
expect_runs "corrupt record" 3
rm "$folder/output.txt.inputs"
expect_runs "missing record" 4
exit $failed
