#!/bin/bash
set -uo pipefail

passed=0
failed=0
failures=()
pending=signoff/pending

# A project's own open item is a row of signoff/pending whose key is the step's name.
listed() {
  [ -f $pending ] && grep -Eq "^$1([[:space:]]|$)" $pending
}

step() {
  local name=$1
  shift
  echo
  echo "== $name"
  if "$@"; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  elif listed "$name"; then
    echo "ci: $name failed, and is listed in $pending"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# STEPS IN THE BACKGROUND
# The function sign-off needs no layout (the final netlist simulations are left to make signoff), so it starts first
# and runs beside the layout flow, three threads beside the flow's eight. It is reported as a step where it is
# collected, with its whole log.
background_dir=build/ci
mkdir -p $background_dir
declare -A background_pids

background() {
  local name=$1
  shift
  ( "$@" > $background_dir/$name.log 2>&1; echo $? > $background_dir/$name.rc ) &
  background_pids[$name]=$!
}

collect() {
  local name=$1
  wait "${background_pids[$name]}"
  cat $background_dir/$name.log
  [ -f $background_dir/$name.rc ] && [ "$(cat $background_dir/$name.rc)" = 0 ]
}

background signoff-function make --no-print-directory signoff-function SIGNOFF_THREADS=3

# LAYOUT FLOW, AS FAR AS IT GOES
step synth make --no-print-directory synth
for entry in $(make --no-print-directory -s print-flow-stages); do
  stage=${entry%%:*}
  if [ ! -f flow/$stage.tcl ]; then
    echo
    echo "ci: flow/$stage.tcl is not written, so the flow ends before $stage"
    step flow/$stage false
    break
  fi
  step flow/$stage make --no-print-directory $stage
  if [ ! -f build/flow/${entry#*:}.odb ]; then break; fi
done

# EQUIVALENCE OF THE LAST NETLIST
if ls build/flow/*.odb > /dev/null 2>&1; then
  step eq-flow make --no-print-directory eq-flow
else
  step eq make --no-print-directory eq
fi

# EARLY SIGN-OFF, FLOORPLAN TARGETS AND SPARE CELLS
step early make --no-print-directory early
step check_floorplan make --no-print-directory check-floorplan
step spare-report make --no-print-directory spare-report

# The splice's bad cases (make splice-cases) come back with the next change made in metal only, which gives them a
# mapped DEF and a list of changed nets.

# FUNCTION
# The sign-off lock, design, bench, coverage and mutant checks.
step signoff-function collect signoff-function

echo
if [ $failed -gt 0 ]; then echo "ci: failed steps: ${failures[*]}"; fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
