#!/usr/bin/env bash
# Cut-down copies of the routed partition for the top's lvs wells item, in
# build/wellcut. Each cut is made in the routed database by
# scripts/wells_cut.tcl, streamed again as the flow streams the partition,
# run through its own drc and lvs, and run through lvs alone in a small top
# that holds it 1 um clear of the top's own rows.
#
# Needs the routed partition (make signoff-part-layout) and its sign-off run
# in build/signoff/mop_part.
#
# Usage:
#   scripts/wells_cut.sh CPUS all          the small top and every case (about
#                                          40 minutes on two cores)
#   scripts/wells_cut.sh CPUS all:K/N      every Nth case from the Kth, once the
#                                          small top is laid out
#   scripts/wells_cut.sh CPUS top          lay out the small top once
#   scripts/wells_cut.sh CPUS CUT [CHECKS] make one cut and judge it; CHECKS is
#                                          "both" (default), "top" or "block"
set -euo pipefail

# The whole script is read before it runs, so that editing it leaves running cuts alone
{

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
cpus=${1:?usage: scripts/wells_cut.sh CPUS top|CUT [both|top|block]}
what=${2:?usage: scripts/wells_cut.sh CPUS top|CUT [both|top|block]}
checks=${3:-both}
threads=$(( $(echo "$cpus" | tr ',' '\n' | wc -l) ))
run="taskset -c $cpus"
base=build/wellcut
src=$base/src
asap7=$FLOW_HOME/platforms/asap7
part_results=build/part/flow/results/asap7/mop_part/base
part_objects=build/part/flow/objects/asap7/mop_part/base
kit_gds="$asap7/gds/asap7sc7p5t_28_R_220121a.gds $asap7/gds/asap7sc7p5t_28_L_220121a.gds $asap7/gds/asap7sc7p5t_28_SL_220121a.gds"

# The router's command is the one that the project's make targets use
router=$(command -v "$(sed -n 's/^PNR *?= *//p' tools/tools.mk)")

for file in $part_results/6_final.odb $part_objects/klayout.lyt build/part/views/mop_part.lef \
    build/part/views/mop_part_slow.lib; do
  [ -f "$file" ] || { echo "wells_cut: $file is missing; build the partition and its sign-off run first"; exit 1; }
done
mkdir -p $src

# A copy of a flow's KLayout technology with absolute LEF paths, so that a
# DEF in any folder streams with its vias
absolute_lyt() {
  local lyt=$1 def_dir=$2 out=$3
  "$PYTHON_EXE" - "$lyt" "$def_dir" "$out" <<'EOF'
import os
import re
import sys

lyt, def_dir, out = sys.argv[1:]
text = open(lyt).read()
def absolute(match):
    path = match.group(1)
    if not os.path.isabs(path):
        path = os.path.normpath(os.path.join(os.path.abspath(def_dir), path))
    if not os.path.isfile(path):
        sys.exit(f"wells_cut: {lyt} names {path}, which is missing")
    return f"<lef-files>{path}</lef-files>"
text, count = re.subn(r"<lef-files>([^<]*)</lef-files>", absolute, text)
if count == 0:
    sys.exit(f"wells_cut: {lyt} names no LEF file")
open(out, "w").write(text)
EOF
}

# DEF to GDS with the platform's cells merged in, as the flow's merge step does
stream() {
  local design=$1 def=$2 lyt=$3 out=$4 extra=${5:-}
  GDS_ALLOW_EMPTY="fakeram.*" $run klayout -zz -rd design_name="$design" -rd in_def="$def" \
    -rd in_files="$kit_gds $extra" -rd seal_file="" -rd out_file="$out" -rd tech_file="$lyt" \
    -rd layer_map= -r "$FLOW_HOME/util/def2stream.py" > "$out.log" 2>&1 \
    || { tail -20 "$out.log"; exit 1; }
  if grep -q "^\[ERROR\]" "$out.log"; then
    grep "^\[ERROR\]" "$out.log"
    exit 1
  fi
}

limits() {
  cat > $1 <<'EOF'
kind = "block"
kit = "asap7"
cells = 100

[[timing.clock]]
name = "clk"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
EOF
}

design_json() {
  local top=$1 files=$2 out=$3
  cat > $out <<EOF
{"top": "$top", "files": [$files], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
 "reset": null, "bench": null, "spec": null, "model": null, "macros": [], "platform": "asap7",
 "flow": null, "goal": null, "lineage": {"kind": "own", "documents": []}}
EOF
}

# Every case: the small top, then each cut with the checks that it needs.
# "all:K/N" runs every Nth case from the Kth, so that N streams can go side
# by side once the small top is laid out.
cases="whole:top band_146_185:top nowires_146_185:top band_160_160:both nowires_160_160:top
  nostraps_160_160:top turned_160_160:top fill_160_160_160_%:top fill_160_160_160_SDFH%:top
  fill_160_160_160_AO%,OA%:top fill_160_160_160_~INVx1%:top fill_160_160_160_~BUFx2%:top
  fill_160_160_160_~BUFx4%:top fill_160_160_160_~INVx2%:top fill_160_160_160_~SDFHx1%:top
  fill_160_160_160_~AO32x1%:top fill_160_160_160_~INVx3%:top fill_160_160_160_~BUFx12%:top
  tap_160_160_L:both tap_160_160_SL:top wholetap_L:top"
if [[ "$what" == all* ]]; then
  stream=${what#all}; stream=${stream#:}
  first=${stream%%/*}; every=${stream##*/}
  if [ -z "$stream" ]; then
    "$0" "$cpus" top
    first=1; every=1
  fi
  index=0
  for entry in $cases; do
    index=$((index + 1))
    (( (index - first) % every == 0 && index >= first )) || continue
    "$0" "$cpus" "${entry%:*}" "${entry##*:}"
  done
  exit 0
fi

# The small top: the partition at the origin, as u_part0 stands, with tapped
# rows 1 um east and north of it, as in the spine
if [ "$what" = top ]; then
  rm -rf "${base:?}/top"
  cat > $src/part_top.v <<'EOF'
module part_top (clk, d, q, err);
  input clk;
  input d;
  output q;
  output err;
  wire a;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(a));
  BUFx2_ASAP7_75t_R out_buffer (.A(a), .Y(q));
  mop_part u_part (.clk(clk), .err(err));
endmodule
EOF
  cat > $src/part_top.sdc <<'EOF'
current_design part_top
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports d]
set_output_delay 200 -clock clk [get_ports q]
EOF
  cat > $src/mop_part.sdc <<'EOF'
