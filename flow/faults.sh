#!/bin/bash
set -u

THREADS=${THREADS:-4}
OPENROAD=${OPENROAD:-openroad}
slice=build/flow/erc_slice
root=build/flow/faults
rm -rf $root
mkdir -p $root
missed=0

run_stage() {
  local out=$1 script=$2 sdc=$3
  mkdir -p $out/logs
  DESIGN=erc_slice OUT_DIR=$out SDC=$sdc SHIFT_SDC= EXTRA_LEFS= EXTRA_LIBS= \
    $OPENROAD -no_init -no_splash -exit -threads $THREADS $script > $out/logs/run.log 2>&1
}

edit_db() {
  local input=$1 output=$2 edit=$3
  cat > $root/edit.tcl <<EOF
source flow/common.tcl
open_stage $input
set block [ord::get_db_block]
$edit
write_db $output
EOF
  DESIGN=erc_slice OUT_DIR=$root EXTRA_LEFS= EXTRA_LIBS= $OPENROAD -no_init -no_splash -exit $root/edit.tcl > $root/edit.log 2>&1
}

expect_stop() {
  local name=$1 message=$2 log=$3 status=$4
  if [ "$status" -ne 0 ] && grep -q "$message" $log; then
    echo "$name: stopped as expected: $(grep -m1 "$message" $log | cut -c1-160)"
  else
    echo "$name: NOT caught (exit $status), see $log"
    missed=$((missed + 1))
  fi
}

# UNCONSTRAINED ENDPOINT
# The response outputs lose their output delay.
case=$root/unconstrained
mkdir -p $case
grep -v 'set_output_delay.*response_outputs' flow/sdc/erc_slice.func.sdc > $case/erc_slice.func.sdc
ln -s $PWD/$slice/synth.v $case/synth.v
run_stage $case flow/erc_slice/floorplan.tcl $case/erc_slice.func.sdc
expect_stop unconstrained_endpoint "unconstrained endpoint" $case/logs/run.log $?

# CONSTRAINT THAT MATCHES NOTHING
case=$root/unmatched
mkdir -p $case
cp flow/sdc/erc_slice.func.sdc $case/erc_slice.func.sdc
echo 'set_load 10 [get_ports rsp_bogus]' >> $case/erc_slice.func.sdc
ln -s $PWD/$slice/synth.v $case/synth.v
run_stage $case flow/erc_slice/floorplan.tcl $case/erc_slice.func.sdc
expect_stop unmatched_constraint "not found" $case/logs/run.log $?

# ILLEGAL MACRO
# The metadata array is moved onto the tag array.
case=$root/macro
mkdir -p $case
edit_db $slice/1_floorplan.odb $case/1_floorplan.odb '
set tag [[$block findInst u_tag_ram/u_macro] getBBox]
set meta [$block findInst u_meta_ram/u_macro]
$meta setPlacementStatus PLACED
$meta setLocation [expr {[$tag xMin] + 2000}] [$tag yMin]
$meta setPlacementStatus FIRM'
run_stage $case flow/erc_slice/pdn.tcl flow/sdc/erc_slice.func.sdc
expect_stop illegal_macro "overlaps" $case/logs/run.log $?

# UNCONNECTED SUPPLY
# One flop loses its VDD connection.
case=$root/supply
mkdir -p $case
edit_db $slice/2_pdn.odb $case/2_pdn.odb '
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}'
run_stage $case flow/place_global.tcl flow/sdc/erc_slice.func.sdc
expect_stop unconnected_supply "unconnected supply pins" $case/logs/run.log $?

# PLAN CHECK
# Data bank 2 is turned so its pins face the east edge.
if [ -f $slice/4_placed.odb ]; then
  case=$root/plan
  mkdir -p $case/reports
  cp $slice/reports/outline.txt $case/reports/
  edit_db $slice/4_placed.odb $case/4_placed.odb '
set bank [$block findInst u_data_ram2/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM'
  DESIGN=erc_slice OUT_DIR=$case PLAN_PENDING=scan EXTRA_LEFS= EXTRA_LIBS= \
    $OPENROAD -no_init -no_splash -exit flow/check_plan.tcl > $case/run.log 2>&1
  expect_stop plan_check "data2 is MY, planned R0" $case/run.log $?
fi

if [ $missed -ne 0 ]; then
  echo "$missed planted faults were not caught"
  exit 1
fi
echo "every planted fault stopped the flow"
