#!/bin/sh
set -u
build=$1
threads=$2
shift 2
misses=""
note() {
  misses="$misses${misses:+, }$1"
}

# THE 1 GHZ GRADE
make -k checks THREADS="$threads" > "$build/checks.log" 2>&1 &
checks=$!
signoff run signoff/edenton_mds_1ghz.toml -j "$threads" "$@" > "$build/signoff.log" 2>&1 || note "signoff run"

# FUNCTION AT 1.111 NS
signoff run signoff/edenton_mds_1ghz_bench1111.toml --only design,bench,coverage,mutants,gatesim -j "$threads" \
  > "$build/signoff_bench1111.log" 2>&1 || note "function checks with the bench at 1.111 ns"
wait $checks || note "own checks"

# VERDICTS
cat "$build/signoff.log" "$build/signoff_bench1111.log" "$build/checks.log"
echo "1 GHz grade: $(grep '^SIGNOFF' "$build/signoff.log" | tail -1)"
echo "bench at 1.111 ns: $(grep '^SIGNOFF' "$build/signoff_bench1111.log" | tail -1)"
if [ -n "$misses" ]; then
  echo "signoff: failed $misses"
  exit 1
fi
