#!/bin/sh
# usage: expect_failure.sh CASE LOG COMMAND...
# The command is a check run on a spoiled input. It must exit non-zero and name the fault that the
# case's "# expect:" line gives; any other outcome fails.
case_file=$1
log=$2
shift 2
name=$(basename "$case_file")
[ "$name" = expect ] && name=$(basename "$(dirname "$case_file")")
expect=$(sed -n 's/^# expect: //p' "$case_file")
[ -n "$expect" ] || { echo "$name: the case has no '# expect:' line"; exit 1; }
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "$name: the check passed a bad input, see $log"
  exit 1
fi
if ! grep -q -e "miss: .*$expect" -e "MISS .*$expect" -e "FAIL.*$expect" "$log"; then
  echo "$name: the check failed without naming '$expect', see $log"
  tail -5 "$log"
  exit 1
fi
echo "$name: fails as expected: $(grep -m1 -e "miss: .*$expect" -e "MISS .*$expect" -e "FAIL.*$expect" "$log" | sed 's/^ *//')"
