#!/bin/sh
# Compare the ECO's top database with release 1.0's, byte for byte.
# Usage: same_top.sh RELEASE_ODB ECO_ODB; exits 1 when they differ or one is missing.
release=$1
eco=$2
for f in "$release" "$eco"; do
  if [ ! -f "$f" ]; then
    echo "gbx_top_eco1-same: FAIL, $f not found"
    exit 1
  fi
done
if cmp -s "$release" "$eco"; then
  echo "gbx_top_eco1-same: PASS, $eco equals $release (SHA-1 $(sha1sum < "$release" | cut -c1-12))"
else
  echo "gbx_top_eco1-same: FAIL, $eco differs from $release"
  exit 1
fi
