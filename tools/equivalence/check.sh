#!/bin/bash
set -euo pipefail
set -f
tools_dir=$(dirname "$(readlink -f "$0")")

if [ ! -f "$NETLIST" ]; then
  echo "equivalence: no netlist $NETLIST"
  exit 1
fi

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in the folder
# it runs in, so it runs in the resolved folder with its inputs one below.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/inputs"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir "$work/inputs"

# REFERENCE
lib_options=()
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  lib_options+=(--lib "$lib")
done
box_options=()
for module in $BLACKBOXES; do
  box_options+=(--blackbox "$module")
done
gatesyn ref --top "$DESIGN" "${lib_options[@]}" "${box_options[@]}" \
  --remove-port scan_out --threads "$THREADS" \
  -o "$work/inputs/reference.v" --findings "$work/findings.txt" \
  $RTL_FILES > "$work/reference.log" 2>&1 \
  || { tail -n 30 "$work/reference.log"; exit 1; }

# NETLIST COPY
python3 "$tools_dir/netlist_copy.py" "$NETLIST" "$work/inputs/netlist.v" \
  --remove-port scan_out $COPY_OPTIONS

# JOB
liberty=""
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  liberty+="${liberty:+, }'$(realpath "$lib")'"
done
hints="[]"
if [ -d "$HINTS" ]; then
  hints="['$(realpath "$HINTS")']"
fi
sed -e "s|@LIBERTY_FILES@|[$liberty]|" -e "s|@HINTS@|$hints|" \
  -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" \
  "$tools_dir/$DESIGN.yaml" > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof. A real difference can also end as 2, no answer.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 20 eqcheck.out
fi
grep -h -o 'Verdict: .*' eqcheck.out | cut -c1-400 || true
echo "equivalence: $DESIGN, $NETLIST, exit $status, report in $work"
exit "$status"
