#!/usr/bin/env bash
# ============================================================================
# model_test.sh : ordering models as committed and on wrong settings
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/model_faults.txt
fault_build=build/model/fault
passed=0
failed=0
mkdir -p build/model

# ---------------------------------------------------------------- models
for model in messages pipeline; do
  if make --no-print-directory "model-$model"; then
    echo "ok    $model as committed"
    passed=$((passed + 1))
  else
    echo "FAIL  $model as committed"
    failed=$((failed + 1))
  fi
done

# ---------------------------------------------------------------- fault cases
# Each wrong setting must fail with its own message. A pass, a time-out or
# any other failure counts against the model.
count=0
while IFS='|' read -r model settings message; do
  model=$(echo "$model" | xargs)
  settings=$(echo "$settings" | xargs)
  message=$(echo "$message" | sed 's/^ *//;s/ *$//')
  [[ -z $model || $model == \#* ]] && continue
  count=$((count + 1))
  label="$model with $settings"
  rm -rf "$fault_build"
  if make --no-print-directory "model-$model" MODEL_SET="$settings" \
       MODEL_BUILD="$fault_build" > "$fault_build.out" 2>&1; then
    echo "FAIL  $label: passed"
    failed=$((failed + 1))
  elif grep -qF -- "$message" "$fault_build/$model.log" 2>/dev/null; then
    echo "ok    $label: $message"
    passed=$((passed + 1))
  else
    echo "FAIL  $label: expected \"$message\""
    sed 's/^/      /' "$fault_build.out"
    failed=$((failed + 1))
  fi
done < "$cases"

if (( count == 0 )); then
  echo "FAIL  no fault cases in $cases"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
