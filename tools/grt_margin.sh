#!/bin/bash
# ---------------------------------------------------------------
# grt_margin.sh  Slice global-route margin against pin moves
# ---------------------------------------------------------------
# Copies the flow into build/margin/west, middle and east and runs the slice from
# build/ela_slice/synth.v to its first global route with the south pins one pitch west, in
# place and one pitch east, side by side, eight threads each on the CPU sets of MARGIN_CPUS.
# The tracks over capacity come from the router's first congestion table in each log.
# Passes when all three are 0. While the margin stays open in signoff/pending, figures within
# its bounds (each route at most 51 tracks and 67 in all, release 1.4's worst and sum) report
# the item open and exit 0, and any figure above them fails. A run that stops, or a log with
# no such table, fails.
set -u
cpus=(${MARGIN_CPUS:-0-4 5-9 10-14})
worst_allowed=51
sum_allowed=67
test -s build/ela_slice/synth.v || { echo "FAIL grt_margin: no build/ela_slice/synth.v"; exit 1; }

# Three routes
index=0
for place in west middle east; do
    dir=build/margin/$place
    rm -rf "$dir"
    mkdir -p "$dir/build/ela_slice"
    git ls-files -z | xargs -0 cp --parents -t "$dir"
    cp -a build/ela_slice/synth.v build/ela_slice/1_synth.digest build/ela_slice/reports "$dir/build/ela_slice/"
    ( cd "$dir" && make grt LEVEL=ela_slice SOUTH_PIN_SHIFT=$((index - 1)) ALLOW_OVERFLOW=1 \
          CPUS=${cpus[$index]} THREADS=8 > make.log 2>&1 ) &
    index=$((index + 1))
done
wait

# Tracks over capacity
status=0
sum=0
worst=0
for place in west middle east; do
    log=build/margin/$place/build/ela_slice/logs/5_grt.log
    total=$(grep -m1 -A9 "Final congestion report" "$log" 2>/dev/null | awk '$1 == "Total" { print $NF }')
    if ! [[ "$total" =~ ^[0-9]+$ ]]; then
        echo "FAIL grt_margin: no first congestion table for the pins $place (build/margin/$place/make.log)"
        status=1
        continue
    fi
    echo "FIGURE ela_slice_global_route_$place $total"
    sum=$((sum + total))
    [ "$total" -gt "$worst" ] && worst=$total
done
echo "FIGURE ela_slice_global_route_sum $sum"
if [ $status != 0 ]; then
    echo "FAIL grt_margin: a route gave no figure"
elif [ $worst -gt $worst_allowed ] || [ $sum -gt $sum_allowed ]; then
    echo "FAIL grt_margin: worst $worst and sum $sum tracks over capacity, above the pending row's $worst_allowed and $sum_allowed"
    status=1
elif [ $sum -gt 0 ]; then
    echo "OPEN grt_margin: worst $worst and sum $sum tracks over capacity, within the pending row's $worst_allowed and $sum_allowed"
else
    echo "PASS grt_margin"
fi
exit $status
