#!/usr/bin/env bash
# Steps of continuous integration, run side by side as far as their inputs and the machine allow
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.cpu "$log_dir/steps.txt"

# thread counts
# The engine's content keys hold THREADS, so the steps that build the engine keep the count that
# built it (8 in CI). The top's layout check is on the longest chain and takes 6, the early
# checks take 3. The running steps' counts never add up to more than the budget.
engine_threads=${THREADS:-8}
check_threads=4
function_threads=3
budget=15

# Each file is made by one step only. Later steps take the kit, the layouts and the ECO's
# sources as built (make -o), so that no two makes recompute the same content keys or run the
# kit's set-up at the same time, and so that a sign-off run of a finished layout may take fewer
# threads than the layout without touching its keys.
engine_results=build/ssd_engine/results/asap7/ssd_engine/base
top_results=build/ssd_top/results/asap7/ssd_top/base
built="-o kit -o build/ssd_engine/synth/ssd_engine.v -o $engine_results/6_final.gds \
-o $top_results/6_final.gds -o build/eco1/src/.done"

# step registry
# step NAME THREADS [--needs A,B] [--after A,B] [--locks A,B] -- COMMAND
#   --needs  runs once these passed, and is not run (a failure) when one of them failed
#   --after  runs once these ended, passed or not
#   --locks  runs while no other step holds one of these
# Steps start in the start order below as their threads fit.
names=()
declare -A command threads needs after locks state started step_of holder

step() {
  local name=$1
  threads[$name]=$2
  shift 2
  needs[$name]=""
  after[$name]=""
  locks[$name]=""
  while [ "$1" != -- ]; do
    case $1 in
      --needs) needs[$name]=${2//,/ } ;;
      --after) after[$name]=${2//,/ } ;;
      --locks) locks[$name]=${2//,/ } ;;
      *) echo "ci: step $name has an unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
  done
  shift
  command[$name]=$*
  state[$name]=waiting
  names+=("$name")
}

step kit 1 -- make kit

# layouts and their sign-off checks
# The engine's views are a step of their own, so that the top's layout reads them as built. The
# layout checks take the layouts as built, so THREADS there sets only the sign-off's threads.
# Without $built it would change the engine's keys and rebuild the engine.
step engine-layout "$engine_threads" --needs kit -- \
  make -o kit ci-engine-layout THREADS="$engine_threads"
step engine-views "$engine_threads" --needs engine-layout -- \
  make -o kit engine-views THREADS="$engine_threads"
step top-layout 4 --needs engine-views -- \
  make -o kit ci-top-layout THREADS="$engine_threads"
step top-layout-signoff 6 --needs top-layout -- \
  make $built ci-top-layout-signoff THREADS=6
step engine-layout-signoff "$check_threads" --needs engine-layout -- \
  make $built ci-engine-layout-signoff THREADS="$check_threads"

# flat timing of the die across the engine boundary, both modes and corners side by side
# It reads the extraction that the layout checks write, so it waits for them. Each bad-input run
# links the parasitics and copies the libraries into a folder of its own, beside flat timing.
step flat-timing 4 --needs top-layout --after engine-layout-signoff,top-layout-signoff -- \
  make $built -j 4 flat-timing
step flat-timing-selftest 1 --needs top-layout --after engine-layout-signoff,top-layout-signoff -- \
  make $built FLAT_DIR=build/flat-timing-selftest flat-timing-bad
step flat-balance-selftest 1 --needs top-layout --after engine-layout-signoff,top-layout-signoff -- \
  make $built FLAT_DIR=build/flat-balance-selftest flat-timing-balance-bad

# ECO 1 of release 1.2, on the top's routed database and a patched copy of the sources
# The ECO's layout check and proof may both recompute the ECO's keys, so they take turns.
step eco1-src 4 --after kit -- make -o kit eco1-src ECO1_CASE_JOBS=4
step eco1-layout 4 --needs top-layout,eco1-src -- \
  make $built ci-eco1-layout
