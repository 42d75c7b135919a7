#!/bin/sh
# ============================================================================
# run_models.sh : build and check the Rumur protocol models
# ============================================================================

# run_models.sh          check every model, each kind of run on its own
# run_models.sh faults   check that every copy with a planted fault fails,
#                        except the anchor copy, which passes
# MODEL_THREADS sets the verifier threads (5), MODEL_LIMIT the time limit of
# each run in seconds (300).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"
threads=${MODEL_THREADS:-5}
limit=${MODEL_LIMIT:-300}

for tool in rumur gcc timeout sed; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "run_models: $tool not found" >&2
        exit 1
    fi
done

status=0

# variant NAME MODEL [SED EXPRESSION...]
# Writes a copy of formal/MODEL.m to build/formal/NAME.m with each expression
# applied, and fails when an expression changes nothing.
variant() {
    name=$1
    model=$2
    shift 2
    cp "$root/formal/$model.m" "$out/$name.m"
    for expression in "$@"; do
        cp "$out/$name.m" "$out/$name.prev"
        sed -i "$expression" "$out/$name.m"
        if cmp -s "$out/$name.m" "$out/$name.prev"; then
            echo "$name: FAIL (no change from '$expression')"
            status=1
            return 1
        fi
    done
    rm -f "$out/$name.prev"
}

# build NAME [RUMUR OPTION...]
build() {
    name=$1
    shift
    if ! rumur --colour off --threads $threads "$@" --output "$out/$name.c" "$out/$name.m" \
            >"$out/$name.rumur.log" 2>&1; then
        echo "$name: FAIL (rumur, see $out/$name.rumur.log)"
        status=1
        return 1
    fi
    if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            >"$out/$name.gcc.log" 2>&1; then
        echo "$name: FAIL (gcc, see $out/$name.gcc.log)"
        status=1
        return 1
    fi
}

# run NAME: verifier exit code in rc, seconds and peak memory alongside
run() {
    name=$1
    log=$out/$name.log
    start=$(date +%s)
    /usr/bin/time -f '%M' -o "$out/$name.mem" timeout "$limit" "$out/$name" >"$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    megabytes=$(( $(tail -n 1 "$out/$name.mem") / 1024 ))
    figures=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
}

# check NAME [RUMUR OPTION...]: the copy must pass
check() {
    name=$1
    shift
    build "$name" "$@" || return
    run "$name"
    if [ $rc -eq 124 ]; then
        echo "$name: FAIL (time-out after $limit s, see $out/$name.log)"
        status=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$out/$name.log" || [ -z "$figures" ]; then
        echo "$name: FAIL (exit $rc, see $out/$name.log)"
        grep -E 'Assertion failed|invariant .* failed|liveness property|deadlock|read of undefined' \
            "$out/$name.log" | head -n 3
        status=1
    else
        printf '%-28s PASS  %10s states  %11s rules fired  %4s s  %6s MB\n' "$name" \
            "$(echo "$figures" | awk '{print $1}')" "$(echo "$figures" | awk '{print $3}')" \
            "$seconds" "$megabytes"
    fi
}

# expect NAME MESSAGE [RUMUR OPTION...]: the copy must fail on MESSAGE
expect() {
    name=$1
    message=$2
    shift 2
    build "$name" "$@" || return
    run "$name"
    if grep -q -F "$message" "$out/$name.log"; then
        printf '%-28s fails as planted (%s) after %s states\n' "$name" "$message" \
            "$(grep -E '^[[:space:]]+[0-9]+ states' "$out/$name.log" | tail -n 1 | awk '{print $1}')"
    else
        echo "$name: FAIL (planted fault not found, expected '$message', see $out/$name.log)"
        status=1
    fi
}

kind() {
    echo "s/^  RUN_KIND      : 0;/  RUN_KIND      : $1;/"
}

