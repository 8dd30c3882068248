#!/usr/bin/env bash
# Copy of a spare list without its first flop line: spares_unlisted_flop.sh IN OUT
set -euo pipefail

awk '!dropped && $2 ~ /^SDF/ { dropped = 1; print "spares_unlisted_flop: dropped " $1 > "/dev/stderr"; next }
     { print }
     END { if (!dropped) { print "spares_unlisted_flop: no flop in the list" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
