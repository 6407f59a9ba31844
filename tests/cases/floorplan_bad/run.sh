#!/bin/sh
level=${1:-dmac_tile}
tool=${LAYOUT_TOOL:-openroad -exit -no_init}
case_dir=tests/cases/floorplan_bad
out=build/tests/floorplan_bad/$level

# The tile's faults go into its placed layout, the top's into the final
# layout in LAYOUT, whose tile abstract it reads.
case $level in
  dmac_tile)
    build=build
    stage=place
    block_lefs=""
    ;;
  dmac_top)
    build=${LAYOUT:-build}
    stage=final
    block_lefs=$build/dmac_tile/abstract/dmac_tile.lef
    ;;
  *)
    echo "FAIL: no faults for level $level"
    exit 1
    ;;
esac
good=$build/$level/$stage/$stage.def
mkdir -p $out

# Each check that a fault must fail has to pass on the good layout first.
# Both are read as DEF, without the spare cells' checks.
export SPARES_LEFT_OUT=1
LEVEL=$level STAGE=$stage BUILD=$build/$level DEF=$good \
  $tool scripts/check_floorplan.tcl > $out/good.log 2>&1

status=0
count=0
while read -r fault_level fault check; do
  if [ "$fault_level" != "$level" ]; then
    continue
  fi
  count=$((count + 1))
  if ! grep -q "^PASS $check:" $out/good.log; then
    echo "FAIL $fault: $check does not pass on $good, see $out/good.log"
    status=1
  elif ! GOOD_DEF=$good BAD_DEF=$out/$fault.def FAULT=$fault BLOCK_LEFS="$block_lefs" \
      $tool $case_dir/break.tcl > $out/$fault.break.log 2>&1; then
    echo "FAIL $fault: the fault was not made, see $out/$fault.break.log"
    status=1
  elif LEVEL=$level STAGE=$stage BUILD=$build/$level DEF=$out/$fault.def \
      $tool scripts/check_floorplan.tcl > $out/$fault.log 2>&1; then
    echo "FAIL $fault: the check passed"
    status=1
  elif grep -q "^FAIL $check:" $out/$fault.log; then
    echo "PASS $fault: $(grep "^FAIL $check:" $out/$fault.log | cut -c1-250)"
  else
    echo "FAIL $fault: $check did not fail"
    status=1
  fi
done < $case_dir/faults.txt
if [ $count -eq 0 ]; then
  echo "FAIL: $case_dir/faults.txt has no fault for $level"
  status=1
fi
exit $status
