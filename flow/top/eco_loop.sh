#!/bin/sh
# ---------------------------------------------------------------------------
# eco_loop.sh    Top repair rounds until clean or without gain
# ---------------------------------------------------------------------------
set -e

build=$BUILD
reports=$build/reports
# One round by default. In S24 and S25 the first round took the routed
# top's timing to within its margins (setup +4.3 and +15.6 ps at SS, hold
# +9.9 and +12.3 ps at FF) and its pins over the slew limit from 292 and 286
# to 35 and 32; rounds 2 and 3 took about 80 minutes of detailed route to
# bring those to 6 and 7, while the slew step that follows chose 253 and 277
# pins (over 130 ps) and left none and one (a clock net) over the limit. The
# slew step routes every signal net again whatever its input, so the later
# rounds' routes are spent.
rounds=${ECO_ROUNDS:-1}
input=$build/route.odb
spef=$build/route.spef

# A round is taken again from its last run when its input, scripts,
# constraints, partition views and settings are unchanged, since a round of
# the top takes about 50 minutes at 12 threads
round_stamp() {
    for file in $input $spef $FLOW_DIR/top/eco.tcl $FLOW_DIR/top/legalize.tcl $FLOW_DIR/top/spread.tcl $FLOW_DIR/top/settings.tcl \
            $FLOW_DIR/backend/setup.tcl $FLOW_DIR/backend/reroute.tcl $FLOW_DIR/common/kit.tcl \
            $FLOW_DIR/common/timing.tcl $SDC /opt/signoff/sdc.tcl $(for folder in $PARTITION_VIEWS; do \
            ls $folder/*.lib $folder/*_clock.txt; done); do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    echo "round=$1 measure=$2 threads=$THREADS layer=$MAX_LAYER setup=$ECO_SETUP_MARGIN hold=$ECO_HOLD_MARGIN"
}

# Each round opens a session of its own, since the constraints must be read
# after the round's parasitics. Its first step measures its input, which is
# the last round's result. The loop stops when that is clean, when it is no
# better than the round's own input was, or after the last round, and keeps
# the best database that it measured.
best=""
best_score=""
previous=""
round=1
: > $reports/eco_checks.rpt
while :; do
    measure=0
    if [ $round -gt $rounds ]; then measure=1; fi
    stamp=$(round_stamp $round $measure | sha256sum | cut -d' ' -f1)
    figures=$reports/eco_round${round}_figures.txt
    outputs="$figures"
    if [ $measure -eq 0 ]; then outputs="$outputs $build/eco_round$round.odb $build/eco_round$round.spef"; fi
    reuse=1
    for file in $build/stamps/eco_round$round $outputs; do [ -s $file ] || reuse=0; done
    if [ $reuse -eq 1 ] && [ "$(cat $build/stamps/eco_round$round)" = "$stamp" ]; then
        echo "eco_loop: round $round unchanged, taken from its last run"
    else
        rm -f $build/stamps/eco_round$round
        if ! ECO_ROUND=$round ECO_INPUT=$input ECO_INPUT_SPEF=$spef ECO_MEASURE_ONLY=$measure \
                openroad -threads $THREADS -no_init -no_splash -exit $FLOW_DIR/top/eco.tcl \
                > $build/logs/eco_round$round.log 2>&1; then
            tail -n 30 $build/logs/eco_round$round.log
            echo "eco_loop: round $round failed"
            exit 1
        fi
        echo $stamp > $build/stamps/eco_round$round
    fi
    if [ ! -s $figures ]; then
        echo "eco_loop: round $round wrote no figures"
        exit 1
    fi
    cat $figures | tee -a $reports/eco_checks.rpt
    score=$(awk '{ for (i = 1; i < NF; i++) if ($i == "score") print $(i + 1) }' $figures)
    if [ -z "$score" ]; then
        echo "eco_loop: no score in $figures"
        exit 1
    fi
    if [ -f $reports/eco_round${round}_checks.rpt ]; then
        sed "s/^/round $round  /" $reports/eco_round${round}_checks.rpt >> $reports/eco_checks.rpt
    fi

    if [ -z "$best_score" ] || awk "BEGIN { exit !($score > $best_score) }"; then
        best=$input
        best_spef=$spef
        best_score=$score
    fi
    if awk "BEGIN { exit !($score >= 0) }"; then
        echo "stop: round $round input clean" | tee -a $reports/eco_checks.rpt
        break
    fi
    if [ -n "$previous" ] && awk "BEGIN { exit !($score <= $previous) }"; then
        echo "stop: round $((round - 1)) gained nothing ($previous to $score)" | tee -a $reports/eco_checks.rpt
        break
    fi
    if [ $measure -eq 1 ]; then
        echo "stop: $rounds rounds done" | tee -a $reports/eco_checks.rpt
        break
    fi
    previous=$score
    input=$build/eco_round$round.odb
    spef=$build/eco_round$round.spef
    round=$((round + 1))
done

echo "kept: $best (score $best_score)" | tee -a $reports/eco_checks.rpt

# Nets still over the slew limit get a buffer each, at a legal site, and the
# result is kept only when it has fewer such pins and no new timing miss.
# The step is taken again from its last run when its input and script are
# unchanged. Should its route leave markers, with every net routed, the nets
# at them are routed again (slew_markers.tcl), a step with a stamp of its
# own. Should either fail, the kept round stands and the failure is
# reported.
input=$best
spef=$best_spef
stamp=$( (round_stamp slew 0; for file in $FLOW_DIR/top/slew.tcl $FLOW_DIR/top/detour.tcl; do \
          printf '%s ' $file; sha256sum < $file; done) | sha256sum | cut -d' ' -f1)
slew_outputs="$reports/eco_slew.rpt $build/eco_slew_routed.odb $build/eco_slew.spef"
marker_outputs="$reports/eco_slew.rpt $reports/eco_slew_drc.rpt $build/eco_slew_routed.odb"
slew_ok=0
with_markers=0
reuse=1
for file in $build/stamps/eco_slew $slew_outputs; do [ -s $file ] || reuse=0; done
reuse_markers=1
for file in $build/stamps/eco_slew_routed $marker_outputs; do [ -s $file ] || reuse_markers=0; done
if [ $reuse -eq 1 ] && [ "$(cat $build/stamps/eco_slew)" = "$stamp" ]; then
    echo "eco_loop: slew step unchanged, taken from its last run"
    slew_ok=1
elif [ $reuse_markers -eq 1 ] && [ "$(cat $build/stamps/eco_slew_routed)" = "$stamp" ]; then
    echo "eco_loop: slew step unchanged, its route with markers taken from its last run"
    with_markers=1
else
    rm -f $build/stamps/eco_slew $build/stamps/eco_slew_routed
    if ECO_INPUT=$input ECO_INPUT_SPEF=$spef openroad -threads $THREADS -no_init -no_splash -exit \
            $FLOW_DIR/top/slew.tcl > $build/logs/eco_slew.log 2>&1; then
        echo $stamp > $build/stamps/eco_slew
        slew_ok=1
    else
        tail -n 30 $build/logs/eco_slew.log
        if grep -q 'FLW-0097' $build/logs/eco_slew.log && grep -q '^unrouted_nets *0$' $reports/eco_slew.rpt \
                && [ -s $build/eco_slew_routed.odb ]; then
            echo $stamp > $build/stamps/eco_slew_routed
            with_markers=1
        fi
    fi
fi
if [ $with_markers -eq 1 ]; then
    sed 's/^/slew  /' $reports/eco_slew.rpt | tee -a $reports/eco_checks.rpt
    markers_stamp=$( (echo $stamp; printf '%s ' $FLOW_DIR/top/slew_markers.tcl; \
                      sha256sum < $FLOW_DIR/top/slew_markers.tcl) | sha256sum | cut -d' ' -f1)
    reuse=1
    for file in $build/stamps/eco_slew_markers $reports/eco_slew_markers.rpt \
            $build/eco_slew_markers_routed.odb $build/eco_slew.spef; do
        [ -s $file ] || reuse=0
    done
    if [ $reuse -eq 1 ] && [ "$(cat $build/stamps/eco_slew_markers)" = "$markers_stamp" ]; then
        echo "eco_loop: slew marker step unchanged, taken from its last run"
        markers_ok=1
    else
        rm -f $build/stamps/eco_slew_markers
        if openroad -threads $THREADS -no_init -no_splash -exit $FLOW_DIR/top/slew_markers.tcl \
                > $build/logs/eco_slew_markers.log 2>&1; then
            echo $markers_stamp > $build/stamps/eco_slew_markers
            markers_ok=1
        else
            tail -n 30 $build/logs/eco_slew_markers.log
            markers_ok=0
        fi
    fi
    if [ $markers_ok -eq 1 ]; then
        sed 's/^/slew markers  /' $reports/eco_slew_markers.rpt | tee -a $reports/eco_checks.rpt
        if grep -q '^kept: output' $reports/eco_slew_markers.rpt; then
            input=$build/eco_slew_markers_routed.odb
            spef=$build/eco_slew.spef
        fi
    else
        echo "slew: marker step failed, kept $best" | tee -a $reports/eco_checks.rpt
    fi
elif [ $slew_ok -eq 1 ]; then
    sed 's/^/slew  /' $reports/eco_slew.rpt | tee -a $reports/eco_checks.rpt
    if grep -q '^kept: output' $reports/eco_slew.rpt; then
        input=$build/eco_slew_routed.odb
        spef=$build/eco_slew.spef
    fi
else
    echo "slew: step failed, kept $best" | tee -a $reports/eco_checks.rpt
fi

# A slew step output that has fewer pins over the limit but was not kept,
# for a new setup or hold miss, gets a hold repair and a partial route of
# its own (slew_hold.tcl), a step with a stamp of its own, judged against
# the slew step's input. Should it fail or its result not be kept, the
# choice above stands.
slew_report=""
if [ $with_markers -eq 1 ] && [ "${markers_ok:-0}" -eq 1 ]; then
    slew_report=$reports/eco_slew_markers.rpt
    slew_routed=$build/eco_slew_markers_routed.odb
elif [ $with_markers -eq 0 ] && [ $slew_ok -eq 1 ]; then
    slew_report=$reports/eco_slew.rpt
    slew_routed=$build/eco_slew_routed.odb
fi
if [ -n "$slew_report" ] && grep -q '^kept: input' $slew_report; then
    pins_before=$(awk '$1 == "input" && $6 == "slew_pins" { print $7 }' $reports/eco_slew.rpt)
    pins_after=$(awk '$1 == "output" && $6 == "slew_pins" { print $7 }' $slew_report)
    if [ -z "$pins_before" ] || [ -z "$pins_after" ]; then
        echo "eco_loop: no slew pin counts in $reports/eco_slew.rpt and $slew_report"
        exit 1
    fi
    if [ $pins_after -lt $pins_before ]; then
        hold_stamp=$( (echo $stamp $with_markers margin=$ECO_HOLD_MARGIN; \
                       for file in $slew_routed $build/eco_slew.spef $FLOW_DIR/top/slew_hold.tcl \
                               $FLOW_DIR/top/legalize.tcl $FLOW_DIR/top/spread.tcl; do \
                           printf '%s ' $file; sha256sum < $file; done) | sha256sum | cut -d' ' -f1)
        reuse=1
        for file in $build/stamps/eco_slew_hold $reports/eco_slew_hold.rpt \
                $build/eco_slew_hold_routed.odb $build/eco_slew_hold.spef; do
            [ -s $file ] || reuse=0
        done
        if [ $reuse -eq 1 ] && [ "$(cat $build/stamps/eco_slew_hold)" = "$hold_stamp" ]; then
            echo "eco_loop: slew hold step unchanged, taken from its last run"
            hold_ok=1
        else
            rm -f $build/stamps/eco_slew_hold
            if ECO_INPUT=$slew_routed ECO_INPUT_SPEF=$build/eco_slew.spef ECO_SLEW_REPORT=$reports/eco_slew.rpt \
                    openroad -threads $THREADS -no_init -no_splash -exit $FLOW_DIR/top/slew_hold.tcl \
                    > $build/logs/eco_slew_hold.log 2>&1; then
                echo $hold_stamp > $build/stamps/eco_slew_hold
                hold_ok=1
            else
                tail -n 30 $build/logs/eco_slew_hold.log
                hold_ok=0
            fi
        fi
        if [ $hold_ok -eq 1 ]; then
            sed 's/^/slew hold  /' $reports/eco_slew_hold.rpt | tee -a $reports/eco_checks.rpt
            if grep -q '^kept: output' $reports/eco_slew_hold.rpt; then
                input=$build/eco_slew_hold_routed.odb
                spef=$build/eco_slew_hold.spef
            fi
        else
            echo "slew hold: step failed, kept $input" | tee -a $reports/eco_checks.rpt
        fi
    fi
fi

# Drivers of nets still over the limit take a lower threshold
if ! ECO_INPUT=$input ECO_INPUT_SPEF=$spef openroad -threads $THREADS -no_init -no_splash -exit \
        $FLOW_DIR/top/swap.tcl > $build/logs/eco_swap.log 2>&1; then
    tail -n 30 $build/logs/eco_swap.log
    echo "eco_loop: threshold swaps failed"
    exit 1
fi
sed 's/^/swap  /' $reports/eco_swap.rpt | tee -a $reports/eco_checks.rpt
