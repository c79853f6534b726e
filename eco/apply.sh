#!/usr/bin/env bash
# Copies rtl/, macros/, tb/ and model/ into OUT_DIR and applies the patches of revision REV (base or final)
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 base|final OUT_DIR" >&2
  exit 2
fi
rev=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
trees=(rtl macros tb model)

# every final_*.patch in sorted order
case "$rev" in
  base) patches=() ;;
  final)
    shopt -s nullglob
    patches=("$root"/eco/final_*.patch)
    shopt -u nullglob
    if [ ${#patches[@]} -eq 0 ]; then
      echo "apply.sh: no eco/final_*.patch for revision final" >&2
      exit 1
    fi
    ;;
  *)
    echo "apply.sh: unknown revision '$rev', expected base or final" >&2
    exit 2
    ;;
esac

# fresh copy
mkdir -p "$out"
for tree in "${trees[@]}"; do rm -rf "${out:?}/$tree"; done
for tree in "${trees[@]}"; do cp -r "$root/$tree" "$out/"; done

# Patches apply without fuzz, so a hunk that has drifted from the base sources stops the build rather than
# landing in the wrong place. A failed copy is removed, so nothing half patched is left for synthesis or the bench.
for file in "${patches[@]}"; do
  if ! log=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$file" 2>&1); then
    echo "$log" >&2
    echo "apply.sh: ${file#"$root"/} does not apply to the copy for revision $rev" >&2
    for tree in "${trees[@]}"; do rm -rf "${out:?}/$tree"; done
    exit 1
  fi
  echo "$log"
done
