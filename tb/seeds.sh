#!/bin/bash
# Bench runs over a list of seeds

set -u
binary=$1
logs=$2
period=$3
jobs=$4
seeds=$5
limit=$6
shift 6

# Fail when there is nothing to run
if [ -z "$seeds" ] || [ $# -eq 0 ]; then
  echo "seeds: no seeds or no runs given"
  exit 1
fi
mkdir -p "$logs"
rm -f "$logs"/*.result

# Give every run each seed in place of its own, once
list=$logs/runs.txt
for seed in $seeds; do
  for plusargs in "$@"; do
    echo "$(echo "$plusargs" | sed -e 's/ *+seed=[0-9]*//g') +seed=$seed"
  done
done | awk '!seen[$0]++' > "$list"
total=$(wc -l < "$list")
echo "seeds: $total runs at $period ns, $jobs at a time, logs in $logs"

# Judge one run with tb/run.sh, under a wall-clock limit
run_one() {
  local plusargs=$1
  local name
  local status
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  timeout "$limit" "$(dirname "$0")/run.sh" "$binary" "$logs" "$period" "$plusargs" > "$logs/$name.out" 2>&1
  status=$?
  echo "$status" > "$logs/$name.result"
  if [ "$status" -eq 0 ]; then
    printf "seeds: %-28s pass\n" "$name"
  else
    printf "seeds: %-28s FAIL\n" "$name"
  fi
}

# Keep up to the given number of runs going
start=$(date +%s)
running=0
while IFS= read -r plusargs; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one "$plusargs" &
  running=$((running + 1))
done < "$list"
wait

# List the failing runs in run order, with the first failed check of each
failed=0
passed=0
echo "seeds: results at $period ns"
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  status=$(cat "$logs/$name.result" 2>/dev/null)
  if [ "$status" = 0 ] && grep -q "^1 passed, 0 failed" "$logs/$name.out"; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  if [ "$status" = 124 ]; then
    message="no result after $limit s"
  else
    message=$(grep -m 1 'CHECK FAILED\|BENCH FAIL\|%Error' "$logs/$name.log" 2>/dev/null)
    [ -n "$message" ] || message=$(grep -v '^- ' "$logs/$name.log" 2>/dev/null | tail -n 1)
    [ -n "$message" ] || message=$(head -n 1 "$logs/$name.out" 2>/dev/null)
    [ -n "$message" ] || message="no log (status ${status:-none})"
  fi
  printf "FAIL %-12s seed %-3s %s ns  %s\n" "$test" "$seed" "$period" "$message"
done < "$list"
echo "seeds: $total runs in $(( $(date +%s) - start )) s, $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$total" ]
