#!/usr/bin/env bash
set -euo pipefail

out=$1
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for source in "${sources[@]}"; do
    if [ ! -r "$source" ]; then
        echo "cell_models: no model file $source" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$out")"
cat "${sources[@]}" > "$out.new"

# the kit ships models of the regular flavour only; the low and super-low
# flavours share their function, so their modules are the same text under
# their own names, without a second copy of the primitives
for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${sources[@]}" >> "$out.new"
done
mv "$out.new" "$out"
