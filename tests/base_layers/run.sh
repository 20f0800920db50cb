#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    echo "usage: $0 BASE_DEF BASE_GDS OUT_DIR [PARTITION_LEF PARTITION_GDS]" >&2
    exit 2
fi
base_def=$1
base_gds=$2
out=$3
partition_lef=${4:-}
partition_gds=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
level=$(awk '$1 == "DESIGN" { print $2; exit }' "$base_def")
mkdir -p "$out"

# changed layouts, streamed as the flow streams its own
lefs="$platform/lef/asap7_tech_1x_201209.lef"
cells=""
for vt in R L SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    cells="$cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram7_256x256; do
    lefs="$lefs $platform/lef/$macro.lef"
done
for change in metal bad; do
    python3 "$here/${change}_change.py" "$base_def" "$out/$change.def" | tee "$out/$change.txt"
    python3 "$root/flow/gds.py" "$level" "$out/$change.def" "$out/$change.gds" "$platform/KLayout/asap7.lyt" $lefs $partition_lef \
        -- $cells $partition_gds > "$out/${change}_gds.log" 2>&1
done

# the base against itself and against a metal-only change must pass
status=0
for case in good:$base_gds metal:$out/metal.gds; do
    name=${case%%:*}
    if "$root/scripts/check_base_layers.py" "$level" "$base_gds" "${case#*:}" > "$out/$name.log" 2>&1; then
        grep -E '^note  (metal|time)' "$out/$name.log" | grep -v ' 0 shapes differ' | sed "s/^/$name: /"
        echo "$name: $(tail -n 1 "$out/$name.log")"
    else
        echo "$name: $(tail -n 1 "$out/$name.log"), expected a pass (see $out/$name.log)"
        status=1
    fi
done

# the changed cells must fail, with both instances and a layer below M1 named
resized=$(awk '$1 == "resized" { sub(":", "", $2); print $2 }' "$out/bad.txt")
added=$(awk '$1 == "added" { sub(":", "", $2); print $2 }' "$out/bad.txt")
if "$root/scripts/check_base_layers.py" "$level" "$base_gds" "$out/bad.gds" > "$out/bad.log" 2>&1; then
    echo "bad: passed, expected a fail (see $out/bad.log)"
    status=1
else
    grep -E '^FAIL |^note  time' "$out/bad.log" | sed 's/^/bad: /'
    echo "bad: $(tail -n 1 "$out/bad.log")"
    for name in "$resized" "$added"; do
        if ! grep -qE "^FAIL  placement/$level  $name " "$out/bad.log"; then
            echo "bad: $name not named"
            status=1
        fi
    done
    if ! grep -qE '^FAIL  base/' "$out/bad.log"; then
        echo "bad: no layer below M1 named"
        status=1
    fi
fi
exit $status