current_design mop_part
create_clock -name clk -period 1000 [get_ports clk]
EOF
  cat > $src/part_macros.tcl <<'EOF'
place_macro -macro_name u_part -location {0 0} -orientation R0 -exact
[[ord::get_db_block] findInst u_part] setPlacementStatus FIRM
EOF
  # M7 straps cross the partition's M6 supply pins and the top's own M6
  cat > $src/part_pdn.tcl <<'EOF'
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7}

define_pdn_grid -name part -voltage_domains CORE -macro -cells mop_part -halo {1 1 1 1}
add_pdn_connect -grid part -layers {M6 M7}
EOF
  mkdir -p $base/top/views
  $run "$PYTHON_EXE" scripts/strip_library_cells.py $part_results/6_final.gds \
    $base/top/views/mop_part_cells_referenced.gds --library $kit_gds
  cat > $src/part_top.mk <<EOF
export DESIGN_NAME = part_top
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_NETLIST_FILES = $project/$src/part_top.v
export SDC_FILE = $project/$src/part_top.sdc
export ADDITIONAL_LEFS = $project/build/part/views/mop_part.lef
export ADDITIONAL_LIBS = $project/build/part/views/mop_part_slow.lib
export ADDITIONAL_GDS = $project/$base/top/views/mop_part_cells_referenced.gds
export DIE_AREA = 0 0 162 185.22
export CORE_AREA = 0 0 162 185.22
export MACRO_PLACEMENT_TCL = $project/$src/part_macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $project/$src/part_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.3
EOF
  steps="do-yosys-canonicalize do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro
    do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
    do-3_place do-3_place.sdc do-4_1_cts do-4_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route
    do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"
  $run make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/$src/part_top.mk" \
    WORK_HOME="$project/$base/top" OPENROAD_EXE="$router" NUM_CORES="$threads" $steps \
    > $base/top/flow.log 2>&1 || { tail -30 $base/top/flow.log; exit 1; }
  limits $src/part.limits.toml
  design_json part_top "\"$src/part_top.v\"" $src/part_top.json
  echo "wells_cut: small top in $base/top"
  exit 0
