#!/usr/bin/env bash
# Small cases for the top's lvs wells item, in build/wellcase. Needs the
# routed partition and its sign-off run.
# Usage: scripts/wells_case.sh [CPUS [VARIANT]]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
cpus=${1:-4,5}
threads=$(( $(echo "$cpus" | tr ',' '\n' | wc -l) ))
run="taskset -c $cpus"
case_dir=build/wellcase
src=$case_dir/src
asap7=$FLOW_HOME/platforms/asap7

# The router's command is the one that the project's make targets use
router=$(command -v "$(sed -n 's/^PNR *?= *//p' tools/tools.mk)")

variant_only=${2:-}
if [ -z "$variant_only" ]; then
  rm -rf "${case_dir:?}"/*
fi
mkdir -p $src

# Block: four flops in a chain, 32 sites by 13 rows, cells up to every edge
cat > $src/well_block.v <<'EOF'
module well_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire s0, s1, s2, s3;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(s0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(s0), .QN(s1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(s1), .QN(s2));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(s2), .QN(s3));
  BUFx2_ASAP7_75t_R out_buffer (.A(s3), .Y(q));
endmodule
EOF

cat > $src/well_top.v <<'EOF'
module well_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire a, b, c;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(a));
  well_block u_block (.clk(clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(b), .QN(c));
  BUFx2_ASAP7_75t_R out_buffer (.A(c), .Y(q));
endmodule
EOF

for design in well_block well_top; do
  cat > $src/$design.sdc <<EOF
current_design $design
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports d]
set_output_delay 200 -clock clk [get_ports q]
EOF
done

cat > $src/block_pins.tcl <<'EOF'
set_io_pin_constraint -pin_names {clk d q} -region right:*
EOF

# Rails on M1 and M2, M5 straps as the supply pins
cat > $src/block_pdn.tcl <<'EOF'
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
EOF

cat > $src/block.mk <<EOF
export DESIGN_NAME = well_block
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $project/$src/well_block.v
export SDC_FILE = $project/$src/well_block.sdc
export DIE_AREA = 0 0 8.64 3.51
export CORE_AREA = 0 0 8.64 3.51
export IO_CONSTRAINTS = $project/$src/block_pins.tcl
export PDN_TCL = $project/$src/block_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.4
EOF

# Top: the block at (8.64, 4.32) um, twelve rows above the core's bottom, so
# its row 0 lies on an N row of the top and the top's row above it is FS. Both
# figures are whole M4 pitches, which puts the block's pins on the top's tracks.
cat > $src/top_macros.tcl <<'EOF'
place_macro -macro_name u_block -location {8.64 4.32} -orientation R0 -exact
[[ord::get_db_block] findInst u_block] setPlacementStatus FIRM
EOF

cat > $src/top_pdn.tcl <<'EOF'
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name block -voltage_domains CORE -macro -cells well_block -halo {0 0 0 0}
add_pdn_connect -grid block -layers {M5 M6}
EOF

cat > $src/top.mk <<EOF
export DESIGN_NAME = well_top
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $project/$src/well_top.v
export SDC_FILE = $project/$src/well_top.sdc
export ADDITIONAL_LEFS = $project/$case_dir/views/well_block.lef
export ADDITIONAL_LIBS = $project/$case_dir/views/well_block.lib
export ADDITIONAL_GDS = $project/$case_dir/views/well_block_cells_referenced.gds
export DIE_AREA = 0 0 24.84 10.53
export CORE_AREA = 1.08 1.08 23.76 9.45
export MACRO_PLACEMENT_TCL = $project/$src/top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $project/$src/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.3
EOF

# Sign-off limits
cat > $src/well_block.limits.toml <<'EOF'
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
cp $src/well_block.limits.toml $src/well_top.limits.toml
cp $src/well_block.limits.toml $src/part_top.limits.toml

# Layout steps, in one make call so that no stage is redone
steps="do-yosys-canonicalize do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro
  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
  do-3_place do-3_place.sdc do-4_1_cts do-4_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route
  do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"
layout() {
  local config=$1 work=$2
  shift 2
  mkdir -p "$work"
  $run make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/$config" \
    WORK_HOME="$project/$work" OPENROAD_EXE="$router" NUM_CORES="$threads" "$@" $steps \
    > "$work/flow.log" 2>&1 || { tail -30 "$work/flow.log"; exit 1; }
}

# A chain of flops and inverters in the L, SL and R flavours in turn, with
# scan flops (SDFH) where the second argument is scan
chain_netlist() {
  local stages=$1 kind=${2:-plain} flavours=(L SL R) i
  echo "module well_block (clk, d, q);"
  echo "  input clk;"
  echo "  input d;"
  echo "  output q;"
  echo "  wire [$stages:0] s;"
  echo "  wire [$((stages - 1)):0] qn;"
  echo "  assign s[0] = d;"
  for ((i = 0; i < stages; i++)); do
    if [ "$kind" = scan ]; then
      echo "  SDFHx1_ASAP7_75t_${flavours[i % 3]} r$i (.CLK(clk), .D(s[$i]), .SI(qn[$(((i + stages - 1) % stages))]),"
      echo "    .SE(d), .QN(qn[$i]));"
    else
      echo "  DFFHQNx1_ASAP7_75t_${flavours[i % 3]} r$i (.CLK(clk), .D(s[$i]), .QN(qn[$i]));"
    fi
    echo "  INVx1_ASAP7_75t_${flavours[(i + 1) % 3]} n$i (.A(qn[$i]), .Y(s[$((i + 1))]));"
  done
}

# Every cell of a netlist must reach the layout's DEF with its own master
kept_masters() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

netlist_text = open(sys.argv[1]).read()
wanted = {name: master for master, name in re.findall(r"^\s*(\w+)\s+(\w+)\s*\(\.", netlist_text, re.M)}
def_text = open(sys.argv[2]).read()
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("\nEND COMPONENTS")]
placed = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
changed = [f"{name} {master} became {placed.get(name, 'nothing')}"
           for name, master in wanted.items() if placed.get(name) != master]
if not wanted or changed:
    print(f"wells_case: {len(changed)} of {len(wanted)} netlist cells changed: {', '.join(changed[:5])}")
    sys.exit(1)
print(f"wells_case: all {len(wanted)} netlist cells kept their masters")
EOF
}

# Variants of the small block, each with features of the partition: a netlist
# and flow settings of its own in build/wellcase/NAME/src
variant_sources() {
  local dir=$case_dir/$1/src
  case $1 in
    vt)
      cat > $dir/well_block.v <<'EOF'
module well_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire s0, s1, s2, s3;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(s0));
  DFFHQNx1_ASAP7_75t_SL r1 (.CLK(clk), .D(s0), .QN(s1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(s1), .QN(s2));
  DFFHQNx1_ASAP7_75t_SL r3 (.CLK(clk), .D(s2), .QN(s3));
  BUFx2_ASAP7_75t_SL out_buffer (.A(s3), .Y(q));
endmodule
EOF
      echo "export ASAP7_USE_VT = RVT LVT SLVT" > $dir/settings.mk
      ;;
    dense)
      {
        chain_netlist 64
        echo "  BUFx2_ASAP7_75t_SL out_buffer (.A(s[64]), .Y(q));"
        echo "endmodule"
      } > $dir/well_block.v
      printf 'export %s\n' "ASAP7_USE_VT = RVT LVT SLVT" "PLACE_DENSITY = 0.9" > $dir/settings.mk
      ;;
    macro | scan)
      {
        chain_netlist 64 $1
        echo "  wire [127:0] rd;"
        echo "  wire joined;"
        echo "  fakeram_256x128 ram (.clk(clk), .ce_in(qn[0]), .we_in(qn[1]), .addr_in(qn[9:2]),"
        echo "    .wd_in({qn, qn}), .rd_out(rd));"
        echo "  AND2x2_ASAP7_75t_L join (.A(rd[0]), .B(s[64]), .Y(joined));"
        echo "  BUFx2_ASAP7_75t_SL out_buffer (.A(joined), .Y(q));"
        echo "endmodule"
      } > $dir/well_block.v
      cat > $dir/macro.tcl <<'EOF'
place_macro -macro_name ram -location {0 1.344} -orientation MY -exact
EOF
      sed '/^define_pdn_grid -name core/,$!d' $src/block_pdn.tcl > $dir/grid.tcl
      {
        sed '/^define_pdn_grid -name core/,$d' $src/block_pdn.tcl
        cat $dir/grid.tcl
        echo
        echo "define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}"
        echo "add_pdn_connect -grid ram -layers {M4 M5}"
      } > $dir/block_pdn.tcl
      rm $dir/grid.tcl
      printf 'export %s\n' "ASAP7_USE_VT = RVT LVT SLVT" \
        "ADDITIONAL_LEFS = $asap7/lef/fakeram_256x128.lef" "ADDITIONAL_LIBS = $asap7/lib/NLDM/fakeram_256x128.lib" \
        "GDS_ALLOW_EMPTY = fakeram_256x128" "DIE_AREA = 0 0 40.5 95.04" "CORE_AREA = 0 0 40.5 95.04" \
        "MACRO_PLACEMENT_TCL = $project/$dir/macro.tcl" "MACRO_PLACE_HALO = 1 1" \
        "MACRO_ROWS_HALO_X = 4" "MACRO_ROWS_HALO_Y = 4" "PDN_TCL = $project/$dir/block_pdn.tcl" \
        "PLACE_DENSITY = 0.5" > $dir/settings.mk
      printf 'export %s\n' "GDS_ALLOW_EMPTY = fakeram_256x128" "DIE_AREA = 0 0 57.78 103.68" \
        "CORE_AREA = 1.08 1.08 56.7 102.6" > $dir/top_settings.mk
      ;;
    wide)
      {
        chain_netlist 64
        echo "  BUFx2_ASAP7_75t_SL out_buffer (.A(s[64]), .Y(q));"
        echo "endmodule"
      } > $dir/well_block.v
      printf 'export %s\n' "ASAP7_USE_VT = RVT LVT SLVT" "DIE_AREA = 0 0 43.2 3.51" "CORE_AREA = 0 0 43.2 3.51" \
        "PLACE_DENSITY = 0.2" > $dir/settings.mk
      printf 'export %s\n' "DIE_AREA = 0 0 60.48 10.53" "CORE_AREA = 1.08 1.08 59.4 9.45" > $dir/top_settings.mk
      ;;
    offset)
      cp $src/well_block.v $dir/well_block.v
      printf 'export %s\n' "DIE_AREA = 0 0 8.64 3.78" "CORE_AREA = 0 0.27 8.64 3.78" > $dir/settings.mk
      ;;
    taps_top_r | taps_top_l | taps_both_l | taps_top_l_own)
      # The first netlist, with the tap master that each level's first
      # threshold flavour gives: R in both, R in the block and L in the top
      # as in the project, or L in both. The top's own cells are R, the
      # block's masters, or L in taps_top_l_own. The top runs without the
      # repairs too, so that its own cells keep their masters.
      cp $src/well_block.v $dir/well_block.v
      : > $dir/settings.mk
      if [ $1 = taps_both_l ]; then
        echo "export ASAP7_USE_VT = LVT RVT SLVT" > $dir/settings.mk
      fi
      top_vt="LVT RVT SLVT"
      if [ $1 = taps_top_r ]; then
        top_vt="RVT LVT SLVT"
      fi
      printf 'export %s\n' "ASAP7_USE_VT = $top_vt" "GPL_TIMING_DRIVEN = 0" "SKIP_CTS_REPAIR_TIMING = 1" \
        "SKIP_INCREMENTAL_REPAIR = 1" > $dir/top_settings.mk
      if [ $1 = taps_top_l_own ]; then
        sed 's/_ASAP7_75t_R /_ASAP7_75t_L /' $src/well_top.v > $dir/well_top.v
      fi
      ;;
    *)
      echo "wells_case: no variant $1"
      exit 1
      ;;
  esac
}

# A variant is laid out and abstracted like the small block, placed in top
# (a), and run through its own drc and lvs and the top's lvs
block_variant() {
  local name=$1
  local dir=$case_dir/$name
  local results=$dir/block/results/asap7/well_block/base
  rm -rf "${dir:?}" $case_dir/out_${name}_block $case_dir/out_$name
  mkdir -p $dir/src $dir/views
  variant_sources $name
  sed "s#$src/well_block.v#$dir/src/well_block.v#" $src/block.mk > $dir/src/block.mk
  cat $dir/src/settings.mk >> $dir/src/block.mk
  printf 'export %s\n' "GPL_TIMING_DRIVEN = 0" "SKIP_CTS_REPAIR_TIMING = 1" "SKIP_INCREMENTAL_REPAIR = 1" \
    >> $dir/src/block.mk
  local top_netlist=$src/well_top.v
  if [ -f $dir/src/well_top.v ]; then
    top_netlist=$dir/src/well_top.v
  fi
  sed -e "s#$case_dir/views#$dir/views#g" -e "s#$src/well_top.v#$top_netlist#" $src/top.mk > $dir/src/top.mk
  echo "export ASAP7_USE_VT = RVT LVT SLVT" >> $dir/src/top.mk
  if [ -f $dir/src/top_settings.mk ]; then
    cat $dir/src/top_settings.mk >> $dir/src/top.mk
  fi

  layout $dir/src/block.mk $dir/block
  $run make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/$dir/src/block.mk" \
    WORK_HOME="$project/$dir/block" OPENROAD_EXE="$router" NUM_CORES="$threads" do-generate_abstract \
    > $dir/block/abstract.log 2>&1 || { tail -30 $dir/block/abstract.log; exit 1; }
  cp $results/well_block.lef $dir/views/well_block.lef
  cp $results/well_block_typ.lib $dir/views/well_block.lib
  cp $results/6_final.def $dir/views/well_block.def
  cp $results/6_final.gds $dir/views/well_block.gds

  # The flow's timing repairs swap L and SL cells to R wherever slack allows
  # and remove buffers, so they are off above, and every netlist cell must
  # come out of the flow as it went in
  kept_masters $dir/src/well_block.v $dir/views/well_block.def

  $run "$PYTHON_EXE" scripts/strip_library_cells.py $dir/views/well_block.gds \
    $dir/views/well_block_cells_referenced.gds \
    --library $asap7/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds
  layout $dir/src/top.mk $dir/top MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08
  if grep -q "^export SKIP_INCREMENTAL_REPAIR" $dir/src/top.mk; then
    kept_masters $top_netlist $dir/top/results/asap7/well_top/base/6_final.def
  fi

  local clock='"clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}]'
  local rest='"reset": null, "bench": null, "spec": null, "model": null, "macros": [], "platform": "asap7",
 "flow": null, "goal": null, "lineage": {"kind": "own", "documents": []}'
  cat > $dir/src/well_block.json <<EOF
{"top": "well_block", "files": ["$dir/src/well_block.v"], "inc": [], $clock, $rest}
EOF
  cat > $dir/src/well_top.json <<EOF
{"top": "well_top", "files": ["$dir/src/well_block.v", "$top_netlist"], "inc": [], $clock, $rest}
EOF
  local black_box=""
  if grep -q fakeram_256x128 $dir/src/well_block.v; then
    black_box=$'[[macro]]\nname = "fakeram_256x128"\n'
  fi
  cat > $dir/src/well_block.toml <<EOF
include = "$src/well_block.limits.toml"
design = "$dir/src/well_block.json"

$black_box
[files]
synth = "$dir/src/well_block.v"
def = "$dir/views/well_block.def"
gds = "$dir/views/well_block.gds"

[[mode]]
name = "func"
sdc = ["$src/well_block.sdc"]
EOF
  cat > $dir/src/well_top.toml <<EOF
include = "$src/well_top.limits.toml"
design = "$dir/src/well_top.json"

$black_box
[files]
synth = "$top_netlist"
def = "$dir/top/results/asap7/well_top/base/6_final.def"
gds = "$dir/top/results/asap7/well_top/base/6_final.gds"

[[macro]]
name = "well_block"
lef = "$dir/views/well_block.lef"
gds = "$dir/views/well_block.gds"
lib = { slow = "$dir/views/well_block.lib", typical = "$dir/views/well_block.lib", fast = "$dir/views/well_block.lib" }
report = "$case_dir/out_${name}_block/report.json"

[[mode]]
name = "func"
sdc = ["$src/well_top.sdc"]
EOF

  signoff validate $dir/src/well_block.toml
  signoff validate $dir/src/well_top.toml
  $run signoff run $dir/src/well_block.toml --only drc,lvs -j "$threads" --out $case_dir/out_${name}_block \
    > $case_dir/out_${name}_block.log 2>&1 || true
  $run signoff run $dir/src/well_top.toml --only lvs -j "$threads" --out $case_dir/out_$name \
    > $case_dir/out_$name.log 2>&1 || true
  grep -H "lvs\|drc\|wells\|not checked" $case_dir/out_${name}_block.log $case_dir/out_$name.log
}

variants="vt dense macro scan offset wide taps_top_r taps_top_l taps_both_l taps_top_l_own"
if [ -n "$variant_only" ]; then
  block_variant "$variant_only"
  exit 0
fi

# Block layout and its views
layout $src/block.mk $case_dir/block
block_results=$case_dir/block/results/asap7/well_block/base
$run make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/$src/block.mk" \
  WORK_HOME="$project/$case_dir/block" OPENROAD_EXE="$router" NUM_CORES="$threads" do-generate_abstract \
  > $case_dir/block/abstract.log 2>&1 || { tail -30 $case_dir/block/abstract.log; exit 1; }
mkdir -p $case_dir/views
cp $block_results/well_block.lef $case_dir/views/well_block.lef
cp $block_results/well_block_typ.lib $case_dir/views/well_block.lib
cp $block_results/6_final.def $case_dir/views/well_block.def
cp $block_results/6_final.gds $case_dir/views/well_block.gds
$run "$PYTHON_EXE" scripts/strip_library_cells.py $case_dir/views/well_block.gds \
  $case_dir/views/well_block_cells_referenced.gds \
  --library $asap7/gds/asap7sc7p5t_28_R_220121a.gds

# Top rows against the block: a gap on every side (a), abutting its north
# and south edges (b), abutting its west and east edges (c)
declare -A halo=([a]="1.08 1.08" [b]="1.08 0" [c]="0 1.08")
for variant in a b c; do
  read -r halo_x halo_y <<< "${halo[$variant]}"
  layout $src/top.mk $case_dir/top_$variant MACRO_ROWS_HALO_X=$halo_x MACRO_ROWS_HALO_Y=$halo_y
done

# The routed partition in a top of its own, at the origin as u_part0 stands,
# with rows beside it 1 um away as in the spine
part=build/part/final/mop_part.gds
for file in $part build/part/final/mop_part.def build/part/views/mop_part.lef \
    build/part/views/mop_part_slow.lib build/signoff/mop_part/report.json; do
  [ -f $file ] || { echo "wells_case: $file is missing; build the partition and its sign-off run first"; exit 1; }
done
$run "$PYTHON_EXE" scripts/strip_library_cells.py $part $case_dir/views/mop_part_cells_referenced.gds \
  --library $asap7/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds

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
sed 's/well_top/part_top/' $src/well_top.sdc > $src/part_top.sdc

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

cat > $src/part_top.mk <<EOF
export DESIGN_NAME = part_top
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_NETLIST_FILES = $project/$src/part_top.v
export SDC_FILE = $project/$src/part_top.sdc
export ADDITIONAL_LEFS = $project/build/part/views/mop_part.lef
export ADDITIONAL_LIBS = $project/build/part/views/mop_part_slow.lib
export ADDITIONAL_GDS = $project/$case_dir/views/mop_part_cells_referenced.gds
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
layout $src/part_top.mk $case_dir/top_p

# The same block at 43.2 x 43.47 um (81 wells), in a top with a gap to its rows
large=$case_dir/large
mkdir -p $large/src $large/views
sed -e 's/^export DIE_AREA.*/export DIE_AREA = 0 0 43.2 43.47/' \
  -e 's/^export CORE_AREA.*/export CORE_AREA = 0 0 43.2 43.47/' $src/block.mk > $large/src/block.mk
