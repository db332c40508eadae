#!/bin/bash
# Compares two abstracts of the slice (LEF), pin by pin and obstruction by
# obstruction, and fails when they differ. The top is placed and routed on
# the abstract written from the slice's clock-tree database, and streamed and
# signed off with the final one; the two must agree.
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 PROVISIONAL.lef FINAL.lef" >&2; exit 2; }
for f in "$1" "$2"; do
  [ -s "$f" ] || { echo "same_abstract: missing or empty $f" >&2; exit 1; }
  grep -q '^MACRO rps_slice' "$f" || { echo "same_abstract: no MACRO rps_slice in $f" >&2; exit 1; }
done
# the MACRO block, without comments and blank lines
body() { sed -n '/^MACRO rps_slice/,/^END rps_slice/p' "$1" | sed 's/#.*//' | grep -v '^[[:space:]]*$'; }
if ! diff <(body "$1") <(body "$2") > /tmp/same_abstract.$$; then
  echo "same_abstract: $1 and $2 differ:" >&2
  head -20 /tmp/same_abstract.$$ >&2
  echo "($(grep -c '^[<>]' /tmp/same_abstract.$$) lines differ)" >&2
  rm -f /tmp/same_abstract.$$
  exit 1
fi
rm -f /tmp/same_abstract.$$
echo "same_abstract: $(body "$1" | grep -c '^ *PIN ') pins and the obstructions agree"
