#!/bin/bash
# Testbench runner

set -u
binary=$1
logs=$2
period=$3
shift 3

# Fail when the bench was not built
if [ ! -x "$binary" ]; then
  echo "bench binary $binary missing"
  exit 1
fi
mkdir -p "$logs"

# Run each plusargs entry and judge it by its last line, as sign-off does
passed=0
failed=0
start=$(date +%s%N)
for plusargs in "$@"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$logs/$name.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$binary" $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - run_start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "%-24s pass %6d ms\n" "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    printf "%-24s FAIL %6d ms  %s\n" "$name" "$milliseconds" "$(grep -m 1 'CHECK FAILED\|BENCH FAIL\|%Error' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
echo "total $(( ($(date +%s%N) - start) / 1000000 )) ms"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
