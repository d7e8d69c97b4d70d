#!/bin/sh
# Release 1.1 base check: base_check.sh DIGESTS THREADS [ROOT]
#
# Stops the build unless each file of DIGESTS, read under ROOT (default .),
# has its recorded digest, and THREADS is the layout thread count that the
# digests hold for: release 1.2's ECO and sign-off start from release 1.1's
# layouts only.
set -eu
digests=$1
threads=$2
root=${3:-.}

pinned=$(sed -n 's/^# threads: *\([0-9]*\).*/\1/p' "$digests")
if [ -z "$pinned" ]; then
  echo "base_check: $digests gives no thread count" >&2
  exit 1
fi
if [ "$threads" != "$pinned" ]; then
  echo "base_check: the layouts were built at $threads threads; release 1.1's digests hold for $pinned" >&2
  exit 1
fi

failed=0
grep -v '^#' "$digests" | while read -r digest file; do
  [ -n "$digest" ] || continue
  if [ ! -f "$root/$file" ]; then
    echo "base_check: $file is missing" >&2
    exit 1
  fi
  actual=$(sha256sum "$root/$file" | cut -d' ' -f1)
  if [ "$actual" != "$digest" ]; then
    echo "base_check: $file is not release 1.1's ($actual, expected $digest)" >&2
    exit 1
  fi
done || failed=1
[ "$failed" -eq 0 ] || exit 1
count=$(grep -vc '^#' "$digests")
echo "base_check: $count files equal release 1.1's, built at $threads threads"
