#!/bin/sh
# top, work folder, netlist, synthesis stages, clocks, black boxes, sources
set -e
top=$1
work=$2
netlist=$3
stages=$4
clocks=$5
boxes=$6
shift 6

# eqcheck refuses links and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  for group in SIMPLE INVBUF AO OA; do
    libs="$libs $(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)"
  done
  libs="$libs $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeram_256x128 fakeram7_64x28 fakeram_256x64 fakeram7_64x256; do
  libs="$libs $platform/$macro.lib"
done
for box in $boxes; do
  libs="$libs $BLOCK_VIEWS/${box}_SS.lib"
done

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list'$lib', "
done
box_flags=""
for box in $boxes; do
  box_flags="$box_flags --blackbox $box"
done

gatesyn ref --top "$top" $lib_flags $box_flags --remove-port scan_out --threads "${THREADS:-8}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

clock_list=$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
control=on
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  control=off
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
control_rule: $control
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
