#!/usr/bin/env bash
# Copies rtl/ and macros/ into OUT_DIR and applies the patches of revision REV (base or final)
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 base|final OUT_DIR" >&2
  exit 2
fi
rev=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

case "$rev" in
  base) patches=() ;;
  final) patches=("$root/eco/final_atomics.patch") ;;
  *)
    echo "apply.sh: unknown revision '$rev', expected base or final" >&2
    exit 2
    ;;
esac

# fresh copy
mkdir -p "$out"
rm -rf "$out/rtl" "$out/macros"
cp -r "$root/rtl" "$root/macros" "$out/"

# Patches apply without fuzz, so a hunk that has drifted from the base RTL stops the build rather than
# landing in the wrong place. A failed copy is removed, so nothing half patched is left for synthesis.
for file in "${patches[@]}"; do
  if ! log=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$file" 2>&1); then
    echo "$log" >&2
    echo "apply.sh: ${file#"$root"/} does not apply to rtl/ for revision $rev" >&2
    rm -rf "$out/rtl" "$out/macros"
    exit 1
  fi
  echo "$log"
done