sed -e "s#$case_dir/views#$large/views#g" -e 's/^export DIE_AREA.*/export DIE_AREA = 0 0 64.8 56.7/' \
  -e 's/^export CORE_AREA.*/export CORE_AREA = 1.08 1.08 63.72 55.62/' $src/top.mk > $large/src/top.mk
layout $large/src/block.mk $large/block
$run make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/$large/src/block.mk" \
  WORK_HOME="$project/$large/block" OPENROAD_EXE="$router" NUM_CORES="$threads" do-generate_abstract \
  > $large/block/abstract.log 2>&1 || { tail -30 $large/block/abstract.log; exit 1; }
large_results=$large/block/results/asap7/well_block/base
cp $large_results/well_block.lef $large/views/well_block.lef
cp $large_results/well_block_typ.lib $large/views/well_block.lib
cp $large_results/6_final.def $large/views/well_block.def
cp $large_results/6_final.gds $large/views/well_block.gds
$run "$PYTHON_EXE" scripts/strip_library_cells.py $large/views/well_block.gds \
  $large/views/well_block_cells_referenced.gds \
  --library $asap7/gds/asap7sc7p5t_28_R_220121a.gds
layout $large/src/top.mk $large/top MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08

# Sign-off configurations

for design in well_block well_top part_top; do
  case $design in
    well_block) files="\"$src/well_block.v\"" ;;
    well_top) files="\"$src/well_block.v\", \"$src/well_top.v\"" ;;
    part_top) files="\"$src/part_top.v\"" ;;
  esac
  cat > $src/$design.json <<EOF
{"top": "$design", "files": [$files], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
 "reset": null, "bench": null, "spec": null, "model": null, "macros": [], "platform": "asap7",
 "flow": null, "goal": null, "lineage": {"kind": "own", "documents": []}}
