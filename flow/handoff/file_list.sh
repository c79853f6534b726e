#!/bin/sh
# flow/handoff/file_list.sh DIR NAME...: list the named files of DIR with their sizes and SHA-256 in DIR/files.txt
set -eu
dir=$1
shift
cd "$dir"
{
  echo '# name bytes sha256'
  for name in "$@"; do
    printf '%s %s %s\n' "$name" "$(stat -L -c %s "$name")" "$(sha256sum "$name" | cut -d' ' -f1)"
  done
} > files.txt.new
mv files.txt.new files.txt