if [ "${1:-}" = faults ]; then
    variant dp_no_lateness deletion_pipeline "$(kind 1)" \
        's/^\( *\)& (anchor > lane\[l\]\.aged + LATE_LIMIT | top_level > lane\[l\]\.aged + TOP_LIMIT)$/\1\& false/' \
        's/^  LAG_BOUND     : [0-9]*;/  LAG_BOUND     : 120;/' &&
        expect dp_no_lateness "healthy lane fill past its bound"
    variant dp_anchor_highest deletion_pipeline "$(kind 1)" \
        's/^    anchor := (groups = 2 & pair_only ? first : second);$/    anchor := first;/' &&
        check dp_anchor_highest
    variant dp_late_limit_small deletion_pipeline "$(kind 1)" \
        's/^  LATE_LIMIT    : [0-9]*;/  LATE_LIMIT    : 2;/' &&
        expect dp_late_limit_small "healthy lane taken out by the lateness rule"
    variant dp_join_emptiest deletion_pipeline "$(kind 2)" \
        's/^    target := anchor > WINDOW ? anchor - WINDOW : 0;$/    target := emptiest_receiving();/' &&
        expect dp_join_emptiest "returning lane outside the window"
    variant dp_pair_lower deletion_pipeline "$(kind 2)" \
        's/^    anchor := (groups = 2 & pair_only ? first : second);$/    anchor := second;/' &&
        expect dp_pair_lower "returning lane outside the window"
    variant dp_accept_drops deletion_pipeline \
        '/^    if offset >= -WINDOW & offset <= WINDOW then$/{n;s/^      lane\[n\]\.align := ALIGNED;$/      lane[n].align := DROP;/}' &&
        expect dp_accept_drops "agreeing lane not aligned in time"
    # The vote and lone-group rules of the rule text in which DP8 was found,
    # which compared votes and places without the reduction modulo L
    variant dp_vote_refusal_anchor deletion_pipeline "$(kind 3)" \
        's/^        elsif !isundefined(s\.refusal_level) then$/        elsif !isundefined(s.refusal) \& !group_counted[l] \& anchor_counted then/' \
        's/^          n\.vote := s\.refusal_level - anchor;$/          n.vote := s.refusal - anchor;/' \
        's/^          n\.member := distance(s\.place, 0) <= AGREE_BAND | !several;$/          n.member := distance(s.place, 0) <= AGREE_BAND;/' \
        's/^          n\.vote := wrap_step(s\.vote, PERIOD);$/          n.vote := s.vote;/' \
        '/^        if n\.voter then n\.voter := vote_wrapped(s\.vote); end;$/d' \
        's/^              n\.agree_vote\[g\] := vote_wrapped(lane\[g\]\.vote)$/              n.agree_vote[g] := distance(s.vote, lane[g].vote) <= AGREE_BAND;/' \
        '/^                                 & agree_wrapped(s\.vote, lane\[g\]\.vote);$/d' \
        's/^            n\.agree_count\[g\] := !isundefined(lane\[g\]\.place_wrapped) \& !isundefined(lane\[g\]\.place);$/            n.agree_count[g] := !isundefined(lane[g].place);/' \
        's/^              n\.agree_count\[g\] := agree_wrapped(s\.vote, lane\[g\]\.place_wrapped);$/              n.agree_count[g] := distance(s.vote, lane[g].place) <= AGREE_BAND;/' &&
        expect dp_vote_refusal_anchor "healthy lane taken out by the lateness rule"
    variant dp_no_vote deletion_pipeline "$(kind 4)" \
        's/^         & (cluster > anchor_size | cluster = anchor_size & lane\[c\]\.above & with_counted) then$/         \& false then/' &&
        expect dp_no_vote "agreeing lane not aligned in time"
    exit $status
fi

# The committed model is kind 0.
variant deletion_pipeline_0 deletion_pipeline && check deletion_pipeline_0
for run_kind in 1 2 3 4 5; do
    variant deletion_pipeline_$run_kind deletion_pipeline "$(kind $run_kind)" &&
        check deletion_pipeline_$run_kind
done

# Every fault-free run of this model ends at rest, so progress is checked by
# its liveness properties rather than by deadlock detection.
variant lane_join lane_join && check lane_join --deadlock-detection off

# Runs of the ring model end at rest too.
variant record_ring record_ring && check record_ring --deadlock-detection off

exit $status
