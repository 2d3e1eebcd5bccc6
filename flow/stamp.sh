#!/bin/bash
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
mkdir -p "$(dirname "$stamp")"
{
  for file in "${files[@]}"; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  printf '%s\n' "$*"
} > "$stamp.new"
# the stamp keeps its date unless the content of the inputs changed, so make restarts
# a stage on new content and not on newer dates
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stage inputs changed: $stamp"
fi