step eco1-layout-signoff "$check_threads" --needs eco1-layout --locks eco1 -- \
  make $built ci-eco1-layout-signoff THREADS="$check_threads"
step eco1-equiv 4 --needs eco1-layout --locks eco1 -- \
  make $built equiv-eco1 THREADS="$check_threads" EQUIV_CPUS=3-6

# the 1.5 GHz grade: both levels through detailed routing in build/1500mhz, with the release's
# pins, its layout, early and floorplan checks and the proofs of its last netlists. The grade
# reads the release's final DEFs and the ECO's patched copy as built.
grade="GRADE=1500mhz"
grade_engine_results=build/1500mhz/ssd_engine/results/asap7/ssd_engine/base
grade_top_results=build/1500mhz/ssd_top/results/asap7/ssd_top/base
grade_inputs="-o kit -o build/ssd_engine/final.def -o build/ssd_top/final.def -o build/eco1/src/.done"
grade_built="$grade_inputs -o build/1500mhz/ssd_engine/synth/ssd_engine.v -o $grade_engine_results/6_final.gds \
-o $grade_top_results/6_final.gds"
step grade-files 1 --after kit -- make grade-files grade-files-bad

# the grade's cases and testbench at its own period, on the RTL of both levels: the committed
# cases against the generator, ECO 1's made from its patched copy, the sign-off command's bench
# of each level, and ECO 1's counter runs in the project's own simulations
step grade-cases 3 --after kit -- make grade-1500mhz-cases-check grade-1500mhz-cases-bad GRADE_CASE_JOBS=3
step grade-eco1-cases 3 --needs eco1-src -- make -o kit -o build/eco1/src/.done grade-1500mhz-cases-eco1 GRADE_CASE_JOBS=3
step grade-bench-engine "$function_threads" --after kit -- \
  make signoff-bench-ssd_engine_1500mhz THREADS="$function_threads"
step grade-bench-top "$function_threads" --needs grade-eco1-cases -- \
  make signoff-bench-ssd_top_1500mhz THREADS="$function_threads"
step grade-eco1-sim 3 --needs grade-eco1-cases -- \
  make -o kit -o build/eco1/src/.done -o build/eco1/src/tests/cases-1500mhz/.done grade-1500mhz-eco1-sim

# the release's cases and ECO 1's at the release's period, byte for byte as before the generator
# took a period setting
step case-sums 3 --needs eco1-src -- make -o kit -o build/eco1/src/.done case-sums case-sums-bad GRADE_CASE_JOBS=3
step grade-engine-layout "$engine_threads" --needs engine-layout -- \
  make $grade_inputs ci-engine-layout $grade THREADS="$engine_threads"
step grade-engine-views "$engine_threads" --needs grade-engine-layout -- \
  make $grade_inputs engine-views $grade THREADS="$engine_threads"
step grade-top-layout 4 --needs grade-engine-views,top-layout,eco1-src -- \
  make $grade_inputs -o build/1500mhz/ssd_engine/synth/ssd_engine.v -o $grade_engine_results/6_final.gds \
  top-final $grade THREADS="$engine_threads"
step grade-engine-layout-signoff "$check_threads" --needs grade-engine-layout -- \
  make $grade_built ci-engine-layout-signoff $grade THREADS="$check_threads"
step grade-top-layout-signoff 6 --needs grade-top-layout -- \
  make $grade_built ci-top-layout-signoff $grade THREADS=6
step grade-engine-early 3 --needs grade-engine-layout -- \
  make $grade_built signoff-early-ssd_engine_1500mhz $grade THREADS=3
step grade-top-early 3 --needs grade-top-layout -- \
  make $grade_built signoff-early-ssd_top_1500mhz $grade THREADS=3
step grade-engine-floorplan 1 --needs grade-engine-layout -- make $grade_built check-floorplan-engine $grade
step grade-top-floorplan 1 --needs grade-top-layout -- make $grade_built check-floorplan-top $grade
step grade-engine-equiv 4 --needs grade-engine-layout --locks cores-11 -- \
  make $grade_built equiv-engine $grade THREADS="$check_threads" EQUIV_CPUS=11-14