EOF
done

cat > $src/well_block.toml <<EOF
include = "$src/well_block.limits.toml"
design = "$src/well_block.json"

[files]
synth = "$src/well_block.v"
def = "$case_dir/views/well_block.def"
gds = "$case_dir/views/well_block.gds"

[[mode]]
name = "func"
sdc = ["$src/well_block.sdc"]
EOF

for variant in a b c; do
  results=$case_dir/top_$variant/results/asap7/well_top/base
  cat > $src/well_top_$variant.toml <<EOF
include = "$src/well_top.limits.toml"
design = "$src/well_top.json"

[files]
synth = "$src/well_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "well_block"
lef = "$case_dir/views/well_block.lef"
gds = "$case_dir/views/well_block.gds"
lib = { slow = "$case_dir/views/well_block.lib", typical = "$case_dir/views/well_block.lib", fast = "$case_dir/views/well_block.lib" }
report = "$case_dir/out_block/report.json"

[[mode]]
name = "func"
sdc = ["$src/well_top.sdc"]
EOF
done

results=$case_dir/top_p/results/asap7/part_top/base
cat > $src/part_top.toml <<EOF
include = "$src/part_top.limits.toml"
design = "$src/part_top.json"

[files]
synth = "$src/part_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mop_part"
lef = "build/part/views/mop_part.lef"
gds = "build/part/final/mop_part.gds"
lib = { slow = "build/part/views/mop_part_slow.lib", typical = "build/part/views/mop_part_typical.lib", fast = "build/part/views/mop_part_fast.lib" }
report = "build/signoff/mop_part/report.json"

