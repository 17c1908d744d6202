#!/bin/sh
# usage: handoff_manifest.sh DESIGN DATABASE MANIFEST VIEW...
set -e

design=$1
database=$2
manifest=$3
shift 3

for view in "$@"; do
  test -f "$view" || { echo "$design: $view is missing"; exit 1; }
done
test -f "$database" || { echo "$design: $database is missing"; exit 1; }

commit=$(git rev-parse HEAD)
changes=$(git --no-optional-locks status --porcelain)

{
  echo "design $design"
  echo "commit $commit"
  if [ -z "$changes" ]; then
    echo "working tree clean"
  else
    echo "working tree modified"
    echo "$changes" | sed 's/^/  /'
  fi
  echo "database $(sha1sum < "$database" | cut -d' ' -f1) $database"
  for view in "$@"; do
    echo "$(sha1sum < "$view" | cut -d' ' -f1)  $(basename "$view")"
  done
} > "$manifest.part"
mv "$manifest.part" "$manifest"
