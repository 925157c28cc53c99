#!/bin/sh
set -eu

if [ $# -lt 3 ]; then
  echo "usage: run.sh SOURCE NAME pass|reject [SED-EXPRESSION ...]" >&2
  exit 2
fi

source=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# CONFIGURATION
# Each expression must change the model, so that a renamed constant cannot
# leave a fault or size silently unapplied.
cp "$source" "$build/$name.m"
for expression in "$@"; do
  sed -e "$expression" "$build/$name.m" > "$build/$name.next"
  if cmp -s "$build/$name.m" "$build/$name.next"; then
    echo "FAIL $name: '$expression' changes nothing in $source" >&2
    exit 1
  fi
  mv "$build/$name.next" "$build/$name.m"
done

# VERIFIER
rumur --quiet --deadlock-detection off --pack-state off --threads "$threads" \
  --output "$build/$name.c" "$build/$name.m"
gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
begin=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - begin ))

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log")
message=$(awk '/error trace for the error:/ { found = 1; next } found && NF { sub(/^[[:space:]]+/, ""); print; exit }' "$build/$name.log")

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time limit of $limit s reached, see $build/$name.log" >&2
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $build/$name.log (exit $status)" >&2
  exit 1
fi

case $expect in
  pass)
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: $states states, $seconds s"
      exit 0
    fi
    echo "FAIL $name: $message ($states states, $seconds s, see $build/$name.log)" >&2
    exit 1
    ;;
  reject)
    if [ "$status" -eq 1 ] && grep -q "error(s) found" "$build/$name.log" && [ -n "$message" ]; then
      echo "REJECTED $name: $message ($states states, $seconds s)"
      exit 0
    fi
    echo "FAIL $name: seeded fault not rejected (exit $status, $states states, $seconds s)" >&2
    exit 1
    ;;
  *)
    echo "FAIL $name: expectation '$expect' is neither pass nor reject" >&2
    exit 1
    ;;
esac
