#!/bin/sh
# Check one configuration of a Murphi model with rumur.
#
#   run.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or a pattern (grep -E) of the error that a run with a planted fault must report.

set -eu

model=$1
name=$2
expect=$3
shift 3

here=$(dirname "$0")
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# configuration
cp "$here/$model.m" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: $model.m has no constant $constant"
    exit 1
  fi
  sed "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m" > "$out/$name.tmp"
  mv "$out/$name.tmp" "$out/$name.m"
done

# verifier
rumur --quiet --threads "$threads" --pack-state off --output "$out/$name.c" "$out/$name.m"
${CC:-cc} -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# run
start=$(date +%s)
status=0
"$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAILED, see $out/$name.log"
  grep -m 1 -A 1 "error trace for\|violated" "$out/$name.log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -Eq "$expect" "$out/$name.log"; then
  echo "$name: fault found ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: planted fault NOT found, see $out/$name.log"
exit 1
