#!/bin/sh
# Runs one netlist testbench in its folder; it passes only by its own pass line
set -u
folder=$1
name=$2
verdict=$3
shift 3
cd "$folder" || exit 1

# A run that hangs is ended after ten minutes and fails
/usr/bin/time -f "$name %e s %M kB" -o "$name.time" timeout 600 "$@" > "$name.log" 2>&1
code=$?

tail -n 45 "$name.log"
cat "$name.time"
if [ "$code" -eq 0 ] && grep -q "^$verdict PASS" "$name.log" && ! grep -q "^$verdict FAIL" "$name.log"; then
  exit 0
fi
echo "$name: failed with exit code $code, see $folder/$name.log"
exit 1
