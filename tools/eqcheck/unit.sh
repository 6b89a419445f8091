#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/eqcheck/unit.sh WORK TOP 'CLOCKS' NETLIST SYNTH_STAGES REFERENCE_RTL.."
work=${1:?$usage}
top=${2:?$usage}
clocks=${3:?$usage}
netlist=${4:?$usage}
stages=${5:?$usage}
shift 5
test -f "$netlist"
test -d "$stages"
test $# -gt 0

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# libraries, as synthesis reads them
eval "$(tclsh <<'TCL'
source flow/settings.tcl
puts "libs='[join [concat $lib_files $macro_lib_files]]'"
TCL
)"

lib_options=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
gatesyn ref --threads 4 --top "$top" $lib_options --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# job; with several clocks the control rule is off, so glitches and crossings stay unchecked
sed "s/@TOP@/$top/" tools/eqcheck/unit.job > "$work/job.yaml"
echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]" >> "$work/job.yaml"
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# UNIT_GATES_AS_ENABLES=1: designs whose clock gates differ, compared as the enables of their flip-flops
if [ "${UNIT_GATES_AS_ENABLES:-0}" = 1 ]; then
    echo "clock_gates: as_enables" >> "$work/job.yaml"
    grep -q '^control_rule:' "$work/job.yaml" || echo "control_rule: off" >> "$work/job.yaml"
fi
# UNIT_SCAN_OFF=1: scan_en held at 0, where a register under an exact gate keeps no hold multiplexer
if [ "${UNIT_SCAN_OFF:-0}" = 1 ]; then
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi
echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]" >> "$work/job.yaml"

# only exit 0 is a proof, 1 a difference; 2 means no answer
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
grep -h 'Verdict' eqcheck.log | tail -n 1 || true
echo "eqcheck exit $status"
exit $status
