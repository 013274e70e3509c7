#!/usr/bin/env bash
set -eu
level=$1
folder=$2
log=$folder/synth.log

# NETLIST
rm -rf "$folder/stages" "$folder/$level.v"
gatesyn --run-record "$folder/run.json" tools/synth.tcl "$level" "$folder" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
{ date -u +%FT%TZ; grep -h "\[FLOW-040\]" "$log" || true; sed 1d "$folder/results.txt"; } > "$folder/record.txt"

# REFERENCE
# The RTL without the scan outputs that layout rewires, for the equivalence check.
options=()
for library in $SYNTH_LIBS; do
  options+=(--lib "$library")
done
for box in $SYNTH_BOXES; do
  options+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${options[@]}" --remove-port scan_out --findings "$folder/reference.findings" \
  -o "$folder/reference.v" $SYNTH_FILES >> "$log" 2>&1
sed -n 2p "$folder/record.txt"