step grade-top-equiv 4 --needs grade-top-layout --locks cores-7 -- \
  make $grade_built equiv-top $grade EQUIV_RTL_ssd_top=eco/eco1/design.json THREADS="$check_threads" EQUIV_CPUS=7-10

step grade-withdrawn 1 --needs grade-engine-layout --after grade-engine-views,grade-top-layout -- \
  make $grade_built check-withdrawn $grade
step grade-vt-mix 1 --needs grade-top-layout -- make $grade_built grade-check-vt-mix $grade

# revision B: both levels through detailed routing in build/revb, with release 1.2's pins and spare
# cells, their layout, early and floorplan checks, the proofs of their last netlists and the spare
# check with its bad input. Its function is release 1.2's, so the release's and the ECO's function
# steps stand for it. It reads the release's final DEFs and the ECO's patched copy as built.
revb="GRADE=revb"
revb_engine_results=build/revb/ssd_engine/results/asap7/ssd_engine/base
revb_top_results=build/revb/ssd_top/results/asap7/ssd_top/base
revb_built="$grade_inputs -o build/revb/ssd_engine/synth/ssd_engine.v -o $revb_engine_results/6_final.gds \
-o $revb_top_results/6_final.gds"
step revb-engine-layout "$engine_threads" --needs engine-layout,eco1-src -- \
  make $grade_inputs ci-engine-layout $revb THREADS="$engine_threads"
step revb-engine-views "$engine_threads" --needs revb-engine-layout -- \
  make $grade_inputs engine-views $revb THREADS="$engine_threads"
step revb-top-layout 4 --needs revb-engine-views,top-layout,eco1-src -- \
  make $grade_inputs -o build/revb/ssd_engine/synth/ssd_engine.v -o $revb_engine_results/6_final.gds \
  top-final $revb THREADS="$engine_threads"
step revb-engine-layout-signoff "$check_threads" --needs revb-engine-layout -- \
  make $revb_built ci-engine-layout-signoff $revb THREADS="$check_threads"
step revb-top-layout-signoff 6 --needs revb-top-layout -- \
  make $revb_built ci-top-layout-signoff $revb THREADS=6
step revb-engine-early 3 --needs revb-engine-layout -- \
  make $revb_built signoff-early-ssd_engine_revb $revb THREADS=3
step revb-top-early 3 --needs revb-top-layout -- \
  make $revb_built signoff-early-ssd_top_revb $revb THREADS=3
step revb-engine-floorplan 1 --needs revb-engine-layout -- make $revb_built check-floorplan-engine $revb
step revb-top-floorplan 1 --needs revb-top-layout -- make $revb_built check-floorplan-top $revb
step revb-engine-equiv 4 --needs revb-engine-layout --locks cores-11 -- \
  make $revb_built equiv-engine $revb THREADS="$check_threads" EQUIV_CPUS=11-14
step revb-top-equiv 4 --needs revb-top-layout --locks cores-7 -- \
  make $revb_built equiv-top $revb EQUIV_RTL_ssd_top=eco/eco1/design.json THREADS="$check_threads" EQUIV_CPUS=7-10
step revb-spares 1 --needs revb-engine-layout,revb-top-layout -- \
  make $revb_built grade-check-spares grade-check-spares-bad $revb
# worked change 2 of the spare plan on revision B's routed engine, in metal only: the change as
# made, the plan's first mapping (refused on setup) and the synthesis of the RTL with the change;
# then the proofs of the changed and the unchanged netlist against that RTL, on the cores of the
# top's proofs, which are the less busy of the two sets (trial of 26415ce, runs/ci-steps.rst)
step revb-spare-change2 4 --needs revb-engine-layout -- \
  make $revb_built grade-spare-change2 grade-spare-change2-bad grade-spare-change2-synth $revb
step revb-spare-change2-equiv 4 --needs revb-spare-change2 --locks cores-7 -- \
  make $revb_built grade-spare-change2-equiv $revb EQUIV_CPUS=7-10