fi

top_results=$base/top/results/asap7/part_top/base
[ -f $top_results/6_final.def ] || { echo "wells_cut: lay out the small top first (scripts/wells_cut.sh CPUS top)"; exit 1; }

# Wells count from the partition's first row at 0.27 um, two rows a well:
# well K spans 0.27 + 0.54 K to 0.27 + 0.54 (K + 1) um
well_band() {
  awk -v a=$1 -v b=$2 'BEGIN { printf "%.3f %.3f", 0.27 + 0.54 * a, 0.27 + 0.54 * (b + 1) }'
}

# The cuts. Each sets the cut's variables and the block report that the top
# names for the partition.
report=build/signoff/mop_part/report.json
unset CUT_BAND CUT_WIRES CUT_STRAPS CUT_FILL CUT_ORIENT CUT_TAP
case $what in
  whole) ;;                                              # no cut: case (p) again
  whole_dl) report=build/signoff/mop_part_dl/report.json ;; # judged by a drc,lvs report
  band_146_185) CUT_BAND=$(well_band 146 185) ;;
  band_146_165) CUT_BAND=$(well_band 146 165) ;;
  band_166_185) CUT_BAND=$(well_band 166 185) ;;
  band_*_*)
    IFS=_ read -r _ first last <<< "$what"
    CUT_BAND=$(well_band $first $last) ;;
  nowires_*_*)
    IFS=_ read -r _ first last <<< "$what"
    CUT_BAND=$(well_band $first $last); CUT_WIRES=signal ;;
  nostraps_*_*)
    IFS=_ read -r _ first last <<< "$what"
    CUT_BAND=$(well_band $first $last); CUT_STRAPS=1 ;;
  fill_*)
    # fill_FIRST_LAST_WELL_PATTERNS: a band, with the logic cells of well WELL
    # whose masters match PATTERNS made filler; PATTERNS are globs on the
    # master's name, with % for * and commas between them, and a leading ~
    # for "all but these"
    IFS=_ read -r _ first last well pattern <<< "$what"
    CUT_BAND=$(well_band $first $last)
    pattern=${pattern//%/*}
    CUT_FILL="$(well_band $well $well) ${pattern/#~/!}" ;;
  tap_*_*_*)
    # tap_FIRST_LAST_VT: a band whose kit taps all take the tap master of the
    # flavour VT (L, R or SL)
    IFS=_ read -r _ first last vt <<< "$what"
    CUT_BAND=$(well_band $first $last); CUT_TAP=TAPCELL_ASAP7_75t_$vt ;;
  wholetap_*)
    # wholetap_VT: the whole partition with that tap master
    CUT_TAP=TAPCELL_ASAP7_75t_${what#wholetap_} ;;
  turned_*_*)
    # turned_FIRST_LAST: a band without signal wiring, with every mirrored
    # cell turned back to its row's orientation
    IFS=_ read -r _ first last <<< "$what"
    CUT_BAND=$(well_band $first $last); CUT_WIRES=signal; CUT_ORIENT=row ;;
  *) echo "wells_cut: no cut $what"; exit 1 ;;
esac
if [ "$checks" != block ] && [ ! -f "$report" ]; then
  echo "wells_cut: $report is missing"
  exit 1
fi

dir=$base/$what

