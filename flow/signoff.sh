#!/bin/sh
set -u
build=$1
threads=$2
shift 2
misses=""
note() {
  misses="$misses${misses:+, }$1"
}

# RELEASE 1.0
# The ECO database is built while release 1.0 is judged, then the ECO configuration runs.
make -k checks THREADS="$threads" > "$build/checks.log" 2>&1 &
checks=$!
signoff run signoff/edenton_mds.toml -j "$threads" "$@" > "$build/signoff.log" 2>&1 &
release=$!

# RELEASE 1.1
mkdir -p build/eco
make eco-final THREADS="$threads" > build/eco/build.log 2>&1
built=$?
wait $release || note "signoff run of release 1.0"
wait $checks || note "own checks of release 1.0"
if [ $built -eq 0 ]; then
  make eco-checks THREADS="$threads" > build/eco/checks.log 2>&1 &
  eco_checks=$!
  signoff run signoff/edenton_mds_eco.toml -j "$threads" "$@" > build/eco/signoff.log 2>&1 || note "signoff run of release 1.1"
  wait $eco_checks || note "own checks of release 1.1"
else
  tail -20 build/eco/build.log
  note "ECO build"
fi

# VERDICTS
cat "$build/signoff.log" "$build/checks.log"
[ $built -eq 0 ] && cat build/eco/signoff.log build/eco/checks.log
echo "release 1.0: $(grep '^SIGNOFF' "$build/signoff.log" | tail -1)"
[ $built -eq 0 ] && echo "release 1.1: $(grep '^SIGNOFF' build/eco/signoff.log | tail -1)"
if [ -n "$misses" ]; then
  echo "signoff: failed $misses"
  exit 1
fi
