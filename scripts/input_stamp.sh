#!/bin/sh
# Input stamp of a build step: input_stamp.sh STAMP FILE..

# The stamp holds a hash of each input and is written only when one of them
# changed, so a step that depends on it reruns on new content, never on a
# touched date.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
if ! sha256sum "$@" > "$stamp.new"; then
  rm -f "$stamp.new"
  exit 1
fi

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  exit 0
fi

if [ -f "$stamp" ]; then
  changed=$(diff "$stamp" "$stamp.new" | sed -n 's/^> [0-9a-f]*  //p' | tr '\n' ' ')
  echo "new inputs of $(basename "$stamp" .stamp): $changed"
fi
mv "$stamp.new" "$stamp"
