#!/bin/sh
# A linked copy of a hand-off whose fast tile view is the slow one, listed afresh (SOURCE TARGET)
set -eu
source=$(readlink -f "$1")
target=$2
rm -rf "$target"
mkdir -p "$target"
names=$(grep -v '^#' "$source/files.txt" | cut -d' ' -f1)
for name in $names; do
  ln -s "$source/$name" "$target/$name"
done
rm "$target/ppe_tile_ff.lib"
ln -s "$source/ppe_tile_ss.lib" "$target/ppe_tile_ff.lib"
sh flow/handoff/file_list.sh "$target" $names
