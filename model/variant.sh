#!/bin/sh
set -eu

build=$1
model=$2
constant=$3
value=$4
message=$5
shift 5

name=${model}_${constant}
sed "s/^\(  $constant:\) [a-z]*;/\1 $value;/" "$model.m" > "$build/$name.m"
if cmp -s "$model.m" "$build/$name.m"; then
  echo "variant $name: constant $constant not found" >&2
  exit 1
fi

# Further settings, such as a cut that the counterexample does not need
for setting in "$@"; do
  sed "s/^\(  ${setting%%=*}:\) [a-z0-9]*;/\1 ${setting#*=};/" "$build/$name.m" > "$build/$name.tmp"
  if cmp -s "$build/$name.m" "$build/$name.tmp"; then
    echo "variant $name: setting $setting not applied" >&2
    exit 1
  fi
  mv "$build/$name.tmp" "$build/$name.m"
done

# A variant stops at a shallow counterexample, so it is compiled without
# optimization, which saves most of its time. One thread keeps the search
# order, and so the counterexample found first, the same on every run.
rumur --threads 1 --pack-state off --counterexample-trace full --output "$build/$name.c" "$build/$name.m"
cc -std=c11 -O0 -Wno-cpp -mcx16 -o "$build/$name.verifier" "$build/$name.c" -lpthread

status=0
timeout 300 "$build/$name.verifier" > "$build/$name.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "$message" "$build/$name.log"; then
  echo "variant $name: expected counterexample \"$message\", exit status $status" >&2
  exit 1
fi
echo "variant $name: counterexample as expected"
