#!/bin/sh
set -u
model=$1
out=$2
name=$3
edit=$4
expected=$5
threads=${MURPHI_THREADS:-4}

mkdir -p "$out"
sed "$edit" "$model" > "$out/$name.m"
if cmp -s "$model" "$out/$name.m"; then
  echo "HAZARD $name: the edit changed nothing" >&2
  exit 1
fi

rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 || {
  echo "HAZARD $name: model did not translate" >&2
  exit 1
}
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1
timeout 600 "$out/$name" > "$out/$name.log" 2>&1

if grep -q "error(s) found" "$out/$name.log" && grep -qF "$expected" "$out/$name.log"; then
  echo "HAZARD $name: shown ($expected)"
  exit 0
fi
echo "HAZARD $name: not shown, see $out/$name.log" >&2
exit 1
