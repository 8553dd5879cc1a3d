#!/bin/bash
# Equivalence of a layout netlist with the RTL: equiv.sh TOP FOLDER NETLIST STAGES LIBERTY BOXES CLOCKS RTL...
# The checker refuses inputs in its working folder and paths through links, so it runs in
# the real folder with every input in in/ below it.
set -euo pipefail

top=$1 folder=$2 netlist=$3 stages=$4 liberty=$5 boxes=$6 clocks=$7
shift 7
tools=$(dirname "$(realpath "$0")")
root=$(dirname "$tools")

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$(realpath "$stages")" "$folder/in/stages"

# Reference from the RTL, with the macros and blocks as boxes and no scan outputs
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
(cd "$root" && ${GATESYN:-gatesyn} ref --top "$top" "${box_options[@]}" --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" "$@")

# Netlist copy without the scan outputs
${PYTHON:-python3} "$root/scripts/remove_ports.py" "$(realpath "$netlist")" "$folder/in/netlist.v" scan_out

# Job
libraries=$(for file in $liberty; do printf "'%s', " "$(realpath "$file")"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${libraries%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@THREADS@|${THREADS:-8}|" -e "s|@WALL@|${EQUIV_WALL:-1800}|" "$tools/equiv_job.yaml" > "$folder/job.yaml"

# Several clocks need the control rule off, which leaves glitches and clock crossings unchecked.
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
start=$SECONDS
status=0
${EQCHECK:-eqcheck} --config job.yaml || status=$?
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