# ECO 2 (the control port's acknowledge held through a core reset): the patched copy, its new run
# in both simulators at the release's period and at the grade's, each with the run on the control
# side before ECO 2, which must fail; the change on revision B's routed top in metal only and on
# the grade's with new cells, the sign-off command's layout checks (the frozen check included)
# and the floorplan check on each, and the proofs of each changed netlist and of its start
eco2_inputs="-o build/eco2/src/.done"
step eco2-src 1 --needs eco1-src -- make -o kit -o build/eco1/src/.done eco2-src
step eco2-sim 3 --needs eco2-src -- make $built $eco2_inputs eco2-sim eco2-sim-unmended
step eco2-grade-cases 1 --needs eco2-src,grade-eco1-cases -- \
  make $built $eco2_inputs -o build/eco1/src/tests/cases-1500mhz/.done eco2-cases-1500mhz
step eco2-grade-sim 3 --needs eco2-grade-cases -- \
  make $built $eco2_inputs -o build/eco1/src/tests/cases-1500mhz/.done -o build/eco2/src/tests/cases-1500mhz/.done \
  eco2-sim eco2-sim-unmended ECO2_SIM_GRADE=1500mhz
step revb-eco2-layout 4 --needs revb-top-layout,eco2-src -- \
  make $revb_built $eco2_inputs -o $revb_top_results/5_route.odb grade-eco2 $revb
step revb-eco2-layout-signoff 6 --needs revb-eco2-layout -- \
  make $revb_built $eco2_inputs -o build/revb/eco2/results/asap7/ssd_top/base/6_final.gds \
  grade-eco2-layout-signoff $revb THREADS=6
step revb-eco2-floorplan 1 --needs revb-eco2-layout -- \
  make $revb_built $eco2_inputs -o build/revb/eco2/results/asap7/ssd_top/base/6_final.gds \
  grade-eco2-check-check-floorplan $revb
step revb-eco2-equiv 4 --needs revb-eco2-layout --locks cores-7 -- \
  make $revb_built $eco2_inputs -o build/revb/eco2/results/asap7/ssd_top/base/6_final.gds \
  grade-eco2-equiv $revb EQUIV_CPUS=7-10
step grade-eco2-layout 4 --needs grade-top-layout,eco2-src -- \
  make $grade_built $eco2_inputs -o $grade_top_results/5_route.odb grade-eco2 $grade
step grade-eco2-layout-signoff 6 --needs grade-eco2-layout -- \
  make $grade_built $eco2_inputs -o build/1500mhz/eco2/results/asap7/ssd_top/base/6_final.gds \
  grade-eco2-layout-signoff $grade THREADS=6
step grade-eco2-floorplan 1 --needs grade-eco2-layout -- \
  make $grade_built $eco2_inputs -o build/1500mhz/eco2/results/asap7/ssd_top/base/6_final.gds \
  grade-eco2-check-check-floorplan $grade
step grade-eco2-equiv 4 --needs grade-eco2-layout --locks cores-11 -- \
  make $grade_built $eco2_inputs -o build/1500mhz/eco2/results/asap7/ssd_top/base/6_final.gds \
  grade-eco2-equiv $grade EQUIV_CPUS=11-14

# ECO 3 (the core side's read data loaded at the first access of a request only): the patched
# copy, its new run in both simulators at both periods, each with the run on the core side
# before ECO 3 and on the surviving mutant of its register, which must fail, and the control
# side's checks (copies held while busy, ctl_ack in a control reset) with their runs on the
# control side's two survivors; the
# change on revision B's routed top with ECO 2 in metal only and on the grade's with new cells,
# the sign-off command's layout checks and the floorplan check on each, and the proofs of each
# changed netlist and of its bad input
eco3_inputs="$eco2_inputs -o build/eco3/src/.done"
step eco3-src 1 --needs eco2-src -- make -o kit -o build/eco1/src/.done $eco2_inputs eco3-src
step eco3-sim 3 --needs eco3-src -- make $built $eco3_inputs eco3-sim eco3-sim-unmended eco3-sim-mutant \
  eco3-sim-bridge
