#!/bin/bash
# Equivalence of a layout netlist with the RTL: equiv.sh TOP FOLDER NETLIST STAGES LIBERTY RTL...
# The checker refuses inputs in its working folder and paths through links, so it runs in
# the real folder with every input in in/ below it.
set -euo pipefail

top=$1 folder=$2 netlist=$3 stages=$4 liberty=$5
shift 5
tools=$(dirname "$(realpath "$0")")
root=$(dirname "$tools")

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$(realpath "$stages")" "$folder/in/stages"

# Reference from the RTL, with the register file as a box and no scan outputs
(cd "$root" && ${GATESYN:-gatesyn} ref --top "$top" --blackbox fakeregfile_128x64 --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" "$@")

# Netlist copy without the scan outputs
${PYTHON:-python3} "$root/scripts/remove_ports.py" "$(realpath "$netlist")" "$folder/in/netlist.v" scan_out

libraries=$(for file in $liberty; do printf "'%s', " "$(realpath "$file")"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${libraries%, }|" -e "s|@THREADS@|${THREADS:-8}|" \
    -e "s|@WALL@|${EQUIV_WALL:-1800}|" "$tools/equiv_job.yaml" > "$folder/job.yaml"

cd "$folder"
start=$SECONDS
status=0
${EQCHECK:-eqcheck} --config job.yaml || status=$?
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
