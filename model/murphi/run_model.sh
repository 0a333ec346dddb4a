#!/bin/sh
# ============================================================================
# run_model.sh : build and check one Murphi model variant
# ============================================================================

# usage: run_model.sh BUILD_DIR NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the property or assertion text that must fail.

set -u
build=$1
name=$2
source=$3
expect=$4
shift 4

mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant *: *\)[^;]*;/\1$value;/" "$model"
  grep -q "^  $constant *: *$value;" "$model" || { echo "$name: no constant $constant"; exit 1; }
done

# generate, compile and run
rumur --quiet --deadlock-detection off --threads 4 --output "$build/$name.c" "$model" || exit 1
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1
start=$(date +%s%N)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
seconds="$((elapsed / 10)).$((elapsed % 10))"
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 | cut -d' ' -f1)

# judge
if [ $status -eq 124 ]; then
  result="FAIL (over five minutes)"
elif [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    result="pass"
  else
    result="FAIL ($(grep -m1 -E 'failed|violated|error' "$build/$name.log" | sed 's/^[[:space:]]*//'))"
  fi
else
  if [ $status -ne 0 ] && grep -m1 -E 'failed|violated' "$build/$name.log" | grep -q "$expect"; then
    result="counterexample as expected: $expect"
  else
    result="FAIL (expected: $expect)"
  fi
fi
printf '%-36s %10s states %7s s  %s\n' "$name" "${states:-0}" "$seconds" "$result"
case $result in FAIL*) exit 1 ;; esac
exit 0