step eco3-grade-cases 1 --needs eco3-src,eco2-grade-cases -- \
  make $built $eco3_inputs -o build/eco1/src/tests/cases-1500mhz/.done -o build/eco2/src/tests/cases-1500mhz/.done \
  eco3-cases-1500mhz
step eco3-grade-sim 3 --needs eco3-grade-cases -- \
  make $built $eco3_inputs -o build/eco1/src/tests/cases-1500mhz/.done -o build/eco2/src/tests/cases-1500mhz/.done \
  -o build/eco3/src/tests/cases-1500mhz/.done eco3-sim eco3-sim-unmended eco3-sim-mutant eco3-sim-bridge \
  ECO3_SIM_GRADE=1500mhz
step revb-eco3-layout 4 --needs revb-eco2-layout,eco3-src -- \
  make $revb_built $eco3_inputs -o $revb_top_results/5_route.odb -o build/revb/eco2/results/asap7/ssd_top/base/5_route.odb \
  grade-eco3 $revb
step revb-eco3-layout-signoff 6 --needs revb-eco3-layout -- \
  make $revb_built $eco3_inputs -o build/revb/eco3/results/asap7/ssd_top/base/6_final.gds \
  grade-eco3-layout-signoff $revb THREADS=6
step revb-eco3-floorplan 1 --needs revb-eco3-layout -- \
  make $revb_built $eco3_inputs -o build/revb/eco3/results/asap7/ssd_top/base/6_final.gds \
  grade-eco3-check-check-floorplan $revb
step revb-eco3-equiv 4 --needs revb-eco3-layout --locks cores-7 -- \
  make $revb_built $eco3_inputs -o build/revb/eco3/results/asap7/ssd_top/base/6_final.gds \
  grade-eco3-equiv $revb EQUIV_CPUS=7-10
step grade-eco3-layout 4 --needs grade-eco2-layout,eco3-src -- \
  make $grade_built $eco3_inputs -o $grade_top_results/5_route.odb -o build/1500mhz/eco2/results/asap7/ssd_top/base/5_route.odb \
  grade-eco3 $grade
step grade-eco3-layout-signoff 6 --needs grade-eco3-layout -- \
  make $grade_built $eco3_inputs -o build/1500mhz/eco3/results/asap7/ssd_top/base/6_final.gds \
  grade-eco3-layout-signoff $grade THREADS=6
step grade-eco3-floorplan 1 --needs grade-eco3-layout -- \
  make $grade_built $eco3_inputs -o build/1500mhz/eco3/results/asap7/ssd_top/base/6_final.gds \
  grade-eco3-check-check-floorplan $grade
step grade-eco3-equiv 4 --needs grade-eco3-layout --locks cores-11 -- \
  make $grade_built $eco3_inputs -o build/1500mhz/eco3/results/asap7/ssd_top/base/6_final.gds \
  grade-eco3-equiv $grade EQUIV_CPUS=11-14

# release 1.2's databases as the release made them
step release12-defs 1 --needs eco1-layout -- make release12-defs release12-defs-bad
# and release 1.3's, the grade's two, as its make signoff made them
step release13-defs 1 --needs grade-engine-layout,grade-top-layout -- make release13-defs release13-defs-bad
# and release 1.4's, revision B's two, as its make signoff made them
step release14-defs 1 --needs revb-engine-layout,revb-top-layout -- make release14-defs release14-defs-bad
# and release 1.5's, ECO 2's two, as its make signoff made them
step release15-defs 1 --needs revb-eco2-layout,grade-eco2-layout -- make release15-defs release15-defs-bad

# model and self-tests of the project's own checks
step model-test 1 --after kit -- make model-test
step withdrawn-selftest 1 --after kit -- make check-withdrawn-bad
step feed-points 1 --after kit -- make feed-points
step feed-points-selftest 1 --after kit -- make feed-points-bad
step reset-x 3 --after kit -- make reset-x
step reset-x-selftest 3 --after kit -- make reset-x-selftest

