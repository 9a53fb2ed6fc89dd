#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD_DIR:-$here/../../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found; install the Debian package rumur and gcc" >&2
    exit 1
  fi
done

mkdir -p "$work"
failures=0

# check MODEL EXPECT [SETTINGS [MESSAGE]]
# EXPECT is pass, or fail when SETTINGS (CONSTANT=VALUE, space separated) must
# give a counterexample whose error line contains MESSAGE.
check() {
  local model=$1 expect=$2 settings=${3:-} message=${4:-}
  local name=$model label=$model
  local source=$here/$model.m

  if [[ -n $settings ]]; then
    label="$model $settings"
  fi
  for setting in $settings; do
    local constant=${setting%%=*}
    name=${name}_${constant}_${setting#*=}
    if [[ $(grep -cE "^  $constant: [0-9]+;" "$source") -ne 1 ]]; then
      echo "model $label: constant $constant not found once in $model.m, FAIL"
      failures=$((failures + 1))
      return
    fi
  done
  cp "$source" "$work/$name.m"
  for setting in $settings; do
    local constant=${setting%%=*} value=${setting#*=}
    sed -i -E "s/^  $constant: [0-9]+;/  $constant: $value;/" "$work/$name.m"
  done

  # Generate, compile and run
  # A state in which no rule can fire is reported as a deadlock, so a model
  # whose traffic ends keeps a rule enabled once it has drained.
  if ! rumur --threads "$threads" --deadlock-detection stuck \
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

  # The first error, cover point left unhit or liveness failure
  local found
  found=$(grep -A 2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed -E 's/^[[:space:]]+//' || true)
  if [[ -z $found ]]; then
    found=$(grep -m 1 -oE '(cover|liveness property) "[^"]*" (not hit|violated)' "$work/$name.log" || true)
  fi

  if [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$work/$name.log"; then
      echo "model $label: $summary, pass"
    else
      echo "model $label: $summary, FAIL (${found:-exit $status}; see $work/$name.log)"
      failures=$((failures + 1))
    fi
  else
    if [[ $status -eq 1 ]] && grep -q '1 error(s) found' "$work/$name.log" \
       && [[ $found == *"$message"* ]]; then
      echo "model $label: $summary, counterexample found as expected ($message)"
    else
      echo "model $label: $summary, FAIL (expected a counterexample: $message; got ${found:-exit $status})"
      failures=$((failures + 1))
    fi
  fi
}

# RELEASE 1.0
check ebuf_messages pass
check ebuf_messages fail STAMP_SPREAD_CHECK=1 'head stamps lie within the queued count'
check ebuf_messages fail START_GUARD=0 'handover of a segment that the other lane does not hold unstarted'
check ebuf_bank_pipeline pass
check ebuf_bank_pipeline fail C1_RULE=0 'replayed word was never written'
check ebuf_bank_pipeline fail R1_RULE=0 'replayed word was never written'

# ECO 1
check ebuf_messages fail WAITING_ENGINE=1 'deadlock'
check ebuf_messages pass 'START_RULE=1 WAITING_ENGINE=1'
check ebuf_messages pass START_RULE=1

# SKID UPDATE RULE
check ebuf_bank_pipeline fail OLDEST_GUARD=0 'completion count equals the queued segments written whole'

if [[ $failures -gt 0 ]]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks as expected"
