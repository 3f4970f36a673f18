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
# and runs beside the layout flow: the released RTL and the patched one, three threads each beside the flow's eight.
# Each is reported as a step where it is collected, with its whole log.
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
background signoff-function-eco2 make --no-print-directory signoff-function-eco2 SIGNOFF_THREADS=3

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

# ECO 2
# The patched RTL's synthesis, the ECO on the flow's routed database of release 1.2, the equivalence of its netlist
# with the patched RTL, and the early sign-off of the ECO's configuration on its layout.
if [ -f build/flow/final.odb ]; then
  step eco2-synth make --no-print-directory eco2-synth
  step eco2-layout make --no-print-directory eco2-layout
  step eco2-cases make --no-print-directory eco2-cases
  step eq-eco2 make --no-print-directory eq-eco2
  step eq-eco2-base make --no-print-directory eq-eco2-base
  step early-eco2 make --no-print-directory early-eco2
else
  echo
  echo "ci: the flow wrote no final layout, so ECO 2 has no database to start from"
  step eco2-layout false
fi

# FUNCTION
# The sign-off lock, design, bench, coverage and mutant checks, of release 1.2 and of the patched RTL.
step signoff-function collect signoff-function
step signoff-function-eco2 collect signoff-function-eco2

echo
if [ $failed -gt 0 ]; then echo "ci: failed steps: ${failures[*]}"; fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
