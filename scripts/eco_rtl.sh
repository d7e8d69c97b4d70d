#!/bin/sh
# Patched copy of the frozen RTL: eco_rtl.sh PATCH OUT [FILE]
#
# Copies rtl/ to OUT/rtl and applies PATCH to the copy. The patch may change
# FILE only (by default the power-state controller, rtl/link/rll_psc.sv): the
# script refuses a patch that names any other file, one that does not apply
# exactly (no fuzz, no offset), and a copy that then differs from rtl/ in any
# other file. rtl/ itself is never written.
set -eu
patch_file=$1
out=$2
allowed=${3:-rtl/link/rll_psc.sv}

fail() {
  echo "eco_rtl: $*" >&2
  rm -rf "$out.partial"
  exit 1
}

[ -f "$patch_file" ] || fail "no patch $patch_file"

# every file that the patch names, with a/ and b/ taken off
named=$(sed -n -e 's/^--- \([^	]*\).*/\1/p' -e 's/^+++ \([^	]*\).*/\1/p' "$patch_file" \
  | sed -e 's|^[ab]/||' | sort -u)
[ -n "$named" ] || fail "$patch_file names no file"
for file in $named; do
  [ "$file" = "$allowed" ] || fail "$patch_file touches $file; only $allowed may change"
done

rm -rf "$out.partial"
mkdir -p "$out.partial"
cp -R rtl "$out.partial/rtl"
patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$out.partial" < "$patch_file" \
  || fail "$patch_file does not apply to rtl/"
grep -q . "$out.partial/$allowed" || fail "$allowed is empty after the patch"
if patch -p1 --dry-run --fuzz=0 --quiet -d "$out.partial" < "$patch_file" >/dev/null 2>&1; then
  fail "$patch_file applies twice, so it changed nothing"
fi

# the copy differs from rtl/ in the allowed file only
changed=$(diff -rq rtl "$out.partial/rtl" | sed -n 's|^Files rtl/\([^ ]*\) and .*|rtl/\1|p')
extra=$(diff -rq rtl "$out.partial/rtl" | grep -v '^Files ' || true)
[ -z "$extra" ] || fail "the copy has files that rtl/ has not: $extra"
[ "$changed" = "$allowed" ] || fail "the copy differs from rtl/ in: $changed"

rm -rf "$out"
mv "$out.partial" "$out"
echo "eco_rtl: $patch_file applied to a copy of rtl/ in $out/rtl; only $allowed differs ($(diff "rtl/$(echo "$allowed" | sed 's|^rtl/||')" "$out/$allowed" | grep -c '^[<>]') lines)"
