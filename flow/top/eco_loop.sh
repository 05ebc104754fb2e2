#!/bin/sh
# ---------------------------------------------------------------------------
# eco_loop.sh    Top repair rounds until clean or without gain
# ---------------------------------------------------------------------------
set -e

build=$BUILD
reports=$build/reports
rounds=${ECO_ROUNDS:-3}
input=$build/route.odb
spef=$build/route.spef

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
    if ! ECO_ROUND=$round ECO_INPUT=$input ECO_INPUT_SPEF=$spef ECO_MEASURE_ONLY=$measure \
            openroad -threads $THREADS -no_init -no_splash -exit $FLOW_DIR/top/eco.tcl \
            > $build/logs/eco_round$round.log 2>&1; then
        tail -n 30 $build/logs/eco_round$round.log
        echo "eco_loop: round $round failed"
        exit 1
    fi
    figures=$reports/eco_round${round}_figures.txt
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
cp $best $build/eco.odb
