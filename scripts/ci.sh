#!/bin/bash
# Landing checks: function and lock, the testbench at push depths 3 to 5 with the pair
# rule, STATUS idle at the ports, the flow through placement with its gate, equivalence
# of the placed netlist, early sign-off and the floorplan targets, then the 1.25 GHz
# grade and the area derivative through placement.
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@" > "build/ci_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $(( $(date +%s) - start )) s; last lines of build/ci_logs/$name.log:"
    tail -25 "build/ci_logs/$name.log" | sed 's/^/   | /'
  fi
}

# Logs stay apart from the sign-off's output folders, which each run empties
rm -rf build/ci build/ci_logs
mkdir -p build/ci build/ci_logs

step function signoff run signoff/lre.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step bench-depth-3 make bench-depth PUSH_DEPTH_SIM=3
step bench-depth-4 make bench-depth PUSH_DEPTH_SIM=4
step bench-depth-5 make bench-depth PUSH_DEPTH_SIM=5
step pair-rule-case make check-pair-rule-case
step status-idle make check-status-idle
step status-idle-case make check-status-idle-case
step place make place
step placed-gate make check-placed
step placed-gate-case make check-placed-case
step placed-netlist make placed-netlist
step equivalence make eq-layout LAYOUT_NETLIST=build/lre/layout/placed.v
step macro-liberty make check-macro-liberty
step macro-liberty-case make check-macro-liberty-case
step early signoff run signoff/lre.toml --early build/lre/layout/placed.def --out build/ci/early
step floorplan make check-floorplan
step floorplan-case make check-floorplan-case
step scan-shift make check-shift
step scan-shift-case make check-shift-case
step reset-x make check-reset-x
step reset-x-case make check-reset-x-case

# 1.25 GHz grade
step grade-place make LEVEL=lre_1250 place
step grade-placed-gate make LEVEL=lre_1250 check-placed
step grade-early signoff run signoff/lre_1250.toml --early build/lre_1250/layout/placed.def --out build/ci/grade_early
step grade-floorplan make LEVEL=lre_1250 check-floorplan

# Area derivative
step compact-place make LEVEL=lre_compact place
step compact-placed-gate make LEVEL=lre_compact check-placed
step compact-early signoff run signoff/lre_compact.toml --early build/lre_compact/layout/placed.def --out build/ci/compact_early
step compact-floorplan make LEVEL=lre_compact check-floorplan
step compact-floorplan-case make LEVEL=lre_compact check-floorplan-compact-case
step compact-pin-order make LEVEL=lre_compact check-pin-order
step compact-pin-order-case make LEVEL=lre_compact check-pin-order-case

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
