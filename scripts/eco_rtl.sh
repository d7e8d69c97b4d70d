#!/bin/sh
# Copy of rtl/ with a patch applied or reversed: eco_rtl.sh [-R] PATCH OUT [FILES]
#
# Copies rtl/ to OUT/rtl and applies PATCH to the copy, or with -R takes it
# back out. The patch may change FILES only, a list separated by spaces (by
# default the power-state controller, rtl/link/rll_psc.sv): the script refuses
# a patch that names any other file, one that does not apply or reverse exactly
# (no fuzz, no offset), and a copy that then differs from rtl/ in any other
# file. A reversed copy
# must give rtl/ back byte for byte when the patch is applied to it again.
# rtl/ itself is never written.
set -eu
direction=
done_word=applied
if [ "${1:-}" = "-R" ]; then
  direction=-R
  done_word=reversed
  shift
fi
patch_file=$1
out=$2
allowed=${3:-rtl/link/rll_psc.sv}

fail() {
  echo "eco_rtl: $*" >&2
  rm -rf "$out.partial" "$out.again"
  exit 1
}

[ -f "$patch_file" ] || fail "no patch $patch_file"

# every file that the patch names, with a/ and b/ taken off
named=$(sed -n -e 's/^--- \([^	]*\).*/\1/p' -e 's/^+++ \([^	]*\).*/\1/p' "$patch_file" \
  | sed -e 's|^[ab]/||' | sort -u)
[ -n "$named" ] || fail "$patch_file names no file"
allowed=$(echo $allowed | tr ' ' '\n' | sort -u)
for file in $named; do
  echo "$allowed" | grep -qx "$file" || fail "$patch_file touches $file; only $(echo $allowed) may change"
done

rm -rf "$out.partial" "$out.again"
mkdir -p "$out.partial"
cp -R rtl "$out.partial/rtl"
patch $direction --force -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$out.partial" < "$patch_file" \
  || fail "$patch_file does not go through on rtl/ ($done_word)"
for file in $allowed; do
  grep -q . "$out.partial/$file" || fail "$file is empty after the patch"
done
if patch $direction --force -p1 --dry-run --fuzz=0 --quiet -d "$out.partial" < "$patch_file" >/dev/null 2>&1; then
  fail "$patch_file goes through twice, so it changed nothing"
fi

# the copy differs from rtl/ in the allowed file only
changed=$(diff -rq rtl "$out.partial/rtl" | sed -n 's|^Files rtl/\([^ ]*\) and .*|rtl/\1|p')
extra=$(diff -rq rtl "$out.partial/rtl" | grep -v '^Files ' || true)
[ -z "$extra" ] || fail "the copy has files that rtl/ has not: $extra"
[ "$(echo "$changed" | sort)" = "$allowed" ] || fail "the copy differs from rtl/ in: $(echo $changed)"

# a reversed copy takes the patch again and is then rtl/
if [ -n "$direction" ]; then
  cp -R "$out.partial" "$out.again"
  patch --force -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$out.again" < "$patch_file" \
    || fail "$patch_file does not apply again to the reversed copy"
  diff -rq rtl "$out.again/rtl" >/dev/null || fail "the reversed copy with the patch applied again is not rtl/"
  rm -rf "$out.again"
fi

rm -rf "$out"
mv "$out.partial" "$out"
lines=$(diff -r rtl "$out/rtl" | grep -c '^[<>]')
echo "eco_rtl: $patch_file $done_word on a copy of rtl/ in $out/rtl, which differs from rtl/ in $(echo $allowed) only ($lines lines)"
