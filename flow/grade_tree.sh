#!/bin/bash
# Lays out the tree that a speed grade builds in:
#   flow/grade_tree.sh GRADE DIR
# DIR/src is the released sources with the late change's patches
# (eco/apply.sh), made again whenever an input's content changes.
# DIR/root is the tree: rtl, tb, model, tests and sim from DIR/src;
# flow/lib and flow/LEVEL with the grade's own files (flow/GRADE/lib,
# flow/GRADE/LEVEL) over the released ones; flow/release, the released flow, which the grade's files
# read; the project's other folders as links; and build, the grade's own
# build folder. The Makefile runs there with GRADE set.
set -eu
grade="${1:?usage: flow/grade_tree.sh GRADE DIR}"
dir="${2:?usage: flow/grade_tree.sh GRADE DIR}"
project=$(pwd -P)
[ -d "flow/$grade" ] || { echo "grade_tree: flow/$grade is missing"; exit 1; }
mkdir -p "$dir"
dir=$(cd "$dir" && pwd -P)

# patched sources
inputs=$(find eco/apply.sh eco/rtl.patch eco/tests.patch rtl tb sim model tests designs -type f \
    -not -path '*/__pycache__/*' | sort)
# shellcheck disable=SC2086
flow/lib/stamp.sh "$dir/src.stamp" $inputs
if [ ! -f "$dir/src.applied" ] || [ "$dir/src.stamp" -nt "$dir/src.applied" ]; then
    rm -f "$dir/src.applied"
    echo "grade $grade: patched sources"
    bash eco/apply.sh "$dir/src" > "$dir/apply.log" 2>&1 || { cat "$dir/apply.log"; exit 1; }
    touch "$dir/src.applied"
fi

# the tree, laid anew each time from links only
root="$dir/root"
mkdir -p "$root/build" "$root/flow"
for folder in rtl tb model tests sim; do
    ln -sfn "../src/$folder" "$root/$folder"
done
for name in designs doc runs scripts signoff eco Makefile; do
    ln -sfn "$project/$name" "$root/$name"
done
[ -L "$root/flow/lib" ] && rm "$root/flow/lib"
ln -sfn "$project/flow" "$root/flow/release"
for file in "$project"/flow/*.mk "$project"/flow/*.sh "$project/flow/$grade"/*.tcl; do
    ln -sfn "$file" "$root/flow/$(basename "$file")"
done
# Links are replaced one at a time and stale ones removed, so that a stage
# running in the tree meanwhile never misses a file.
for level in lib cma_lane cma_update cma_top; do
    mkdir -p "$root/flow/$level"
    declare -A wanted=()
    for file in "$project/flow/$level"/* "$project/flow/$grade/$level"/*; do
        [ -f "$file" ] && wanted[$(basename "$file")]="$file"
    done
    for name in "${!wanted[@]}"; do
        [ "$(readlink "$root/flow/$level/$name")" = "${wanted[$name]}" ] || ln -sfn "${wanted[$name]}" "$root/flow/$level/$name"
    done
    for link in "$root/flow/$level"/*; do
        [ -n "${wanted[$(basename "$link")]:-}" ] || rm -f "$link"
    done
    unset wanted
done
