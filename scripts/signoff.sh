#!/usr/bin/env bash
# Sign-off of every level: the build from RTL to GDS, the sign-off command on
# the tile, the top and each ECO, and the project's own checks on the final
# layouts.
# A step that fails while its key stands in signoff/pending is open; any other
# failure fails the whole run.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes the figures of a passing run into runs/signoff.csv
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
levels="wfs_tile wfs"
# each level's configuration at 150 and 167 MHz, tile first
configs="wfs_tile wfs_tile_167mhz wfs wfs_167mhz"
# the run that the hand-off views name in their headers
export HANDOFF_RUN=${HANDOFF_RUN:-make-signoff}
log_dir=build/signoff/logs
mkdir -p "$log_dir"
results=()
failed=0

# pending keys of the project's own checks: the first word of each row
pending_keys=$(awk '!/^#/ && NF {print $1}' signoff/pending 2>/dev/null)

record() {
  local key=$1 status=$2 text=$3
  if [ "$status" != pass ]; then
    if grep -qx -- "$key" <<< "$pending_keys"; then
      status=open
    else
      status=fail
      failed=1
    fi
  fi
  results+=("$(printf '%-30s %-5s %s' "$key" "$status" "$text")")
}

# own check $2 under key $1: make target, passes on exit 0
own() {
  local key=$1
  shift
  echo "=== $key: make $*"
  if make "$@" > "$log_dir/$key.log" 2>&1; then
    record "$key" pass "make $*"
  else
    record "$key" fail "make $* (log $log_dir/$key.log)"
  fi
  tail -n 5 "$log_dir/$key.log"
}

# build, the metal-only ECOs on the rebuilt databases included
echo "=== build: make final views handoff eco"
if ! make final views handoff eco > "$log_dir/build.log" 2>&1; then
  tail -n 20 "$log_dir/build.log"
  echo "SIGNOFF RUN FAIL: the build stopped (log $log_dir/build.log)"
  exit 1
fi

# the sign-off command on both grades, tile first, since the top reads the tile's run
for config in $configs; do
  echo "=== signoff $config"
  signoff run "signoff/$config.toml" -j "$jobs" "${record[@]}" > "$log_dir/signoff_$config.log" 2>&1
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log_dir/signoff_$config.log" | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS"*) results+=("$(printf '%-30s %-5s %s' "signoff $config" pass "$verdict")") ;;
    "SIGNOFF OPEN"*) results+=("$(printf '%-30s %-5s %s' "signoff $config" open "$verdict")") ;;
    *) results+=("$(printf '%-30s %-5s %s' "signoff $config" fail "${verdict:-no verdict}")"); failed=1 ;;
  esac
  echo "$verdict"
done

# Each ECO's own configuration, group by group, each in its own folder. The
# layout group leaves out power and IR drop: both take their activity from
# the locked bench's workload, which fails on an ECO that changes the
# revision, since the bench expects the released one. An ECO's 167 MHz
# configuration judges the same layout, so only its timing group runs.
eco_groups="logic timing layout:placement,grid,antenna,routing,macros decks"
for config in $(ls signoff/*_eco_*.toml 2>/dev/null | xargs -r -n 1 basename | sed 's/\.toml$//'); do
  groups=$eco_groups
  case $config in
    *_167mhz) groups=timing ;;
  esac
  for group in $groups; do
    name=${group%%:*}
    checks=${group#*:}
    key="signoff $config $name"
    echo "=== $key"
    signoff run "signoff/$config.toml" --only "$checks" -j "$jobs" --out "build/signoff/${config}_$name" \
      > "$log_dir/signoff_${config}_$name.log" 2>&1
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log_dir/signoff_${config}_$name.log" | tail -n 1)
    if grep -qE '^(FAIL|ERROR) ' "$log_dir/signoff_${config}_$name.log" || [ -z "$verdict" ]; then
      record "${config}_$name" fail "${verdict:-no verdict}"
    else
      record "${config}_$name" pass "$verdict"
    fi
    echo "$verdict"
  done
done

# the project's own checks on the final layouts
for level in $levels; do
  echo "=== floorplan_$level"
  if python3 scripts/check_floorplan.py "$level" "build/$level/final.def" --stage final > "$log_dir/floorplan_$level.log" 2>&1; then
    record "floorplan_$level" pass "utilization, keep-outs, pins, chains and layers of the final layout"
  else
    record "floorplan_$level" fail "$(grep '^FAIL' "$log_dir/floorplan_$level.log" | head -n 1)"
  fi
done
own lanes lanes
own scan_shift check-scan NETLIST_STAGE=final
own reset_x check-reset-x NETLIST_STAGE=final
own presetn_cut check-presetn-cut
own gating check-gating NETLIST_STAGE=final
own flat_timing_167mhz flat-timing-167mhz
own flat_timing_150mhz flat-timing-150mhz
own power_167mhz power-167mhz
own power_150mhz power-150mhz
own liberty_167mhz handoff-check-167mhz
own liberty_150mhz handoff-check-150mhz
own cells cells
own clock clock-figures
own repair repair-cells
own antenna_strict antenna-strict
own spare_distance spare-distance
own eco_trial_test eco-trial-test

# each own check on its spoiled input, which it must fail
own checks_bad checks-bad NETLIST_STAGE=final
own flow_bad check-flow-bad
own flat_timing_bad flat-timing-bad
own power_bad power-bad
own liberty_bad handoff-check-bad
own lanes_bad lanes-bad
own presetn_cut_bad check-presetn-cut-bad
own clock_bad clock-figures-bad
own repair_bad repair-cells-bad
own antenna_strict_bad antenna-strict-bad
own spare_distance_bad spare-distance-bad
own eco_bad eco-bad
own eco_trial_test_bad eco-trial-test-bad
own stage_paths_bad stage-paths-bad

echo
echo "Summary"
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
  echo "SIGNOFF RUN FAIL"
  exit 1
fi
echo "SIGNOFF RUN DONE (open items stand in signoff/pending)"
