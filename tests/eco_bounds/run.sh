#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi
out=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$out"

# each case's final files: the base's, then the good case's, then its own
case_files() {
    local name=$1
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name"
    cp "$here"/base/*.tsv "$out/$name/"
    cp "$here"/good/*.tsv "$out/$name/"
    if [ "$name" != good ] && [ "$name" != missing ] && [ "$name" != unknown ]; then
        cp "$here/$name"/*.tsv "$out/$name/"
    fi
    if [ "$name" = missing ]; then
        rm "$out/$name/func.FF.tsv"
    fi
}

compare() {
    local name=$1 list=$2
    local files=() kind
    for kind in base final; do
        files+=("--$kind")
        for set in func.SS func.FF shift.SS shift.FF; do
            if [ "$kind" = base ]; then
                files+=("$here/base/$set.tsv")
            else
                files+=("$out/$name/$set.tsv")
            fi
        done
    done
    "$root/scripts/eco_bounds.py" "${files[@]}" --endpoints "$list" > "$out/$name.log" 2>&1
}

# the good pair must pass, with the listed end points shown
status=0
case_files good
if compare good "$here/endpoints.txt"; then
    grep -E '^(PASS|note) ' "$out/good.log" | sed 's/^/good: /'
    echo "good: $(tail -n 1 "$out/good.log")"
else
    echo "good: $(tail -n 1 "$out/good.log"), expected a pass (see $out/good.log)"
    status=1
fi

# each broken bound and each unreadable input must fail on its own item
for case in worst_setup:setup_worst/func endpoint_setup:setup_endpoints/func hold:hold/shift/FF \
    missing:input/final empty:input/final malformed:input/final endpoint_set:endpoints/shift/SS unknown:endpoint_list; do
    name=${case%%:*}
    item=${case#*:}
    case_files "$name"
    list=$here/endpoints.txt
    if [ "$name" = unknown ]; then
        { cat "$here/endpoints.txt"; echo 'u_sinr.merge_sum[31]$_DFF_P_/D'; } > "$out/unknown.txt"
        list=$out/unknown.txt
    fi
    if compare "$name" "$list"; then
        echo "$name: passed, expected a fail of $item (see $out/$name.log)"
        status=1
        continue
    fi
    grep -E '^FAIL |^note  (setup_endpoints|hold|endpoints)/' "$out/$name.log" | sed "s/^/$name: /"
    echo "$name: $(tail -n 1 "$out/$name.log")"
    if ! grep -qE "^FAIL  $item  " "$out/$name.log" || [ "$(tail -n 1 "$out/$name.log")" != "ECO BOUNDS FAIL" ]; then
        echo "$name: no FAIL of $item"
        status=1
    fi
done
exit $status
