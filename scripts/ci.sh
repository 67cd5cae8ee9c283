#!/bin/bash
set -u

logs=$1
make_command=${CI_MAKE:-make}
sources_make_command=${CI_SOURCES_MAKE:-$make_command}
function_make_command=${CI_FUNCTION_MAKE:-$make_command}
grade_make_command=${CI_GRADE_MAKE:-$make_command}
steps="sources function eco-early flow reset-fanout equivalence early compact-early
  eco-function grade-flow grade-equivalence compact-flow compact-equivalence grade-early grade-function"

rm -rf "$logs"
mkdir -p "$logs"
echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) at the start"

# one step
# Its output goes to its own log and to the CI log, each line led by the
# step's name, because the branches print at the same time.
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

# hand-over between the lanes
# One lane writes what the other waits for, with its exit status.
hand() {
  echo "$1 $2" >> "$logs/handed"
}

handed() {
  until grep -q "^$1 " "$logs/handed" 2>/dev/null; do
    sleep 5
  done
  [ "$(awk -v name="$1" '$1 == name { print $2 }' "$logs/handed")" -eq 0 ]
}

start=$(date +%s)

# patched sources and their synthesis
# The later levels all read them, so they are made once on all cores
# before the branches start.
step sources eco-synth "$sources_make_command"

# function checks
# The ECO's early sign-off follows them on their cores.
{ step function ci-function; step eco-early ci-eco-early "$function_make_command"; } &

# lane of the later levels
# The ECO's function checks run while the other lane makes the 1.0
# floorplan. The grade and the derivative take its pins, so their steps
# wait for the 1.0 flow. The derivative's early sign-off runs on the 1.0
# lane, which has the cores free by then.
{
  step eco-function ci-eco-function "$grade_make_command"
  if handed flow; then
    step grade-flow grade-ci-flow "$grade_make_command" \
      && step grade-equivalence grade-equivalence "$grade_make_command"
    grade=$?
    step compact-flow compact-ci-flow "$grade_make_command" \
      && step compact-equivalence compact-equivalence "$grade_make_command"
    hand compact $?
    [ "$grade" -eq 0 ] && step grade-early ci-grade-early "$grade_make_command"
    step grade-function ci-grade-function "$grade_make_command"
  fi
} &

# 1.0 lane
step flow ci-flow
flow=$?
hand flow "$flow"
if [ "$flow" -eq 0 ]; then
  step reset-fanout reset-fanout && step equivalence equivalence && step early ci-early
  handed compact && step compact-early ci-compact-early
fi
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
