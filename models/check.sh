#!/bin/sh
# Rumur run of one model configuration

build=$1
model=$2
name=$3
deadlock=$4
expect=$5
shift 5

mkdir -p "$build" || exit 1
source="$build/$name.m"
log="$build/$name.log"

# Override constants
cp "$model" "$source" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

echo "$name: generating verifier ($*)"
rumur --threads "${THREADS:-4}" --deadlock-detection "$deadlock" $RUMUR_OPTIONS "$source" -o "$build/$name.c" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Limit time and, when MEMORY_LIMIT gives kilobytes, address space
limit=${TIME_LIMIT:-300}
echo "$name: checking, at most $limit s${MEMORY_LIMIT:+ and $MEMORY_LIMIT kB}"
start=$(date +%s)
(
  if [ -n "$MEMORY_LIMIT" ]; then
    ulimit -v "$MEMORY_LIMIT" || exit 1
  fi
  exec timeout "$limit" "$build/$name"
) > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E 'states, .* rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, timed out after $seconds s"
  exit 1
fi

# Expect a clean run, or else the named error
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: PASS, $states ($seconds s)"
    exit 0
  fi
  echo "$name: FAIL, see $log"
  grep -A2 'error trace' "$log" | tail -1
  grep 'not hit' "$log"
  exit 1
fi

found=$(grep -A2 'error trace' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
if [ $status -ne 0 ] && echo "$found" | grep -qF "$expect"; then
  echo "$name: counterexample found as expected, \"$found\", $states ($seconds s)"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", got \"$found\" (exit $status), see $log"
exit 1
