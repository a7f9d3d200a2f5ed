#!/usr/bin/env bash
# ============================================================================
# fingerprints.sh : every stage's fingerprint, for comparing two builds
# ============================================================================
# Usage: flow/fingerprints.sh BUILD OUT
# Writes OUT with one line a stage: the synthesis netlist's sha1 as written
# and with its lines sorted, and for each OpenROAD stage's database the
# figures and DEF section hashes of flow/fingerprint.tcl, with the worst
# slacks that the stage's log printed last. A stage database that is
# missing, or a fingerprint that can't be made, fails the script.
set -euo pipefail
build=$1
out=$2
design=${DESIGN:-wicker_tge}
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT

stages="scan floorplan macros pins taps pdn place/global place stitch cts grt drt eco slew recover final"

netlist=$build/synth/$design.v
[ -f "$netlist" ] || { echo "no netlist $netlist"; exit 1; }
printf 'FINGERPRINT %-16s std_cells=%d netlist=%s netlist_sorted=%s\n' synth \
  "$(grep -cE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[LRS]L?\s' "$netlist" || true)" \
  "$(sha1sum < "$netlist" | cut -c1-12)" "$(sort "$netlist" | sha1sum | cut -c1-12)" > "$tmp/00.fp"

index=1
pids=()
failed=0
for stage in $stages; do
  case $stage in
    place/global) odb=$build/place/$design.global.odb; log=$build/place/global.log ;;
    final)        odb=$build/final/$design.odb;  log=$build/final/finish.log ;;
    *)            odb=$build/$stage/$design.odb; log=$build/$stage/$stage.log ;;
  esac
  [ -f "$odb" ] || { echo "no database $odb"; exit 1; }
  name=${stage/\//_}
  slack=$(grep -E '^worst slack (max|min) ' "$log" 2>/dev/null | tail -n 2 | awk '{printf "%s=%s ", $3, $4}' || true)
  if [ "$stage" = eco ] || [ "$stage" = slew ]; then
    # the ECO's last extracted round: setup at SS, hold at SS, TT and FF
    slack=$(grep -oE 'round [0-9]+: setup [-0-9.]+ ps, hold [-0-9.]+ [-0-9.]+ [-0-9.]+' "$log" 2>/dev/null | tail -n 1 \
      | awk '{printf "round=%s max=%s min=%s/%s/%s", $2, $4, $7, $8, $9}' | tr -d : || true)
  fi
  (
    FINGERPRINT_ODB=$odb FINGERPRINT_NAME=$name FINGERPRINT_TMP=$tmp/$name \
      openroad -exit -no_splash -threads 1 "$(dirname "$0")/fingerprint.tcl" > "$tmp/$name.log" 2>&1
    line=$(grep '^FINGERPRINT ' "$tmp/$name.log") || { tail -n 5 "$tmp/$name.log"; exit 1; }
    echo "$line ${slack:+slack: $slack}" | sed 's/ *$//' > "$tmp/$(printf %02d $index).fp"
  ) &
  pids+=($!)
  index=$((index + 1))
  # four at a time
  if [ ${#pids[@]} -ge 4 ]; then
    for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
    pids=()
    [ "$failed" -eq 0 ] || { echo "a fingerprint failed"; exit 1; }
  fi
done
for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
[ "$failed" -eq 0 ] || { echo "a fingerprint failed"; exit 1; }

count=$(ls "$tmp"/*.fp | wc -l)
[ "$count" -eq $(( $(echo $stages | wc -w) + 1 )) ] || { echo "only $count fingerprints"; exit 1; }
cat "$tmp"/*.fp > "$out"
cat "$out"
