#!/usr/bin/env bash
# Release run of the frozen design and its ECO revision
# Every level is built and signed off under the release bars in this one
# build folder: the two engines side by side, then the two tops. Layouts and
# own checks run beside the sign-offs, and at most two sign-offs run at once,
# with four jobs each, to keep within memory. A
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

# Build the frozen engine, then the ECO engine beside the frozen top
run frozen-engine make route-engine THREADS="$threads" || exit 1
run eco-engine make "${engine_done[@]}" eco-engine THREADS="$threads" &
eco_engine=$!
run frozen-top make "${engine_done[@]}" final-top THREADS="$threads" || failures+=(frozen-top)
wait $eco_engine || failures+=(eco-engine)
[ ${#failures[@]} = 0 ] || { echo "stopped after: ${failures[*]}"; exit 1; }

# Sign off both engines side by side while the ECO top is laid out
# The top's sign-offs need their engine's run to have passed.
eco_held=(-o "$build/eco1/engine_be/final.odb" -o "$build/eco1/engine_be/final.gds" -o "$build/eco1/engine_be/doa_engine.lef"
          -o "$build/eco1/engine_be/doa_engine_ss.lib" -o "$build/eco1/engine_be/doa_engine_tt.lib"
          -o "$build/eco1/engine_be/doa_engine_ff.lib")
eco_top_held=(-o "$build/eco1/top/final.odb" -o "$build/eco1/top/final.gds")
# The ECO engine's build applied the patches. Every later make holds the
# stamp of the patched sources, which each make would otherwise write again,
# two at once when they run side by side.
eco_held+=(-o "$build/eco1/source.stamp")
run signoff-engine make "${engine_done[@]}" signoff-engine "${release[@]}" &
signoff_engine=$!
run signoff-engine-eco make "${engine_done[@]}" "${eco_held[@]}" signoff-engine-eco "${release[@]}" &
signoff_engine_eco=$!
run eco-top make "${engine_done[@]}" "${top_done[@]}" "${eco_held[@]}" eco-top THREADS="$threads" || failures+=(eco-top)
wait $signoff_engine || failures+=(signoff-engine)
wait $signoff_engine_eco || failures+=(signoff-engine-eco)
[ ${#failures[@]} = 0 ] || { echo "stopped after: ${failures[*]}"; exit 1; }

# Sign off both tops side by side
# The top revision's power adds the engine revision's, so its record row is
# written now that the engine revision has passed, and long before the top
# revision's record check reads it. The ECO's own checks run beside, and the
# frozen design's after the frozen top's sign-off, whose IR maps they read.
run signoff-top make "${engine_done[@]}" "${top_done[@]}" signoff-top "${release[@]}" &
signoff_top=$!
run signoff-top-eco make "${engine_done[@]}" "${top_done[@]}" "${eco_held[@]}" "${eco_top_held[@]}" signoff-top-eco \
    "${release[@]}" &
signoff_top_eco=$!
run record-top-eco-power make "${engine_done[@]}" "${top_done[@]}" "${eco_held[@]}" "${eco_top_held[@]}" \
    record-top-eco-power || failures+=(record-top-eco-power)
run eco-checks env CHECK_LOGS="$build/eco1/ci" MAKEFLAGS="-o $build/eco1/source.stamp" bash tests/ci_checks.sh \
    $(make -s print-eco-checks) || failures+=(eco-checks)
wait $signoff_top || failures+=(signoff-top)
run own-checks env CHECK_LOGS="$build/ci" TOP_NETLIST="$build/top/final.v" bash tests/ci_checks.sh \
    $(make -s print-own-checks) || failures+=(own-checks)
wait $signoff_top_eco || failures+=(signoff-top-eco)

# Compare the revision's slacks with the frozen design's
run eco-goals make eco-goals eco-goals-broken || failures+=(eco-goals)

echo
echo "failed steps: ${failures[*]:-none}"
[ ${#failures[@]} = 0 ]
