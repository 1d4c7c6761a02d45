#!/bin/sh
set -u
build=$1
threads=$2
shift 2

make -k checks THREADS="$threads" > "$build/checks.log" 2>&1 &
checks=$!
misses=""
signoff run signoff/edenton_mds.toml -j "$threads" "$@" || misses="signoff run"
wait $checks || misses="$misses${misses:+, }own checks"
cat "$build/checks.log"
if [ -n "$misses" ]; then
  echo "signoff: failed $misses"
  exit 1
fi
