#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "STAGE POWER FAIL $*" >&2
  exit 1
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

require() {
  [ -f "$1" ] || fail "missing file $1"
  realpath "$1"
}

# INPUTS
: "${LEVEL:?LEVEL names the level, dmac_tile or dmac_top}"
: "${STAGE_DIR:?STAGE_DIR names the stage folder, such as build/dmac_tile/cts}"
: "${OUT:?OUT names the output folder}"
: "${RTL:?RTL lists the design RTL files, the level included}"
[ -d "$STAGE_DIR" ] || fail "missing folder $STAGE_DIR"
STAGE_DIR=$(realpath "$STAGE_DIR")
STAGE=${STAGE:-$(basename "$STAGE_DIR")}
case $STAGE in
  place | cts | route) NETLIST=${NETLIST:-$STAGE_DIR/netlist.v} ;;
  final) NETLIST=${NETLIST:-$STAGE_DIR/final.v} ;;
  *) fail "unknown stage $STAGE (place, cts, route or final)" ;;
esac
NETLIST=$(require "$NETLIST")
STAGE_DB=$(require "${STAGE_DB:-$STAGE_DIR/$STAGE.def}")

here=$(dirname "$(realpath "$0")")
root=$(dirname "$here")
BENCH=$(require "${BENCH:-$root/tb/dmac_tb.sv}")
SIM_MODELS=${SIM_MODELS:-"$root/build/sim_cells/cells.v $root/build/sim_cells/clock_gates.v $(ls "$root"/rtl/models/*.v)"}
SDC=$(require "${SDC:-$root/constraints/$LEVEL/func.sdc}")
SRAM_VIEWS=${SRAM_VIEWS:-$root/build/sram_views}
LIMITS=$(require "${LIMITS:-$root/signoff/$LEVEL.limits.toml}")
TEST=${TEST:-workload}
PERIOD_NS=${PERIOD_NS:-0.909}
THREADS=${THREADS:-4}
LAYOUT_TOOL=${LAYOUT_TOOL:-openroad -exit -no_init -no_splash -threads $THREADS}
VERILATOR=${VERILATOR:-verilator}

# The tile is measured in its first copy, as the sign-off measures it.
if [ "$LEVEL" = dmac_tile ]; then
  INSTANCE=${INSTANCE:-dut.u_tile0}
else
  INSTANCE=${INSTANCE:-dut}
fi
[ "$THREADS" -le 4 ] || fail "at most 4 threads"
[ -d "$SRAM_VIEWS" ] || fail "missing folder $SRAM_VIEWS"

# The level's own RTL gives way to its stage netlist.
design_files=()
level_files=0
for file in $RTL; do
  file=$(require "$file")
  if grep -q -E "^\s*module\s+$LEVEL\b" "$file"; then
    level_files=$((level_files + 1))
  else
    design_files+=("$file")
  fi
done
[ "$level_files" -eq 1 ] || fail "$level_files RTL files declare module $LEVEL, expected one"
model_files=()
for file in $SIM_MODELS; do
  model_files+=("$(require "$file")")
done

# MACRO POWER
# Each SRAM counts at the stated power of the level's limits, and each
# hardened block at the figure of its own stage power run
# (BLOCK_POWER="dmac_tile=FOLDER").
macro_mw=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    stated = tomllib.load(stream).get("power", {}).get("macro_mw", {})
if not stated:
    sys.exit(f"no [power] macro_mw in {sys.argv[1]}")
print(" ".join(f"{master}={milliwatts}" for master, milliwatts in stated.items()))
' "$LIMITS") || fail "no macro power in $LIMITS"
blocks=()
for entry in ${BLOCK_POWER:-}; do
  block=${entry%%=*}
  report=$(require "${entry#*=}/report.json")
  block_mw=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["figures"]["power_mw"])
' "$report") || fail "no power_mw in $report"
  macro_mw="$macro_mw $block=$block_mw"
  blocks+=("$block")
  [ -d "${BLOCK_VIEWS:-}" ] || fail "BLOCK_VIEWS names the folder of the $block views"
done
[ -z "${BLOCK_VIEWS:-}" ] || BLOCK_VIEWS=$(realpath "$BLOCK_VIEWS")

# ACTIVITY gives the file of an earlier run of the same netlist, which skips
# the simulation.
[ -z "${ACTIVITY:-}" ] || ACTIVITY=$(require "$ACTIVITY")