[[mode]]
name = "func"
sdc = ["$src/part_top.sdc"]
EOF

# Sign-off decks: the block alone, then each top
for config in $src/well_block.toml $src/well_top_{a,b,c}.toml $src/part_top.toml; do
  signoff validate $config
done
$run signoff run $src/well_block.toml --only drc,lvs -j "$threads" --out $case_dir/out_block \
  > $case_dir/out_block.log 2>&1 || true
for variant in a b c; do
  $run signoff run $src/well_top_$variant.toml --only lvs -j "$threads" --out $case_dir/out_$variant \
    > $case_dir/out_$variant.log 2>&1 || true
done
$run signoff run $src/part_top.toml --only lvs -j "$threads" --out $case_dir/out_p \
  > $case_dir/out_p.log 2>&1 || true

# The larger block alone, then in its top
sed -e "s#$case_dir/views#$large/views#g" $src/well_block.toml > $large/src/well_block.toml
sed -e "s#$case_dir/views#$large/views#g" -e "s#$case_dir/out_block#$case_dir/out_large_block#" \
  -e "s#$case_dir/top_a#$large/top#" $src/well_top_a.toml > $large/src/well_top.toml
$run signoff run $large/src/well_block.toml --only drc,lvs -j "$threads" --out $case_dir/out_large_block \
  > $case_dir/out_large_block.log 2>&1 || true
