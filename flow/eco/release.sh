#!/usr/bin/env bash
# Release run of the frozen design and its ECO revision
# Every level is built and signed off under the release bars in this one
# build folder. Layouts and own checks run beside the sign-offs, and at most
# two sign-offs run at once, with four jobs each, to keep within memory. A
# step that reads a finished database gets it with make -o, so that two makes
# never write the same stage's stamp at once.
set -u

build=${BUILD:-build}
threads=${THREADS:-8}
logs=$build/release
mkdir -p "$logs"
failures=()

run() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$(date +%T) start $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "$(date +%T) pass $name ($((SECONDS - start)) s)"
    else
        echo "$(date +%T) FAIL $name ($((SECONDS - start)) s)"
        tail -20 "$logs/$name.log"
        return 1
    fi
}

# Hold the finished frozen databases
engine_done=(-o "$build/engine_be/final.odb" -o "$build/engine_be/final.gds" -o "$build/engine_be/doa_engine.lef"
             -o "$build/engine_be/doa_engine_ss.lib" -o "$build/engine_be/doa_engine_tt.lib" -o "$build/engine_be/doa_engine_ff.lib"
             -o "$build/engine_be/final.png" -o "$build/engine_be/clock_tree.png")
top_done=(-o "$build/top/final.odb" -o "$build/top/final.gds")
release=(SIGNOFF_FLAGS="--release -j 4" THREADS="$threads")

# Build the frozen engine
run frozen-engine make route-engine THREADS="$threads" || exit 1

# Sign off the frozen engine while the frozen top and the ECO engine are laid out
run signoff-engine make "${engine_done[@]}" signoff-engine "${release[@]}" &
signoff_engine=$!
run frozen-top make "${engine_done[@]}" final-top THREADS="$threads" &
frozen_top=$!
run eco-engine make "${engine_done[@]}" eco-engine THREADS="$threads" &
eco_engine=$!
wait $signoff_engine || failures+=(signoff-engine)
wait $frozen_top || failures+=(frozen-top)
wait $eco_engine || failures+=(eco-engine)
[ ${#failures[@]} = 0 ] || { echo "stopped after: ${failures[*]}"; exit 1; }

# Sign off the frozen top beside the ECO levels
# Two sign-offs run side by side with four jobs each, and the own checks
# after the frozen top's.
eco_held=(-o "$build/eco1/engine_be/final.odb" -o "$build/eco1/engine_be/final.gds" -o "$build/eco1/engine_be/doa_engine.lef"
          -o "$build/eco1/engine_be/doa_engine_ss.lib" -o "$build/eco1/engine_be/doa_engine_tt.lib"
          -o "$build/eco1/engine_be/doa_engine_ff.lib")
eco_top_held=(-o "$build/eco1/top/final.odb" -o "$build/eco1/top/final.gds")
run signoff-top make "${engine_done[@]}" "${top_done[@]}" signoff-top "${release[@]}" &
signoff_top=$!
run signoff-engine-eco make "${engine_done[@]}" "${eco_held[@]}" signoff-engine-eco "${release[@]}" &
signoff_engine_eco=$!
run eco-top make "${engine_done[@]}" "${top_done[@]}" "${eco_held[@]}" eco-top THREADS=4 || failures+=(eco-top)
wait $signoff_engine_eco || failures+=(signoff-engine-eco)
run signoff-top-eco make "${engine_done[@]}" "${top_done[@]}" "${eco_held[@]}" "${eco_top_held[@]}" signoff-top-eco \
    "${release[@]}" &
signoff_top_eco=$!
wait $signoff_top || failures+=(signoff-top)
run own-checks env CHECK_LOGS="$build/ci" TOP_NETLIST="$build/top/final.v" bash tests/ci_checks.sh \
    $(make -s print-own-checks) || failures+=(own-checks)
run eco-checks env CHECK_LOGS="$build/eco1/ci" bash tests/ci_checks.sh $(make -s print-eco-checks) || failures+=(eco-checks)
wait $signoff_top_eco || failures+=(signoff-top-eco)

# Compare the revision's slacks with the frozen design's
run eco-goals make eco-goals eco-goals-broken || failures+=(eco-goals)

echo
echo "failed steps: ${failures[*]:-none}"
[ ${#failures[@]} = 0 ]
