#!/usr/bin/env bash
# Release run of release 1.3
# Every revision is built in this one build folder (frozen, eco1, eco2 and
# eco3), the frozen design and eco1 are compared with run 029, and eco2 and
# eco3 are signed off at both levels under the release bars.
#
# Each revision that is signed off runs as one chain, its engine and then its
# top, so that at most three whole sign-offs run at once, with four jobs each.
# The chains start as soon as their engine is built, and the builds of the
# later revisions, the timing baseline and the own checks run beside them.
#
# Time estimate, from run 029's steps and the timing runs of eco1: the frozen
# design builds in about 9 min and eco1 in 7 min, eco2's engine in 5 min
# (with eco1's flat timing) and its top in 4 min, and eco3's sources,
# synthesis and engine in about 12 min. An engine sign-off takes 2.5 to 3 h
# and a top sign-off 1.75 h, so a chain takes 4.25 to 4.75 h. With run 029's
# reports absent, eco1's chain starts at about 17 min, eco2's at 23 min and
# eco3's at 40 min, and eco3's chain ends at 4.9 to 5.5 h. eco1's timing
# baseline (12 min and 4 min) and the own checks run beside the chains. The
# goals (1 min) and the hand-off of eco3 with its damaged copies (about
# 40 min, as in run 030) follow, so the run takes 5.6 to 6.2 h. eco1's chain
# is never the last, so the run takes no longer where run 029's reports
# stand.
set -u

build=${BUILD:-build}
threads=${THREADS:-4}
reports=${RECHECK_REPORTS:-}
run_name=${RELEASE_RUN:-}
logs=$build/release13
table=$logs/steps.tsv

[ -n "$run_name" ] || { echo "release13: name the run, as in make release-13 RELEASE_RUN=031"; exit 1; }
[ -n "$reports" ] || { echo "release13: name run 029's report folder, as in make release-13 RELEASE12_REPORTS=DIR"; exit 1; }
mkdir -p "$logs"
printf 'step\tstart\tend\tresult\n' > "$table"

# Run one step, with its row in the table
run() {
    local name=$1 start begin result
    shift
    start=$(date +%T)
    begin=$SECONDS
    echo "$start start $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        result=pass
    else
        result=FAIL
        tail -20 "$logs/$name.log"
    fi
    printf '%s\t%s\t%s\t%s\n' "$name" "$start" "$(date +%T)" "$result ($((SECONDS - begin)) s)" >> "$table"
    echo "$(date +%T) $result $name ($((SECONDS - begin)) s)"
    [ $result = pass ]
}

# Note a step that could not run
skip() {
    printf '%s\t-\t-\tnot run: %s\n' "$1" "$2" >> "$table"
    echo "$(date +%T) not run $1: $2"
}

# Wait for a build step's row
built() {
    until grep -q "^$1"$'\t' "$table"; do sleep 30; done
    grep -q "^$1"$'\t'".*"$'\t'"pass " "$table"
}

# Hold every finished database
# A make that reads a finished stage gets it with -o, so that makes side by
# side never write one stage's stamp at once.
frozen_held=(-o "$build/engine_be/final.odb" -o "$build/engine_be/final.gds" -o "$build/engine_be/doa_engine.lef"
             -o "$build/engine_be/doa_engine_ss.lib" -o "$build/engine_be/doa_engine_tt.lib"
             -o "$build/engine_be/doa_engine_ff.lib" -o "$build/engine_be/final.png" -o "$build/engine_be/clock_tree.png"
             -o "$build/top/final.odb" -o "$build/top/final.gds")
engine_held() {
    echo -o "$build/$1/engine_be/final.odb" -o "$build/$1/engine_be/final.gds" -o "$build/$1/engine_be/doa_engine.lef" \
         -o "$build/$1/engine_be/doa_engine_ss.lib" -o "$build/$1/engine_be/doa_engine_tt.lib" \
         -o "$build/$1/engine_be/doa_engine_ff.lib"
}
top_held() {
    echo -o "$build/$1/top/final.odb" -o "$build/$1/top/final.gds"
}
eco1_held=("${frozen_held[@]}" $(engine_held eco1) $(top_held eco1) -o "$build/eco1/source.stamp"
           -o "$build/eco1/engine_be/patch.tcl" -o "$build/eco1/top/patch.tcl")
eco2_engine_held=("${eco1_held[@]}" -o "$build/eco1/top/flat_timing.ff.rpt" $(engine_held eco2))
eco2_held=("${eco2_engine_held[@]}" $(top_held eco2))
eco3_synth_held=(-o "$build/eco3/source.stamp" -o "$build/eco3/synth/engine/doa_engine.v" -o "$build/eco3/synth/top/doa_top.v")
eco3_held=("${eco2_held[@]}" "${eco3_synth_held[@]}" $(engine_held eco3) $(top_held eco3))
release=(SIGNOFF_FLAGS="--release -j 4" THREADS="$threads")

# Sign off one revision, its engine and then its top
# The top's sign-off reads the engine's run, which must have passed, and
# waits for its own top to be built. The revision's own checks follow, since
# its IR maps read both runs.
chain() {
    local revision=$1 engine_target=$2 top_target=$3 checks=$4
    shift 4
    local held=("$@")
    if ! run "signoff-engine-$revision" make "${held[@]}" "$engine_target" "${release[@]}"; then
        skip "signoff-top-$revision" "the engine's sign-off failed"
    elif ! built "build-$revision-top"; then
        skip "signoff-top-$revision" "its top was not built"
    else
        run "signoff-top-$revision" make "${held[@]}" "$top_target" "${release[@]}"
    fi
    if [ -n "$checks" ]; then
        run "checks-$revision" env CHECK_LOGS="$build/$revision/ci" MAKEFLAGS="${held[*]}" THREADS="$threads" \
            bash tests/ci_checks.sh $(make -s "$checks")
    fi
}

