#!/bin/bash
# ---------------------------------------------------------------
# grt_margin.sh  Global-route margin study of the slice
# ---------------------------------------------------------------
# grt_margin.sh VARIANTS [NAME ...]
# For each variant of the file (all, or the names given), copies the flow into
# build/margin/NAME/west, middle and east, applies flow/ela_slice/margin_knobs.patch, and runs
# the slice from build/ela_slice/synth.v to its first global route with the variant's settings
# and the south pins one pitch west, where the floorplan puts them, and one pitch east. The
# three runs go side by side, eight threads each on CPU sets of MARGIN_CPUS. Prints the tracks
# over capacity after each first route, read from the router's first congestion table, and
# whether the variant keeps the margin (no track over capacity in all three). Fails where a
# run stops or its log has no such table.
set -u
variants=$1; shift
want=" $* "
cpus=(${MARGIN_CPUS:-0-4 5-9 10-14})
root=$(pwd)
test -s build/ela_slice/synth.v || { echo "FAIL grt_margin: no build/ela_slice/synth.v"; exit 1; }
test -f flow/ela_slice/margin_knobs.patch || { echo "FAIL grt_margin: no knob patch"; exit 1; }
status=0
while IFS= read -r line; do
    line=${line%%#*}
    [ -n "${line// }" ] || continue
    IFS='|' read -r -a fields <<< "$line"
    name=$(echo ${fields[0]})
    [ "$want" = "  " ] || [[ "$want" == *" $name "* ]] || continue
    settings=()
    for field in "${fields[@]:1}"; do
        field=$(echo "$field" | sed -e 's/^ *//' -e 's/ *$//')
        settings+=("$field")
    done
    index=0
    for place in west middle east; do
        shift_by=$((index - 1))
        dir=build/margin/$name/$place
        rm -rf "$dir"; mkdir -p "$dir/build/ela_slice"
        git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$dir"
        patch -p1 -s -d "$dir" < flow/ela_slice/margin_knobs.patch || { echo "FAIL grt_margin: the patch does not apply"; exit 1; }
        cp -r build/ela_slice/synth.v build/ela_slice/1_synth.digest build/ela_slice/reports "$dir/build/ela_slice/"
        ( cd "$dir" && env "${settings[@]}" make grt LEVEL=ela_slice SOUTH_PIN_SHIFT=$shift_by ALLOW_OVERFLOW=1 \
              CPUS=${cpus[$index]} THREADS=8 > make.log 2>&1 ) &
        index=$((index + 1))
    done
    wait
    figures=()
    for place in west middle east; do
        log=build/margin/$name/$place/build/ela_slice/logs/5_grt.log
        total=$(grep -m1 -A9 "Final congestion report" "$log" 2>/dev/null | awk '$1 == "Total" { print $NF }')
        if ! [[ "$total" =~ ^[0-9]+$ ]]; then
            echo "FAIL grt_margin: $name $place: no first congestion table (build/margin/$name/$place/make.log)"
            status=1; total="?"
        fi
        figures+=("$total")
    done
    verdict="margin missed"
    [ "${figures[*]}" = "0 0 0" ] && verdict="margin held"
    printf '%-24s west %6s  middle %6s  east %6s  %s  (%s)\n' "$name" "${figures[@]}" "$verdict" "${settings[*]:-as built}" \
        | tee -a build/margin/summary.txt
done < "$variants"
exit $status
