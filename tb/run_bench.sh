#!/bin/sh
# Runs every line of tb/runs, or of the file in BENCH_RUNS, under a simulator command
# and judges each run by its last line
set -u
logs=$1
shift
runs=${BENCH_RUNS:-tb/runs}
mkdir -p "$logs"
passed=0
failed=0
while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  "$@" $args +period_ns=0.937 > "$log" 2>&1
  code=$?

  # Verilator reports its finish on lines that begin with a dash
  verdict=$(sed '/^- /,$d' "$log" | grep -v '^FIGURE ' | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "pass  $args"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' "$log" || echo "last line: $verdict")
    echo "FAIL  $args  ($reason, see $log)"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/      /'
done < "$runs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
