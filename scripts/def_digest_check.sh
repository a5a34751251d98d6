#!/bin/bash
# Digest of a final DEF against the released one

set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: def_digest_check.sh DIGESTS.md5 RELEASED_PATH DEF" >&2
  exit 2
fi
digests=$1
released=$2
def=$3

# Find the released digest
wanted=$(awk -v path="$released" '$2 == path { print $1 }' "$digests")
if [ -z "$wanted" ]; then
  echo "def_digest_check: FAIL $digests has no digest of $released"
  exit 1
fi

# Compare
got=$(md5sum < "$def" | cut -d' ' -f1) || { echo "def_digest_check: FAIL cannot read $def"; exit 1; }
if [ "$got" != "$wanted" ]; then
  echo "def_digest_check: FAIL $def has digest $got, the release has $wanted"
  exit 1
fi
echo "def_digest_check: PASS $def is the released $released ($got)"
