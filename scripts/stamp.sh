#!/bin/sh
# Content stamp of a stage's inputs: the stamp file is rewritten only when
# the contents change, so make redoes the stage on content, not on dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "${STAMP_TEXT:-}"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
