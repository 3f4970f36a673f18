#!/bin/bash
set -uo pipefail

passed=0
failed=0
failures=()
pending=signoff/pending

# A project's own open item is a row of signoff/pending whose key is the step's name, or for a flow stage
# flow/STAGE/FIGURE, one row for each figure that the stage misses.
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
  elif [[ $name != flow/* ]] && listed "$name"; then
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

# LAYOUT FLOW
# A stage that fails still passes when its script ran to its end and every figure that it missed is listed. Its
# database must be newer than its stamp (make deletes the database of a script that fails, and one older than the
# stamp is an earlier run's), its figures file must be read to the last line, and each missed figure needs its own
# row. The rest of the stage's target is then made without the figure check. Each stage after one that wrote no
# database fails as not reached.
reached=""
stopped=""

rows() {
  [ -f $pending ] && awk -v stage=$1 '$1 == stage || index($1, stage "/") == 1 { print $1 }' $pending
}

flow_stage() {
  local stage=$1
  local file=$2
  local database=build/flow/$file.odb
  local figures=build/flow/reports/$file.figures
  if [ -n "$stopped" ]; then
    echo "ci: flow/$stage is not reached, since $stopped"
    return 1
  fi
  if [ ! -f flow/$stage.tcl ]; then
    echo "ci: flow/$stage.tcl is not written"
    stopped="flow/$stage.tcl is not written"
    return 1
  fi

  local made=yes
  make --no-print-directory $stage || made=no
  if [ ! -f $database ] || [ build/flow/$file.sum -nt $database ]; then
    echo "ci: flow/$stage wrote no database $database"
    stopped="flow/$stage wrote no database"
    return 1
  fi
  reached=$file

  local missed=()
  if [ $made = no ]; then
    if [ ! -f $figures ]; then
      echo "ci: flow/$stage wrote no figures file $figures"
      return 1
    fi
    local table
    local status
    table=$(awk -f flow/figures.awk $figures)
    status=$?
    if [ $status = 0 ]; then
      echo "ci: flow/$stage failed with every figure met"
      return 1
    elif [ $status != 1 ]; then
      echo "ci: flow/$stage left lines of $figures unread"
      return 1
    fi
    missed=($(awk 'NF == 5 && $5 == "MISSED" { print $1 }' <<< "$table"))
  fi

  local verdict=0
  local name
  for name in "${missed[@]}"; do
    if listed flow/$stage/$name; then
      echo "ci: flow/$stage missed $name, listed in $pending as flow/$stage/$name"
    else
      echo "ci: flow/$stage missed $name, which $pending does not list"
      verdict=1
    fi
  done

  # A row under which nothing fails must leave the list.
  local key
  for key in $(rows flow/$stage); do
    name=${key#flow/$stage/}
    if [ "$key" = flow/$stage ]; then
      echo "ci: $key is listed in $pending as a whole stage, which excuses nothing"
      verdict=1
    elif [[ " ${missed[*]} " != *" $name "* ]]; then
      echo "ci: $key is listed in $pending, but flow/$stage does not miss $name"
      verdict=1
    fi
  done

  if [ $made = no ] && [ $verdict = 0 ]; then
    if ! make --no-print-directory -o build/flow/$file.checked $stage; then
      echo "ci: flow/$stage failed beside its figures"
      return 1
    fi
    echo "ci: flow/$stage ran to its end, and each figure that it missed is listed"
  fi
  return $verdict
}

step synth make --no-print-directory synth
for entry in $(make --no-print-directory -s print-flow-stages); do
  step flow/${entry%%:*} flow_stage ${entry%%:*} ${entry#*:}
done

# EQUIVALENCE OF THE LAST NETLIST
# A flow that stopped early has failed on its unreached stages, and eq-flow proves the netlist of its last database.
if [ -n "$reached" ]; then
  if [ -n "$stopped" ]; then
    echo
    echo "ci: the flow stopped ($stopped), so eq-flow proves the netlist of $reached"
  fi
  step eq-flow make --no-print-directory eq-flow EQ_FLOW_STAGE=$reached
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
