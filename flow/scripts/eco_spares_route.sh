#!/usr/bin/env bash
# Placement and routing passes of the spares stage, then the router's checker
# and repairs, as the no-return stage runs them
#   flow/scripts/eco_spares_route.sh IN.odb ROUTE_DIR LOG_DIR PASSES REPAIRS BANDS
# Needs RESULTS, REPORTS, FLOW_SDC, PLATFORM_DIR and OPENROAD in the
# environment. Exit 0: no checker marker left; 1: an error or markers left.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
input=$1
route=$2
logs=$3
passes=$4
repairs=$5
batches=$6
# A later first band picks up the bands before it from ROUTE_DIR
first=${7:-1}
read -r -a openroad <<< "$OPENROAD"

mkdir -p "$route" "$logs"
for dir in "$route"/batch_*; do
  if [[ -d $dir ]] && (( ${dir##*_} >= first )); then
    rm -rf "$dir"
  fi
done
rm -rf "$route"/repair_* "$route/eco_route_open.txt" "$route/eco_route_router_markers.txt" "$route/6_final.odb"

# Sessions and passes
# The groups are routed in bands, one session a band (flow/eco_spares.tcl
# says why), each from the database of the band before. In each band a pass
# that ends with markers on held nets is followed by one that releases them.
# A band that ends with markers on no held net, or still has some after the
# last pass, goes on, and the checker and its repairs decide. Passes and
# repairs stop after the router's iteration 4, ahead of its stubborn-tile
# iterations, which took a band from 25 to 43 GB and removed 4 of 22
# markers, and in another band past the machine's 47 GB (run record "Spare
# cells").
: > "$route/eco_route_nets.all"
: > "$route/eco_route_drc.rpt"
database=$input
status=0
for batch in $(seq "$batches"); do
  dir=$route/batch_$batch
  if (( batch < first )); then
    band=$(sed -n 's/^router markers \([0-9]*\),.*/\1/p' "$dir/eco_spares.txt")
    [[ -n $band && -f $dir/6_1_fill.odb ]] || { echo "eco-spares: band $batch has no result to pick up"; exit 1; }
    echo "eco-spares: band $batch picked up, $band router markers"
    band=$(( band > 0 ? 2 : 0 ))
  else
  mkdir -p "$dir"
  release=$dir/eco_route_release.txt
  : > "$release"
  for pass in $(seq "$passes"); do
    band=0
    ECO_IN=$database ECO_OUT=$dir ECO_ROUTE_RELEASE=$release ECO_ROUTE_ITERATIONS=4 \
      ECO_SPARES_UNDER=$route/eco_spares_under.txt ECO_SPARES_BATCH=$batch ECO_SPARES_BATCHES=$batches \
      "${openroad[@]}" "$root/flow/eco_spares.tcl" > "$logs/7_2_place_route_${batch}_$pass.log" 2>&1 || band=$?
    grep "^eco: \|^eco_route: " "$logs/7_2_place_route_${batch}_$pass.log" || true
    if (( band == 0 || band == 3 )); then
      break
    fi
    if (( band == 2 && pass == passes )); then
      break
    fi
    if (( band != 2 )); then
      tail -20 "$logs/7_2_place_route_${batch}_$pass.log"
      echo "eco-spares: band $batch pass $pass ended with status $band"
      exit 1
    fi
    cat "$dir/eco_route_blocking.txt" >> "$release"
    echo >> "$release"
    sort -u "$release" | sed '/^$/d' > "$release.new"
    mv "$release.new" "$release"
  done
  fi
  if (( band != 0 )); then
    status=$band
    cat "$dir/eco_route_drc.rpt" >> "$route/eco_route_drc.rpt"
  fi
  cat "$dir/eco_route_nets.txt" >> "$route/eco_route_nets.all"
  echo >> "$route/eco_route_nets.all"
  if (( batch == 1 )); then
    cp "$dir/eco_route_new_insts.txt" "$dir/eco_spares_clock_markers.txt" "$route/"
  fi
  database=$dir/6_1_fill.odb
done
cp "$database" "$route/6_1_fill.odb"
sort -u "$route/eco_route_nets.all" | sed '/^$/d' > "$route/eco_route_nets.txt"
router_report=$route/eco_route_drc.rpt

# Checker and repairs
sed '/^$/d; s/$/ pass/' "$route/eco_route_nets.txt" > "$route/eco_route_sessions.txt"
for repair in $(seq 0 "$repairs"); do
  check=0
  ECO_CHECK_DB=$route/6_1_fill.odb ECO_OUT=$route \
    "${openroad[@]}" "$root/flow/eco_route_check.tcl" > "$logs/7_3_check_$repair.log" 2>&1 || check=$?
  grep "^eco_route" "$logs/7_3_check_$repair.log" || true
  if (( check == 0 )); then
    if (( status != 0 )); then
      { echo "router markers left after repair $repair, none of them found by the checker:"
        grep -A2 "violation type" "$router_report"; } > "$route/eco_route_router_markers.txt"
      cat "$route/eco_route_router_markers.txt"
    fi
    break
  fi
  if (( check != 2 && check != 3 )); then
    tail -20 "$logs/7_3_check_$repair.log"
    echo "eco-spares: check $repair ended with status $check"
    exit 1
  fi
  if (( repair == repairs )); then
    { echo "after $repair repairs: router status $status, checker status $check"
      grep "^eco_route: check" "$logs/7_3_check_$repair.log"; } > "$route/eco_route_open.txt"
    break
  fi
  dir=$route/repair_$((repair + 1))
  mkdir -p "$dir"
  { cat "$route/eco_route_check_nets.txt"; echo
    if (( status != 0 )); then
      grep -o 'net:[^ ]*' "$router_report" | sed 's/^net://' | grep -v '^VDD$\|^VSS$' || true
    fi; } | sort -u | sed '/^$/d' > "$dir/nets.txt"
  status=0
  ECO_REPAIR_IN=$route/6_1_fill.odb ECO_REPAIR_OUT=$dir/6_1_fill.odb ECO_REPAIR_DIR=$dir \
    ECO_REPAIR_NETS=$dir/nets.txt ECO_ROUTE_ITERATIONS=4 \
    "${openroad[@]}" "$root/flow/eco_route_repair.tcl" > "$logs/7_4_repair_$((repair + 1)).log" 2>&1 || status=$?
  grep "^eco_route" "$logs/7_4_repair_$((repair + 1)).log" || true
  if (( status != 0 && status != 2 )); then
    tail -20 "$logs/7_4_repair_$((repair + 1)).log"
    echo "eco-spares: repair $((repair + 1)) ended with status $status"
    exit 1
  fi
  router_report=$dir/eco_route_drc.rpt
  mv "$dir/6_1_fill.odb" "$route/6_1_fill.odb"
  sed "/^$/d; s/$/ repair$((repair + 1))/" "$dir/eco_route_nets.txt" >> "$route/eco_route_sessions.txt"
  sort -u "$route/eco_route_nets.txt" "$dir/eco_route_nets.txt" | sed '/^$/d' > "$route/nets.new"
  mv "$route/nets.new" "$route/eco_route_nets.txt"
done
ECO_FINISH_IN=$route/6_1_fill.odb ECO_FINISH_OUT=$route/6_final.odb \
  "${openroad[@]}" "$root/flow/eco_spares_finish.tcl" > "$logs/7_5_finish.log" 2>&1 || \
  { tail "$logs/7_5_finish.log"; echo "eco-spares: the last step failed"; exit 1; }
grep "^eco_spares_finish" "$logs/7_5_finish.log"
cp "${input%.odb}.sdc" "$route/6_final.sdc"
[[ ! -f $route/eco_route_open.txt ]]