# testbench through the sign-off command, both levels and the ECO
# The ECO's bench waits for the top's layout, so that the top's layout check finds its threads.
step function-top "$function_threads" --after kit -- \
  make signoff-function-ssd_top THREADS="$function_threads"
step function-engine "$function_threads" --after kit -- \
  make signoff-function-ssd_engine THREADS="$function_threads"
step function-eco1 "$function_threads" --needs eco1-src --after top-layout -- \
  make $built signoff-function-ssd_top_eco1 THREADS="$function_threads"
step eco1-sim 3 --needs eco1-src -- make $built eco1-sim-counters

# equivalence of each level's last netlist with its RTL, each proof on cores of its own
step engine-equiv 4 --needs engine-layout --locks cores-11 -- \
  make $built equiv-engine THREADS="$check_threads" EQUIV_CPUS=11-14
step top-equiv 4 --needs top-layout --locks cores-7 -- \
  make $built equiv-top THREADS="$check_threads" EQUIV_CPUS=7-10

# early sign-off and floorplan checks of each level
step engine-early 3 --needs engine-layout -- make signoff-early-ssd_engine THREADS=3
step engine-floorplan 1 --needs engine-layout -- make check-floorplan-engine
step top-early 3 --needs top-layout -- make signoff-early-ssd_top THREADS=3
step top-floorplan 1 --needs top-layout -- make check-floorplan-top
step floorplan-selftest 1 --needs top-layout -- make check-floorplan-selftest

# scan chains of each level and of the whole die
step scan-shift-engine 3 --needs engine-layout -- make scan-shift-engine
step scan-shift-top 3 --needs top-layout -- make scan-shift-top
step scan-shift-die 3 --needs top-layout -- make scan-shift-die
step scan-shift-selftest 3 --needs engine-layout -- make scan-shift-selftest

# withdrawn shape in every netlist, LEF list and GDS built, Vt mix, and the hand-off set, which
# is checked for the withdrawn shape as handed over
# The withdrawn-shape check reads whatever the build holds, so it waits for every layout.
step withdrawn 1 --needs engine-layout --after engine-views,top-layout,eco1-layout -- \
  make $built check-withdrawn
step vt-mix 1 --needs top-layout -- make vt-mix
step handoff 4 --needs top-layout -- make $built handoff THREADS="$engine_threads"

# start order
# Steps on the longest chains start first as their threads fit, longest chain first (the chain's
# length from the step times of the trial of commit c99e89e, in runs/ci-steps.rst), and the rest
# follow in the order of the registry above. A model of the scheduler with that trial's step
# times put the wall time at 2,329 s in this order, against 2,575 s in the registry's order.
first=(kit engine-layout engine-views top-layout eco1-src revb-engine-layout grade-engine-layout
  engine-layout-signoff revb-engine-views revb-top-layout function-top grade-engine-views grade-top-layout
  eco2-src revb-eco2-layout grade-eco2-layout eco3-src revb-eco3-layout grade-eco3-layout top-layout-signoff eco1-layout function-engine
  eco1-layout-signoff grade-engine-layout-signoff grade-top-layout-signoff flat-balance-selftest
  flat-timing flat-timing-selftest top-early grade-top-early grade-engine-early)
order=()
declare -A ordered
for name in "${first[@]}"; do
  [ -n "${state[$name]:-}" ] || { echo "ci: $name in the start order is no step" >&2; exit 2; }
  order+=("$name")
  ordered[$name]=1
done
for name in "${names[@]}"; do
  [ -n "${ordered[$name]:-}" ] || order+=("$name")
done

for name in "${names[@]}"; do
  for other in ${needs[$name]} ${after[$name]}; do
    [ -n "${state[$other]:-}" ] || { echo "ci: step $name waits for $other, which is no step" >&2; exit 2; }
  done
done

# scheduling
ci_start=$SECONDS
passed=0
failed=0
failures=()
running=0
in_use=0
reserved=0

