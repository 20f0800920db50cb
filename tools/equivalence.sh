#!/bin/sh
# usage: tools/equivalence.sh LEVEL SYNTHESIZED LAYOUT STAGES FOLDER SOURCES..
set -e
level=$1
synthesized=$2
layout=$3
stages=$(realpath "$4")
folder=$(realpath -m "$5")
shift 5

platform=$FLOW_HOME/platforms/asap7
libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    for group in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)"
    done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram7_256x256; do
    libs="$libs $platform/lib/NLDM/$macro.lib"
done
lib_list=$(echo $libs | sed 's/ /, /g')

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below
rm -rf "$folder"
mkdir -p "$folder/rtl/in" "$folder/layout/in"

# synthesized netlist against the RTL, guided by the synthesis stages
cp "$synthesized" "$folder/rtl/in/netlist.v"
cp -r "$stages" "$folder/rtl/in/stages"
gatesyn ref --top "$level" $(for lib in $libs; do echo --lib $lib; done) \
    --findings "$folder/rtl/findings.txt" \
    -o "$folder/rtl/in/reference.v" "$@" > "$folder/rtl/reference.log" 2>&1

# where the RTL can give x (a read past the end of an array, say), the x
# may stand for any value, as synthesis took one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' "$folder/rtl/findings.txt"; then
    golden_x=dont_care
fi
cat > "$folder/rtl/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 300
report_json: report.json
log_file: eqcheck.log
JOB

# layout netlist against the synthesized one, register by register, both
# without the scan outputs (flow/netlist.tcl writes them so)
# the pulse rule is off here: the reset register feeds the clock gates'
# enables, and its scan mux reads as a possible pulse, where the gate's
# latch and the single clock leave none
cp "$(dirname "$synthesized")/$level.no_scan_out.v" "$folder/layout/in/synthesized.v"
cp "$layout" "$folder/layout/in/layout.v"
cat > "$folder/layout/job.yaml" <<JOB
input_paths: ['in/synthesized.v', 'in/layout.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
registers: paired
control_rule: off
clock: ['clk']
constants: {scan_en: 0}
threads: ${THREADS:-4}
budget_wall_s: 300
report_json: report.json
log_file: eqcheck.log
JOB

cd "$folder/rtl"
eqcheck --config job.yaml > run.log 2>&1
cd "$folder/layout"
eqcheck --config job.yaml > run.log 2>&1
