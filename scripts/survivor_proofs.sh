#!/usr/bin/env bash
# Survivor proofs: run SBY tasks and judge their results

set -u
SBY=${SBY:-sby}

# Arguments are the work folder and FILE:TASK:EXPECTED entries. EXPECTED is
# pass for a proof or cover, fail for a task whose assertion must fail (its
# .sby says 'expect fail', so SBY exits 0 with status FAIL).
workdir=$1
shift
mkdir -p "$workdir"

failed=0
summary=()
total_start=$SECONDS

for entry in "$@"; do
  IFS=: read -r file task expected <<< "$entry"
  name=$(basename "$file" .sby)_$task
  run_dir=$workdir/$name
  echo "survivor-proofs: $name (expected $expected)"

  # run the task in its own folder
  start=$SECONDS
  "$SBY" -f -d "$run_dir" "$file" "$task" > "$workdir/$name.log" 2>&1
  seconds=$((SECONDS - start))
  status=MISSING
  if [ -f "$run_dir/status" ]; then
    read -r status _ < "$run_dir/status"
  fi

  # judge the result, and an expected failure by its failed assertion
  verdict=ok
  seen=$status
  if [ "$expected" = pass ] && [ "$status" != PASS ]; then
    verdict=FAILED
  elif [ "$expected" = fail ]; then
    if [ "$status" = FAIL ] && grep -q "summary: *failed assertion" "$run_dir/logfile.txt"; then
      seen="FAIL as expected"
      grep -m 1 "summary: *failed assertion" "$run_dir/logfile.txt" | sed 's/.*summary: */    /'
    else
      verdict=FAILED
    fi
  fi
  if [ "$verdict" != ok ]; then
    failed=1
    tail -n 5 "$workdir/$name.log"
  fi
  summary+=("$(printf '%-32s %-6s %-20s %5d s  %s' "$name" "$expected" "$seen" "$seconds" "$verdict")")
done

echo
echo "Summary"
printf '%-32s %-6s %-20s %7s  %s\n' task expect result time verdict
printf '%s\n' "${summary[@]}"
echo "survivor-proofs: $((SECONDS - total_start)) s"
if [ $failed -ne 0 ]; then
  echo "survivor-proofs FAILED"
  exit 1
fi
echo "survivor-proofs done"