# build/ci/steps.txt: start, wall and processor time of every step
record() {
  local name=$1 result=$2 elapsed=$3 cpu=-
  if [ -s "$log_dir/$name.cpu" ]; then
    cpu=$(awk 'NR == 2 { split($1 " " $2, t, /[ms ]+/); printf "%.0f", 60 * t[1] + t[2] + 60 * t[3] + t[4] }' \
      "$log_dir/$name.cpu")
  fi
  printf '%-24s %-7s start %5s s  wall %5s s  cpu %6s s\n' "$name" "$result" \
    "$((${started[$name]:-$SECONDS} - ci_start))" "$elapsed" "$cpu" >> "$log_dir/steps.txt"
}

launch() {
  local name=$1 lock
  echo "=== $name: ${command[$name]}"
  started[$name]=$SECONDS
  state[$name]=running
  (
    set -f
    ${command[$name]} > "$log_dir/$name.log" 2>&1
    status=$?
    times > "$log_dir/$name.cpu"
    exit $status
  ) &
  step_of[$!]=$name
  running=$((running + 1))
  in_use=$((in_use + threads[$name]))
  for lock in ${locks[$name]}; do holder[$lock]=$name; done
}

finish() {
  local name=$1 status=$2 lock elapsed=$((SECONDS - started[$1]))
  running=$((running - 1))
  in_use=$((in_use - threads[$name]))
  for lock in ${locks[$name]}; do unset "holder[$lock]"; done
  if [ "$status" -eq 0 ]; then
    state[$name]=passed
    passed=$((passed + 1))
    echo "--- $name passed ($elapsed s)"
    record "$name" passed "$elapsed"
  else
    state[$name]=failed
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($elapsed s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
    record "$name" failed "$elapsed"
  fi
}

# A step whose input failed is not run, and counts as failed.
skip() {
  local name=$1 cause=$2
  state[$name]=failed
  failed=$((failed + 1))
  failures+=("$name")
  echo "not run: it needs $cause, which failed" > "$log_dir/$name.log"
  echo "=== $name: ${command[$name]}"
  echo "--- $name FAILED (0 s), not run: it needs $cause, which failed"
  record "$name" skipped 0
}

# 0 start, 1 wait, 2 never, 3 wait for threads
cause=""
startable() {
  local name=$1 other lock
  for other in ${needs[$name]}; do
    case ${state[$other]} in
      passed) ;;
      failed) cause=$other; return 2 ;;
      *) return 1 ;;
    esac
  done
  for other in ${after[$name]}; do
    case ${state[$other]} in
      passed|failed) ;;
      *) return 1 ;;
    esac
  done
  for lock in ${locks[$name]}; do
    [ -z "${holder[$lock]:-}" ] || return 1
  done
  [ $((in_use + threads[$name] + reserved)) -le "$budget" ] || [ "$running" -eq 0 ] || return 3
}

# Stop the running steps, and all that they started, with the run.
stop() {
  local tree pid
  tree=$(ps -e -o pid= -o ppid=)
  for pid in "${!step_of[@]}"; do
    [ "${state[${step_of[$pid]}]}" = running ] || continue
    kill -TERM $(awk -v root="$pid" '{ parent[$1] = $2 }
      END { for (p in parent) { q = p; while (q in parent && q != root) q = parent[q]; if (q == root) print p } }' \
      <<< "$tree") 2> /dev/null
  done
}
trap 'stop; exit 130' INT
trap 'stop; exit 143' TERM

# The first step that waits for threads keeps them, and later steps may only start in what is left
# beside it, so that a wide step is not held off by a row of narrow ones.
while :; do
  changed=1
  while [ $changed -eq 1 ]; do
    changed=0
    reserved=0
    for name in "${order[@]}"; do
      [ "${state[$name]}" = waiting ] || continue
      startable "$name"
      case $? in
        0) launch "$name"; changed=1 ;;
        2) skip "$name" "$cause"; changed=1 ;;
        3) [ "$reserved" -gt 0 ] || reserved=${threads[$name]} ;;
      esac
    done
  done
  [ "$running" -gt 0 ] || break
  wait -n -p done_pid
  status=$?
  finish "${step_of[$done_pid]}" "$status"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
