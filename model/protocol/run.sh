#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD_DIR:-$here/../../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found; install the Debian package rumur and gcc" >&2
    exit 1
  fi
done

mkdir -p "$work"
failures=0

# check MODEL EXPECT [CONSTANT=VALUE MESSAGE]
# EXPECT is pass, or fail when the constant's change must give the message.
check() {
  local model=$1 expect=$2 setting=${3:-} message=${4:-}
  local name=$model label=$model
  local source=$here/$model.m

  if [[ -n $setting ]]; then
    local constant=${setting%%=*} value=${setting#*=}
    name=${model}_${constant}_${value}
    label="$model $setting"
    if [[ $(grep -cE "^  $constant: [0-9]+;" "$source") -ne 1 ]]; then
      echo "model $label: constant $constant not found once in $model.m, FAIL"
      failures=$((failures + 1))
      return
    fi
    sed -E "s/^  $constant: [0-9]+;/  $constant: $value;/" "$source" > "$work/$name.m"
  else
    cp "$source" "$work/$name.m"
  fi

  # Generate, compile and run
  if ! rumur --threads "$threads" --deadlock-detection off \
         -o "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1; then
    echo "model $label: rumur failed (see $work/$name.rumur.log), FAIL"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
         > "$work/$name.gcc.log" 2>&1; then
    echo "model $label: gcc failed (see $work/$name.gcc.log), FAIL"
    failures=$((failures + 1))
    return
  fi

  local status=0
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?

  # Summary line
  local summary
  summary=$(grep -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$work/$name.log" | tail -n 1 || true)
  if [[ $status -eq 124 ]]; then
    echo "model $label: timed out after ${limit}s, FAIL"
    failures=$((failures + 1))
    return
  fi
  if [[ -z $summary ]]; then
    echo "model $label: no state count in $work/$name.log (exit $status), FAIL"
    failures=$((failures + 1))
    return
  fi
  summary=$(sed -E 's/([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s/\1 states, \2 rules fired, \3 s/' <<< "$summary")

  if [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$work/$name.log"; then
      echo "model $label: $summary, pass"
    else
      local found
      found=$(grep -A 2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed -E 's/^[[:space:]]+//' || true)
      echo "model $label: $summary, FAIL (${found:-exit $status}; see $work/$name.log)"
      failures=$((failures + 1))
    fi
  else
    if [[ $status -eq 1 ]] && grep -q 'error(s) found' "$work/$name.log" \
       && grep -qF "$message" "$work/$name.log"; then
      echo "model $label: $summary, counterexample found as expected ($message)"
    else
      echo "model $label: $summary, FAIL (expected a counterexample: $message)"
      failures=$((failures + 1))
    fi
  fi
}

check ebuf_messages pass
check ebuf_messages fail STAMP_SPREAD_CHECK=1 'head stamps lie within the queued count'
check ebuf_messages fail START_GUARD=0 'handover of a segment that the other lane does not hold unstarted'
check ebuf_bank_pipeline pass
check ebuf_bank_pipeline fail C1_RULE=0 'replayed word was never written'
check ebuf_bank_pipeline fail R1_RULE=0 'replayed word was never written'

if [[ $failures -gt 0 ]]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks as expected"
