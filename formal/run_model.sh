#!/bin/sh
# Run one Murphi model
#
# usage: run_model.sh NAME SOURCE pass|fail[:TEXT] [--bound=STEPS] [CONSTANT=VALUE ...]

set -u

name=$1
source=$2
expect=$3
shift 3

# a failure may name the text of the check that must fail
pattern=
case $expect in
  fail:*) pattern=${expect#fail:}; expect=fail ;;
esac

out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# apply the constant overrides to a copy of the model
cp "$source" "$out/$name.m"
bound=0
for setting in "$@"; do
  case $setting in
    --bound=*) bound=${setting#--bound=}; continue ;;
  esac
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$out/$name.m"; then
    echo "$name: no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$out/$name.m"
done

# generate and compile the verifier
echo "$name: rumur $(basename "$source") $*"
rumur --threads "$threads" --deadlock-detection stuck --bound "$bound" \
  --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 || {
  cat "$out/$name.rumur.log"
  exit 1
}
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

# check, with a time limit so that a model that grows fails
start=$(date +%s)
timeout "$limit" stdbuf -oL "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
failure=$(sed -n '/error trace for the error/,/^Startstate/p' "$out/$name.log" \
  | sed -n '3p' | sed "s/^[[:space:]]*//; s|$out/||")
[ -n "$failure" ] || failure=$(grep -i -E 'liveness .*fail|failed|deadlock' "$out/$name.log" \
  | grep -v 'further liveness' | head -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s (see $out/$name.log)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    scope=
    [ "$bound" -eq 0 ] || scope=", to a depth of $bound steps only"
    echo "$name: pass, $explored, ${seconds} s wall$scope"
    exit 0
  fi
  echo "$name: FAIL, $failure (see $out/$name.log)"
  exit 1
fi

# a mutant must fail with an error trace, and on its own check
if [ $status -ne 0 ] && grep -q 'error trace' "$out/$name.log"; then
  if [ -n "$pattern" ] && ! printf '%s\n' "$failure" | grep -q -F "$pattern"; then
    echo "$name: FAIL, failed on another check: $failure (see $out/$name.log)"
    exit 1
  fi
  echo "$name: fails as expected, $failure"
  exit 0
fi
echo "$name: FAIL, the mutant was not caught (see $out/$name.log)"
exit 1
