#!/bin/bash
set -u

logs=$1
make_command=${CI_MAKE:-make}
function_make_command=${CI_FUNCTION_MAKE:-$make_command}
grade_make_command=${CI_GRADE_MAKE:-$make_command}
steps="sources function eco-early flow reset-fanout equivalence early eco-function
  grade-flow grade-equivalence grade-early grade-function"

rm -rf "$logs"
mkdir -p "$logs"
echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) at the start"

# one step
# Its output goes to its own log and to the CI log, each line led by the
# step's name, because the two branches print at the same time.
step() {
  local name=$1 target=$2 command=${3:-$make_command} start status seconds
  start=$(date +%s)
  echo "ci: $name started"
  $command "$target" 2>&1 | tee "$logs/$name.log" | sed -u "s/^/$name: /"
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  echo "$name $seconds $status" >> "$logs/steps"
  if [ "$status" -eq 0 ]; then
    echo "ci: $name took $seconds s, passed"
  else
    echo "ci: $name took $seconds s, FAILED with exit $status"
  fi
  return "$status"
}

start=$(date +%s)

# patched sources
# The later levels all read them, so they are made once before the
# branches start.
step sources eco-sources

# three branches
# Each level's early sign-off follows the branch before it, on that
# branch's cores: the ECO's after the function checks, and the ECO's bench
# after the flow steps. The grade's branch starts once the 1.0 floorplan
# stands, since the grade takes its pins.
{ step function ci-function; step eco-early ci-eco-early "$function_make_command"; } &
if step flow ci-flow; then
  { step grade-flow grade-ci-flow "$grade_make_command" && step grade-equivalence grade-equivalence "$grade_make_command" \
      && step grade-early ci-grade-early "$grade_make_command"; step grade-function ci-grade-function "$grade_make_command"; } &
  step reset-fanout reset-fanout && step equivalence equivalence && step early ci-early
fi
step eco-function ci-eco-function
wait

# summary
echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) at the end"
passed=0
failed=""
for name in $steps; do
  result=$(awk -v name="$name" '$1 == name { print $2, $3 }' "$logs/steps")
  if [ -z "$result" ]; then
    echo "ci: $name not run"
    failed="$failed $name"
  else
    read -r seconds status <<< "$result"
    if [ "$status" -eq 0 ]; then
      echo "ci: $name $seconds s passed"
      passed=$(( passed + 1 ))
    else
      echo "ci: $name $seconds s FAILED"
      failed="$failed $name"
    fi
  fi
done
echo "ci: total $(( $(date +%s) - start )) s"
if [ -n "$failed" ]; then
  echo "ci: $passed passed, failed:$failed"
  exit 1
fi
echo "ci: $passed passed, 0 failed"