# A failed run leaves no figures behind.
mkdir -p "$OUT/sim"
OUT=$(realpath "$OUT")
sim=$OUT/sim
rm -rf "$OUT/report.json" "$OUT/power" "$OUT/activity"
[ -n "${ACTIVITY:-}" ] || rm -f "$sim/activity.saif" "$sim/netlist.sha256"
mkdir -p "$OUT/power"

# SIMULATION
# Only the measured instance, its cells and the ports of its blocks are
# traced, so the file stays small and the simulation fast. A pattern matches
# signals as well as scopes, so a block's own signals stay traced and only
# those of its submodules are left out.
scope=stage_power_bench.bench.$INSTANCE
{
  echo '`verilator_config'
  echo "tracing_off -scope \"stage_power_bench*\""
  echo "tracing_on -scope \"$scope*\""
  for block in "${blocks[@]}"; do
    sed -n -E "s/^\s*$block\s+(\S+)\s*\(.*/\1/p" "$NETLIST" | while read -r instance; do
      echo "tracing_off -scope \"$scope.$instance.*.*\""
    done
  done
} > "$sim/trace.vlt"
printf '%s\n' "${model_files[@]}" "${design_files[@]}" "$NETLIST" "$BENCH" "$here/stage_power_bench.sv" > "$sim/files.f"

# A reused file must come from a run of the same netlist.
netlist_sum=$(sha256sum "$NETLIST" | cut -d ' ' -f 1)
if [ -n "${ACTIVITY:-}" ]; then
  saif=$ACTIVITY
  recorded=$(dirname "$saif")/netlist.sha256
  [ -f "$recorded" ] && [ "$(cat "$recorded")" = "$netlist_sum" ] \
    || fail "$saif was not written by a run of $NETLIST"
  timing=()
else
  saif=$sim/activity.saif
  echo "building the workload of $LEVEL at $STAGE"
  start=$(date +%s.%N)
  # SAIF needs --trace-underscore, since most netlist names begin with one.
  "$VERILATOR" --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --top-module stage_power_bench -j "$THREADS" -Mdir "$sim/obj" "$sim/trace.vlt" -f "$sim/files.f" \
    > "$sim/build.log" 2>&1 || { tail -n 20 "$sim/build.log"; fail "the build failed, see $sim/build.log"; }
  build_seconds=$(seconds_since "$start")

  echo "running +test=$TEST at $PERIOD_NS ns"
  plusargs=("+test=$TEST" "+period_ns=$PERIOD_NS" "+activity=$saif")
  [ -z "${CASES:-}" ] || plusargs+=("+cases=$(realpath "$CASES")")
  start=$(date +%s.%N)
  "$sim/obj/Vstage_power_bench" "${plusargs[@]}" > "$sim/run.log" 2>&1 \
    || { tail -n 20 "$sim/run.log"; fail "the workload failed, see $sim/run.log"; }
  simulation_seconds=$(seconds_since "$start")
  grep -E '^(run |FIGURE|BENCH)' "$sim/run.log" || true
  if grep -q 'BENCH FAIL' "$sim/run.log" || [ "$(grep -E '^BENCH (PASS|FAIL)' "$sim/run.log" | tail -n 1)" != "BENCH PASS" ]; then
    fail "the workload did not pass, see $sim/run.log"
  fi
  [ -s "$saif" ] || fail "the workload wrote no activity file"
  echo "$netlist_sum" > "$sim/netlist.sha256"
  echo "build $build_seconds s, simulation $simulation_seconds s"
  timing=(BUILD_SECONDS="$build_seconds" SIMULATION_SECONDS="$simulation_seconds")
fi

# POWER
echo "power of $LEVEL at $STAGE"
start=$(date +%s.%N)
env LEVEL="$LEVEL" STAGE="$STAGE" STAGE_DIR="$STAGE_DIR" STAGE_DB="$STAGE_DB" OUT="$OUT" SDC="$SDC" \
  SRAM_VIEWS="$SRAM_VIEWS" MACRO_MW="$macro_mw" BLOCKS="${blocks[*]}" BLOCK_VIEWS="${BLOCK_VIEWS:-}" \
  SAIF="$saif" SCOPE="${scope//./\/}" "${timing[@]}" \
  $LAYOUT_TOOL "$here/stage_power.tcl" > "$OUT/power/power.log" 2>&1 \
  || { grep -v -E 'STA-1212|generated-by' "$OUT/power/power.log" | tail -n 20; fail "the power step failed, see $OUT/power/power.log"; }
grep -E '^(workload|annotated|the timer|switching of|STAGE POWER|[0-9]+ x )' "$OUT/power/power.log"
[ -f "$OUT/report.json" ] || fail "the power step wrote no $OUT/report.json"
echo "power step $(seconds_since "$start") s"
