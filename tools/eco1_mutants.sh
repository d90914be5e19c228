#!/bin/bash
# ECO 1's mutants against one testbench run, in Verilator and Poppy
# usage: eco1_mutants.sh SOURCE OUT RUN PATCH...
# The simulators' command lines are those of tools/sim.mk's ECO 1 targets, with
# their settings taken from the environment. SOURCE is only read.

set -u

source_dir=$(realpath "$1")
out_dir=$(realpath -m "$2")
run=$3
shift 3
patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco1 mutants: ERROR: no mutant patch given"
  exit 1
fi

# A hung run counts as an error, not as a result.
time_limit=${SIM_TIME_LIMIT:-600}
errors=0
pass_word=PASS
survivors=()
results=()

# copy and mutate
prepare() {
  local name=$1 patch=$2
  local work=$out_dir/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$source_dir" "$work/src"
  if [ -n "$patch" ]; then
    if ! patch -d "$work/src" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
        < "$patch" > "$work/patch.log" 2>&1; then
      cat "$work/patch.log"
      return 1
    fi
  fi
}

# A run is caught only with its start line, one of the bench's own ERROR lines
# and BENCH FAIL as the last line, so that a case or set-up error, a compile
# failure or a crash is never taken for a caught mutant.
verdict() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "ERROR: no end after ${time_limit} s"
  elif [ "$last" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "$pass_word: $(grep -m 1 "^run $run: [0-9]* errors" "$log")"
  elif [ "$last" = "BENCH FAIL" ] && grep -q "^run $run: [0-9]* core cycles" "$log" \
      && grep -q '^ERROR: ' "$log"; then
    echo "CAUGHT: $(grep -m 1 '^ERROR: ' "$log")"
  else
    echo "ERROR: exit $status, last line '$last'"
  fi
}

# build and run in both simulators
simulate() {
  local name=$1
  local work=$out_dir/$name
  local status

  if (cd "$work/src" && "$VERILATOR" --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$SIM_TOP" -DCOUNTER_PRESETS -Mdir "$work/verilator" -j "$SIM_THREADS" -f tb/files.f \
      > "$work/verilator_build.log" 2>&1); then
    (cd "$work/src" && timeout "$time_limit" "$work/verilator/V$SIM_TOP" +verilator+quiet \
      +test="$run" +period_ns="$SIM_PERIOD" > "$work/verilator_$run.log" 2>&1)
    status=$?
    echo "$name verilator: $(verdict "$work/verilator_$run.log" $status)"
  else
    tail -5 "$work/verilator_build.log"
    echo "$name verilator: ERROR: build failed, see $work/verilator_build.log"
  fi

  (cd "$work/src" && timeout "$time_limit" "$POPPY" sim -f tb/files.f --top "$SIM_TOP" \
    --seed "$SIM_SEED" --threads "$SIM_THREADS" +define+COUNTER_PRESETS \
    +test="$run" +period_ns="$SIM_PERIOD" > "$work/poppy_$run.log" 2>&1)
  status=$?
  echo "$name poppy: $(verdict "$work/poppy_$run.log" $status)"
}

mkdir -p "$out_dir"

# control
prepare control "" || exit 1
simulate control | tee "$out_dir/control.txt"
if [ "$(grep -c ': PASS: ' "$out_dir/control.txt")" -ne 2 ]; then
  echo "eco1 mutants: ERROR: the unmutated copy does not pass $run in both simulators"
  exit 1
fi

# mutants
pass_word=SURVIVED
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  echo "$name: $(head -n 1 "$patch")"
  if ! prepare "$name" "$patch"; then
    echo "$name: ERROR: $patch does not apply"
    results+=("$name ERROR (patch)")
    errors=$((errors + 1))
    continue
  fi
  simulate "$name" | tee "$out_dir/$name.txt"
  for simulator in verilator poppy; do
    line=$(grep "^$name $simulator: " "$out_dir/$name.txt")
    case $line in
      *": CAUGHT: "*) results+=("$name $simulator CAUGHT") ;;
      *": SURVIVED: "*) results+=("$name $simulator SURVIVED"); survivors+=("$name in $simulator") ;;
      *) results+=("$name $simulator ERROR"); errors=$((errors + 1)) ;;
    esac
  done
done

# summary
echo "eco1 mutants, run $run:"
printf '  %s\n' "${results[@]}"
if [ ${#survivors[@]} -gt 0 ]; then
  echo "eco1 mutants: SURVIVED:"
  printf '  %s\n' "${survivors[@]}"
else
  echo "eco1 mutants: no survivor"
fi
if [ $errors -gt 0 ]; then
  echo "eco1 mutants: ERROR: $errors runs or patches did not complete"
  exit 1
fi