# Synthesize eco3's sources, which read no layout
run build-eco3-synth make eco3-synth THREADS="$threads" &
eco3_synth=$!

# Build the frozen design and eco1
run build-frozen make route-engine final-top THREADS="$threads"
frozen=$?
if [ $frozen = 0 ]; then
    run build-eco1-top make "${frozen_held[@]}" eco THREADS="$threads"
    eco1=$?
else
    skip build-eco1-top "the frozen design was not built"
    eco1=1
fi
if [ $eco1 != 0 ]; then
    wait $eco3_synth
    echo "release13: nothing later can be built"
    column -t -s $'\t' "$table"
    exit 1
fi

# Compare the frozen design and eco1 with run 029
# Where the report folder is absent, or an input differs, run 029's sign-off
# cannot stand, and eco1 is signed off again in this run.
# The frozen design's own checks follow the comparison in the same step.
levels=(doa_engine doa_top doa_engine-eco1 doa_top-eco1)
run recheck make "${eco1_held[@]}" recheck RECHECK_REPORTS="$reports" RECHECK_LEVELS="${levels[*]}" THREADS="$threads" &
recheck=$!
same() { grep -c "^SIGN-OFF INPUTS SAME" "$logs/recheck.log" 2>/dev/null; }
until grep -q "recheck: FAIL\|SIGN-OFF INPUTS DIFFER" "$logs/recheck.log" 2>/dev/null || [ "$(same)" = ${#levels[@]} ] \
      || ! kill -0 $recheck 2>/dev/null; do
    sleep 10
done
chains=()
if [ "$(same)" != ${#levels[@]} ]; then
    echo "$(date +%T) run 029's sign-off does not stand, so eco1 is signed off again"
    chain eco1 signoff-engine-eco signoff-top-eco print-eco-checks "${eco1_held[@]}" &
    chains+=($!)
else
    run checks-eco1 env CHECK_LOGS="$build/eco1/ci" MAKEFLAGS="${eco1_held[*]}" THREADS="$threads" \
        bash tests/ci_checks.sh $(make -s print-eco-checks) &
    chains+=($!)
fi

# Time eco1 for the goals
{ run timing-engine-eco1 make "${eco1_held[@]}" timing-engine-eco1 THREADS="$threads" \
  && run timing-top-eco1 make "${eco1_held[@]}" timing-top-eco1 THREADS="$threads"; } &
baseline=$!

# Build eco2 and eco3, each chain starting once its engine is built
# eco3's engine needs only eco2's engine, so it is built before eco2's top,
# and eco3's sources are synthesized beside the layouts from the start.
if run build-eco2-engine make "${eco1_held[@]}" eco2-engine THREADS="$threads"; then
    chain eco2 signoff-engine-eco2 signoff-top-eco2 print-eco2-checks "${eco2_held[@]}" &
    chains+=($!)
    wait $eco3_synth
    if built build-eco3-synth \
       && run build-eco3-engine make "${eco2_engine_held[@]}" "${eco3_synth_held[@]}" eco3-engine THREADS="$threads"; then
        chain eco3 signoff-engine-eco3 signoff-top-eco3 print-eco3-checks "${eco3_held[@]}" &
        chains+=($!)
    else
        grep -q "^build-eco3-engine"$'\t' "$table" || skip build-eco3-engine "eco3's sources were not synthesized"
        skip signoff-engine-eco3 "eco3's engine was not built"
    fi
    run build-eco2-top make "${eco2_engine_held[@]}" eco2-top THREADS="$threads"
else
    wait $eco3_synth
    skip build-eco3-engine "eco2's engine was not built"
    skip signoff-engine-eco3 "eco3's engine was not built"
    skip build-eco2-top "eco2's engine was not built"
fi
if built build-eco2-top && built build-eco3-engine; then
    run build-eco3-top make "${eco2_held[@]}" "${eco3_synth_held[@]}" $(engine_held eco3) eco3-top THREADS="$threads"
else
    skip build-eco3-top "eco2's top or eco3's engine was not built"
fi

# Hold both revisions near eco1 once every run has ended
wait $recheck $baseline "${chains[@]}"
run goals make eco2-goals eco2-goals-broken eco3-goals eco3-goals-broken

# Hand off eco3 and damage its copies
# Nothing is held here, because the stamp check reads the plan that make
# prints for the whole chain, and every other make has ended.
if run handoff-eco3 make handoff REVISION=eco3 HANDOFF_RUN="$run_name" THREADS="$threads"; then
    run handoff-broken-eco3 make handoff-broken REVISION=eco3 THREADS="$threads"
else
    skip handoff-broken-eco3 "the hand-off failed"
fi

# Step table
# A comparison that found run 029's reports absent is replaced by eco1's
# sign-off in this run, and counts as failed only where that failed too.
if grep -q "recheck: FAIL, .* is absent" "$logs/recheck.log" \
   && grep -q "^signoff-top-eco1"$'\t'".*"$'\t'"pass " "$table"; then
    sed -i "s/^\(recheck\t.*\t\)FAIL \(.*\)$/\1replaced \2, run 029's reports are absent and eco1 was signed off again/" "$table"
fi
echo
column -t -s $'\t' "$table"
failed=$(tail -n +2 "$table" | grep -v $'\t'"pass (\|"$'\t'"replaced (" | cut -f1 | tr '\n' ' ')
echo "failed or not run: ${failed:-none}"
[ -z "$failed" ]
