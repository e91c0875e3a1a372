#!/bin/bash
# Proves a layout netlist equal to the RTL, in functional mode with the scan outputs taken off
set -euo pipefail

root=$PWD
work=$(realpath -m "$EQ_WORK")

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

rtl=()
for file in $EQ_RTL; do
  rtl+=("$root/$file")
done
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
removed=()
for port in $EQ_SCAN_OUT; do
  removed+=(--remove-port "$port")
done

# Reference
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# Netlist copy with the scan outputs turned into wires
tclsh "$root/tools/strip_ports.tcl" "$root/$EQ_NETLIST" "$work/in/net.v" $EQ_SCAN_OUT

cp -r "$root/$EQ_STAGES" "$work/in/stages"

lib_list=$(printf "'%s', " $EQ_LIBS)
clock_list=$(printf "%s, " $EQ_CLOCKS)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@THREADS@|$EQ_THREADS|" "$root/tools/eqcheck.job.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
# Only a proof passes: 1 is a difference, 2 no answer, 3 and up a refused input.
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, see $work/run.log"
  exit 1
fi
