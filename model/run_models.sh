#!/usr/bin/env bash
# usage: run_models.sh RUN_LIST BUILD_DIR [THREADS]
set -u

runs=$1
out=$2
threads=${3:-2}
here=$(cd "$(dirname "$0")" && pwd)

command -v rumur >/dev/null || { echo "model: rumur not found"; exit 1; }
command -v cc >/dev/null || { echo "model: cc not found"; exit 1; }
mkdir -p "$out"

passed=0
failed=0
while IFS='|' read -r model name overrides options expect; do
  model=$(echo "$model" | xargs)
  [ -z "$model" ] && continue
  case $model in \#*) continue ;; esac
  name=$(echo "$name" | xargs)
  overrides=$(echo "$overrides" | xargs)
  options=$(echo "$options" | xargs)
  expect=$(echo "$expect" | xargs)
  source_file=$here/chp_$model.m
  variant=$out/${model}_$name
  cp "$source_file" "$variant.m"

  # constant overrides edit the const section in place
  if [ "$overrides" != "-" ]; then
    for item in $overrides; do
      key=${item%%=*}
      value=${item#*=}
      grep -q "^  $key: " "$variant.m" || { echo "FAIL $model/$name: no constant $key"; failed=$((failed + 1)); continue 2; }
      sed -i "s/^  $key: .*;/  $key: $value;/" "$variant.m"
    done
  fi
  [ "$options" = "-" ] && options=

  if ! rumur --quiet --threads "$threads" $options --output "$variant.c" "$variant.m" > "$variant.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$variant" "$variant.c" -lpthread > "$variant.cc.log" 2>&1; then
    echo "FAIL $model/$name: build failed, see $variant.gen.log and $variant.cc.log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout 300 "$variant" > "$variant.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$variant.log" | tail -1)
  if [ $code -eq 124 ]; then
    echo "FAIL $model/$name: over 300 s"
    failed=$((failed + 1))
    continue
  fi

  found=$(grep -A2 'error trace for the error' "$variant.log" | tail -1 | sed 's/^[[:space:]]*//')
  steps=$(grep -c ' fired\.$' "$variant.log")
  steps=$((steps > 0 ? steps - 1 : 0))
  if [ "$expect" = "pass" ]; then
    if [ $code -eq 0 ] && grep -q 'No error found' "$variant.log"; then
      echo "PASS $model/$name: $states, ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $model/$name: ${found:-exit code $code}"
      failed=$((failed + 1))
    fi
  else
    if [ $code -ne 0 ] && printf '%s' "$found" | grep -qF "$expect"; then
      echo "PASS $model/$name: found \"$expect\" after $steps steps, $states, ${seconds} s"
      passed=$((passed + 1))
    else
      echo "FAIL $model/$name: expected \"$expect\", got \"${found:-no error}\""
      failed=$((failed + 1))
    fi
  fi
done < "$runs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
