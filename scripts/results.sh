# Pass and fail tally of the check scripts

# Set result_prefix before sourcing, for the start of each printed line
passed=0
failed=0
failures=()

# Record one named result
record() {
  local name="$1" status="$2"
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    echo "$result_prefix: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$result_prefix: $name FAILED"
  fi
}
