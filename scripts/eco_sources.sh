#!/bin/sh
# Copies of rtl/, tb/, tests/ and scripts/ in build/eco/src with the patches in eco/ applied exactly.
set -eu
cd "$(dirname "$0")/.."

out=build/eco/src
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests scripts "$out"/

for patch in eco/*.patch; do
  patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$patch" \
    || { echo "eco sources: $patch does not apply to this checkout"; exit 1; }
done
echo "eco sources: $(ls eco/*.patch | wc -l) patches applied in $out"
