#!/bin/bash
# The checks of every landing; each step is counted, and a failed step fails the run. The partition's flow steps
# (synthesis and placement, about 40 minutes) run beside the others, each group in order, and the partition
# group's output follows the rest.
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p $out
results=$out/steps.txt
: > $results

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "passed $name" >> $results
  else
    echo "failed $name" >> $results
  fi
}

# the macro set, which both groups read, is made once ahead of them
step macros make build/macros/shapes.txt

partition_flow() {
  step part-place make ci-flow
  step part-floorplan make check-floorplan
  step part-early signoff run signoff/ceq_part.toml --early build/ceq_part/results/asap7/ceq_part/base/3_3_place_gp.odb
}
partition_flow > $out/partition_flow.log 2>&1 &
flow_job=$!

step quality make quality
step own-checks-fail make check-bad-inputs
step xprop make check-xprop
step top-synth make ci-top-synth
step part-function signoff run signoff/ceq_part.toml --only lock,design,bench --out build/ci/ceq_part
step top-function signoff run signoff/ceq_top.toml --only lock,design,bench,coverage,mutants --out build/ci/ceq_top

wait $flow_job || true
cat $out/partition_flow.log
for name in part-place part-floorplan part-early; do
  grep -q " $name\$" $results || echo "failed $name (no result)" >> $results
done

passed=$(grep -c '^passed ' $results)
failed=$(grep -c '^failed ' $results)
[ "$failed" -gt 0 ] && echo "failed steps: $(grep '^failed ' $results | cut -d' ' -f2- | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
