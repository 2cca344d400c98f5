#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PATCH CONFIG RUN"
  exit 2
fi

patch_file=$(realpath "$1")
config=$2
run=$3
name=$(basename "$patch_file" .patch)_$config
copy=build/mutants/$name

# PROJECT COPY
rm -rf "$copy"
mkdir -p "$copy"
git ls-files -co --exclude-standard -z | tar --null -T - -cf - | tar -xf - -C "$copy"

# A final configuration reads the patched sources, so the mutant goes into them.
target=$copy
case "$config" in
  *_final)
    make -s -C "$copy" final-sources
    target=$copy/build/eco/final/src
    ;;
esac
patch -p1 -s --no-backup-if-mismatch -d "$target" < "$patch_file"

# BENCH
set +e
(cd "$copy" && signoff run "signoff/$config.toml" --only bench --out build/signoff/bench) > "$copy/signoff.log" 2>&1
set -e
log=$copy/build/signoff/bench/bench/run.test=$run.log
grep -E '^(PASS|FAIL) +bench|^SIGNOFF' "$copy/signoff.log" || true
if [ ! -f "$log" ]; then
  echo "MUTANT ERROR $name: no log of run $run"
  exit 1
fi
if grep -q 'BENCH FAIL' "$log"; then
  echo "MUTANT CAUGHT $name by run $run: $(grep -m1 'BENCH FAIL' "$log")"
  exit 0
fi
echo "MUTANT SURVIVED $name: run $run passed"
exit 1
