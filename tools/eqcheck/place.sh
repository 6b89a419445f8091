#!/usr/bin/env bash
set -euo pipefail

layout=${1:?usage: tools/eqcheck/place.sh PLACED.def SYNTH_STAGES RTL..}
stages=${2:?no synthesis stage folder}
shift 2
sources="$*"
top=${DESIGN:-rds}
test -f "$layout"
test -d "$stages"
test -n "$sources"

# eqcheck refuses a path through a link and inputs in its own folder
work=${EQCHECK_WORK:-build/ci/eqcheck}
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# libraries and views, as the flow reads them
eval "$(tclsh <<'TCL'
source flow/settings.tcl
puts "libs='[join [concat $lib_files $macro_lib_files]]'"
puts "lefs='[join $lef_files]'"
TCL
)"

# reference without the scan outputs, which the RTL ties low
lib_options=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
gatesyn ref --threads 4 --top "$top" $lib_options --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# placed netlist, without the scan outputs and the taps
LAYOUT="$layout" LEFS="$lefs" NETLIST="$work/in/place.v" \
    laypnr -no_init -no_splash -threads 4 -exit tools/eqcheck/netlist.tcl

# job
sed -e "s/^\(verilog_design[12]_top:\) 'rds'\$/\1 '$top'/" tools/eqcheck/place.job > "$work/job.yaml"
grep -q "verilog_design2_top: '$top'" "$work/job.yaml"
echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]" >> "$work/job.yaml"
cp -r "$stages" "$work/in/stages"
echo "hints: ['in/stages']" >> "$work/job.yaml"

# only exit 0 is a proof; 2 means no answer
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
exit $status