# The cut is made again only when its inputs' content changed, so that a
# block run and a top run of one cut can go side by side
key=$( { echo "band=${CUT_BAND:-} wires=${CUT_WIRES:-} straps=${CUT_STRAPS:-} fill=${CUT_FILL:-} orient=${CUT_ORIENT:-} tap=${CUT_TAP:-}"
         sha256sum $part_results/6_final.odb $part_objects/klayout.lyt scripts/wells_cut.tcl \
           scripts/strip_library_cells.py $top_results/6_final.def | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ "$(cat $dir/key.txt 2>/dev/null)" != "$key" ]; then
  rm -rf "${dir:?}"
  mkdir -p $dir

  # The cut, in the routed database
  CUT_DATABASE=$part_results/6_final.odb CUT_OUT=$dir/mop_part CUT_SUMMARY=$dir/cut.txt \
    CUT_BAND=${CUT_BAND:-} CUT_WIRES=${CUT_WIRES:-} CUT_STRAPS=${CUT_STRAPS:-} CUT_FILL=${CUT_FILL:-} CUT_ORIENT=${CUT_ORIENT:-} CUT_TAP=${CUT_TAP:-} \
    $run "$router" -threads $threads -no_init -exit scripts/wells_cut.tcl > $dir/cut.log 2>&1 \
    || { tail -20 $dir/cut.log; exit 1; }
  absolute_lyt $part_objects/klayout.lyt $part_results $dir/part.lyt
  stream mop_part $dir/mop_part.def $dir/part.lyt $dir/mop_part.gds
  $run "$PYTHON_EXE" scripts/strip_library_cells.py $dir/mop_part.gds $dir/mop_part_cells_referenced.gds \
    --library $kit_gds

  # The small top streamed again with the cut in place of the partition
  top_objects=$base/top/objects/asap7/part_top/base
  absolute_lyt $top_objects/klayout.lyt $top_results $dir/top.lyt
  stream part_top $top_results/6_final.def $dir/top.lyt $dir/part_top.gds $dir/mop_part_cells_referenced.gds
  echo "$key" > $dir/key.txt
else
  echo "wells_cut: $what is up to date"
fi

black_box=""
if grep -q fakeram_256x128 $dir/mop_part.v; then
  black_box=$'[[macro]]\nname = "fakeram_256x128"\n'
fi
design_json mop_part "\"$dir/mop_part.v\"" $dir/mop_part.json
cat > $dir/mop_part.toml <<EOF
include = "$src/part.limits.toml"
design = "$dir/mop_part.json"

$black_box
[files]
synth = "$dir/mop_part.v"
def = "$dir/mop_part.def"
gds = "$dir/mop_part.gds"

[[mode]]
name = "func"
sdc = ["$src/mop_part.sdc"]
EOF
cat > $dir/part_top.toml <<EOF
include = "$src/part.limits.toml"
design = "$src/part_top.json"

[files]
synth = "$src/part_top.v"
def = "$top_results/6_final.def"
gds = "$dir/part_top.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mop_part"
lef = "build/part/views/mop_part.lef"
gds = "$dir/mop_part.gds"
lib = { slow = "build/part/views/mop_part_slow.lib", typical = "build/part/views/mop_part_typical.lib", fast = "build/part/views/mop_part_fast.lib" }
report = "$report"

[[mode]]
name = "func"
sdc = ["$src/part_top.sdc"]
EOF
signoff validate $dir/mop_part.toml
signoff validate $dir/part_top.toml

if [ "$checks" != top ]; then
  $run signoff run $dir/mop_part.toml --only drc,lvs -j "$threads" --out $dir/out_block \
    > $dir/out_block.log 2>&1 || true
fi
if [ "$checks" != block ]; then
  $run signoff run $dir/part_top.toml --only lvs -j "$threads" --out $dir/out_top \
    > $dir/out_top.log 2>&1 || true
fi
echo "== $what: $(cat $dir/cut.txt)"
grep -H "^PASS\|^FAIL\|fail wells\|not checked\|SIGNOFF" $dir/out_*.log || true
exit
}
