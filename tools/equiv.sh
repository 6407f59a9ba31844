#!/usr/bin/env bash
set -euo pipefail

netlist=$1
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# Scan outputs are wired only after synthesis, so they are compared neither in the RTL nor in the netlist.
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
$SYNTH ref --top "$EQUIV_TOP" "${libs[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_RTL

# NETLIST
case $netlist in
  *.odb)
    NETLIST_DB=$(realpath "$netlist") NETLIST_OUT=$work/in/layout.v \
      $PNR -exit -no_init -no_splash tools/write_netlist.tcl > "$work/write_netlist.log" 2>&1
    python3 tools/drop_port.py scan_out "$work/in/layout.v" "$work/in/netlist.v"
    ;;
  *)
    python3 tools/drop_port.py scan_out "$netlist" "$work/in/netlist.v"
    ;;
esac
cp -rL "$EQUIV_STAGES" "$work/in/stages"

# JOB
lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(for clock in ${EQUIV_CLOCKS:-clk}; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    -e "s|@THREADS@|$THREADS|" \
    tools/equiv_job.yaml > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof: 2 is no answer, and can hide a real difference.
cd "$work"
status=0
$EQUIV --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 20 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence of $netlist: FAIL (exit $status)"
  exit 1
fi
echo "equivalence of $netlist: PASS"