$run signoff run $large/src/well_top.toml --only lvs -j "$threads" --out $case_dir/out_large \
  > $case_dir/out_large.log 2>&1 || true

# The block's variants, each in top (a)
for variant in $variants; do
  block_variant $variant
done

# Partition wells that hold only filler, decap and tap cells
python3 - <<'EOF'
import collections
import re

logic = collections.Counter()
seen = set()
placed = re.compile(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( \d+ (\d+) \)")
with open("build/part/final/mop_part.def") as def_file:
    inside = False
    for line in def_file:
        inside = inside or line.startswith("COMPONENTS")
        if line.startswith("END COMPONENTS"):
            break
        match = placed.match(line) if inside else None
        if not match or match.group(1).startswith("fakeram"):
            continue
        well = (int(match.group(2)) // 270 - 1) // 2
        seen.add(well)
        if not match.group(1).startswith(("FILLER", "DECAP", "TAPCELL")):
            logic[well] += 1
empty = sorted(well for well in seen if not logic[well])
print(f"partition wells without logic cells: {len(empty)} of {len(seen)}: {empty}")
EOF
grep -H "lvs\|drc\|wells\|not checked\|SIGNOFF" $case_dir/out_*.log

# Block wells that join a well of the top's own rows
for gds in $case_dir/top_{a,b,c}/results/asap7/well_top/base/6_final.gds \
    $large/top/results/asap7/well_top/base/6_final.gds $case_dir/top_p/results/asap7/part_top/base/6_final.gds; do
  "$PYTHON_EXE" - "$gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
nwell = layout.layer(1, 0)
block = next(inst for inst in top.each_inst() if inst.cell.name in ("well_block", "mop_part"))
inside = db.Region(block.cell.begin_shapes_rec(nwell)).transformed(block.cplx_trans).merged()
merged = db.Region(top.begin_shapes_rec(nwell)).merged()
outline = db.Region(block.bbox())
joined = sum(1 for well in inside.each() if not (merged.interacting(db.Region(well)) - outline).is_empty())
print(f"{sys.argv[1]}: {inside.count()} block wells, {joined} joined to the top's own wells")
EOF
done
