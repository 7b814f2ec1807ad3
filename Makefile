# Euanthe-ERC build and checks. Long results go to build/, which may be a link.

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3
CI_OUT := build/ci

.PHONY: all test test-all ci model unit check-model four-state four-state-fault
.PHONY: bench-top coverage-top mutants-top bench-slice coverage-slice mutants-slice early-slice early-top

all: place-top

include flow/flow.mk
include equiv/equiv.mk

# MODELS
check-model:
	$(PYTHON) -m pytest -q model

model:
	$(MAKE) -C model/murphi

# The ECO revision's port 0 reserve, and its wrong rules that must fail
.PHONY: model-eco
model-eco:
	$(MAKE) -C model/murphi eco eco-broken

# UNIT BENCHES
unit: unit-slice
	$(MAKE) -C tests/unit/dequant_lane test
	$(PYTHON) tests/unit/datapath/run.py --lanes 6 --seeds 1

# SLICE AND TOP UNIT BENCHES
# Each level's RTL at one seed (the top's with behavioural slices). They also read the RTL's low
# scan_out, which the sign-off benches cannot (doc/checks.rst). Each fault target plants that level's
# scan_out bits high and passes only if its bench fails.
.PHONY: unit-slice unit-slice-scan-fault
unit-slice:
	$(MAKE) -C tests/unit/slice test JOBS=$(THREADS)

unit-slice-scan-fault:
	@mkdir -p build/slice_control
	set -o pipefail; JOBS=$(THREADS) $(PYTHON) tests/unit/slice/mutants.py slice_scan_out | tee build/slice_control/scan_fault.log
	grep -q 'scan_out before scan insertion' build/slice_control/scan_fault.log

.PHONY: unit-top unit-top-scan-fault
unit-top:
	$(MAKE) -C tests/unit/top test JOBS=$(THREADS)

unit-top-scan-fault:
	$(PYTHON) tests/unit/top/mutants.py --build build/top/faults --jobs $(THREADS) top_scan_out

# FOUR-STATE SIMULATION
four-state:
	tests/four_state/run.sh

four-state-fault:
	! tests/four_state/run.sh --fault x_after_reset

# TIMING EXCEPTIONS
# The register bus's multicycle paths (flow/sdc/erc_top.func.sdc) proved on the RTL, about 20 minutes;
# the fault target gives the proof a write strobe that is also high after a ctrl_clk edge.
.PHONY: formal-bus formal-bus-fault
formal-bus:
	tests/formal/register_bus/run.sh build/formal/register_bus

formal-bus-fault:
	tests/formal/register_bus/run.sh --fault build/formal/register_bus_fault

# Slice mutants 95 and 102 against the RTL, by induction over the miss table, one sby task per
# invariant (about 90 s). The fault target gives mutant 102's register the unregistered install entry,
# which bmc refutes after the tag sweep that follows reset (about 80 s).
.PHONY: formal-mutants formal-mutants-fault
formal-mutants:
	tests/formal/slice_mutants/run.sh build/formal/slice_mutants

formal-mutants-fault:
	tests/formal/slice_mutants/run.sh --fault build/formal/slice_mutants_fault

# SIGN-OFF CHECKS ON THE SOURCES
# Bench, coverage and mutants go in sign-off runs of their own, so that their bench builds start
# together. In one run the builds took turns, since each compile takes up to four of the run's cores,
# and the mutants waited for the bench to pass.
bench-top:
	$(SIGNOFF) run signoff/erc_top.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/top

coverage-top:
	$(SIGNOFF) run signoff/erc_top.toml --only coverage -j $(THREADS) --out $(CI_OUT)/top_coverage

mutants-top:
	$(SIGNOFF) run signoff/erc_top.toml --only mutants -j $(THREADS) --out $(CI_OUT)/top_mutants

bench-slice:
	$(SIGNOFF) run signoff/erc_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/slice

coverage-slice:
	$(SIGNOFF) run signoff/erc_slice.toml --only coverage -j $(THREADS) --out $(CI_OUT)/slice_coverage

mutants-slice:
	$(SIGNOFF) run signoff/erc_slice.toml --only mutants -j $(THREADS) --out $(CI_OUT)/slice_mutants

# EARLY SIGN-OFF ON THE PLACED SLICE AND THE SYNTHESIZED TOP
early-slice: place-global-slice
	$(SIGNOFF) run signoff/erc_slice.toml --early $(FLOW_SLICE_BUILD)/3_place_global.odb -j $(THREADS) --out $(CI_OUT)/early_slice

early-top: synth-top
	$(SIGNOFF) run signoff/erc_top.toml --early $(FLOW_TOP_BUILD)/synth.v -j $(THREADS) --out $(CI_OUT)/early_top

# FULL SIGN-OFF
# Both levels to GDS, the sign-off runs of the slice and then the top, and the project's own checks
# on the final views. A sign-off run keeps its exit status in build/signoff/NAME.status, so the
# checks that read its report (check-figures) still run after a failing verdict; signoff-slice and
# signoff-top then fail on that status. `make signoff` runs every part with -k, so each run and check
# reports, and it fails if any of them failed.
.PHONY: signoff signoff-slice signoff-top signoff-slice-run signoff-top-run flat-timing check-plan-final
.PHONY: check-figures check-figures-fault scan-shift-slice scan-shift-top scan-shift-fault
signoff-slice-run: final-slice
	@mkdir -p build/signoff
	@rm -f build/signoff/erc_slice.status
	$(SIGNOFF) run signoff/erc_slice.toml -j $(THREADS) --out build/signoff/erc_slice; echo $$? > build/signoff/erc_slice.status

signoff-top-run: final-top signoff-slice-run
	@mkdir -p build/signoff
	@rm -f build/signoff/erc_top.status
	$(SIGNOFF) run signoff/erc_top.toml -j $(THREADS) --out build/signoff/erc_top; echo $$? > build/signoff/erc_top.status

signoff-slice: signoff-slice-run
	@status=$$(cat build/signoff/erc_slice.status) && echo "signoff erc_slice: exit status $$status" && test "$$status" = 0

signoff-top: signoff-top-run
	@status=$$(cat build/signoff/erc_top.status) && echo "signoff erc_top: exit status $$status" && test "$$status" = 0

flat-timing: final-top
	THREADS=$(THREADS) flow/flat_timing.sh

check-plan-final: final-top
	$(MAKE) check-plan-slice PLAN_DB=$(FLOW_SLICE_BUILD)/8_eco.odb
	$(MAKE) check-plan-top PLAN_DB=$(FLOW_TOP_BUILD)/8_eco.odb

scan-shift-slice: final-slice
	tests/scan/run.sh slice

scan-shift-top: final-top
	tests/scan/run.sh top

# Two scan inputs of the slice are swapped in a copy of its netlist.
scan-shift-fault: final-slice
	! tests/scan/run.sh --fault=swap slice

# The proof behind the function mode's setup false path from scan_in (flow/sdc/erc_top.func.sdc); the
# fault ties scan_en and test_mode high, as in shift, where scan_in reaches the chains.
.PHONY: scan-func-proof scan-func-proof-fault
scan-func-proof: final-top
	tests/scan/func_setup_proof.sh

scan-func-proof-fault: final-top
	! tests/scan/func_setup_proof.sh --fault

# Reads both runs' reports, whatever their verdicts.
check-figures: signoff-top-run
	$(PYTHON) tests/figures/check_figures.py

# The slice drops 2.5% and the top 1.0% in these inputs, so the sum is over the 3% limit.
check-figures-fault:
	! $(PYTHON) tests/figures/check_figures.py --slice tests/cases/figures_slice_over.json --top tests/cases/figures_top.json

# The kit has no SRAM layout, so sign-off's drc sees the slice's M4 pads on the SRAM supply bars
# alone at the top. This check draws the SRAM's LEF pins into a copy of the top's GDS and runs the
# kit's deck over the SRAM outlines. The fault target leaves the pins out, then narrows the supply
# bars, and needs the check's failing status (1) from both.
.PHONY: drc-macro-pins drc-macro-pins-fault
DRC_MACRO_PINS := $(KLAYOUT_PYTHON) flow/drc_macro_pins.py --gds $(FLOW_TOP_BUILD)/erc_top.gds \
  --lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef --deck $(FLOW_PLATFORM)/drc/asap7.lydrc --threads $(THREADS)

drc-macro-pins: final-top
	$(DRC_MACRO_PINS) --out build/drc_macro_pins/pins

drc-macro-pins-fault: final-top
	$(DRC_MACRO_PINS) --out build/drc_macro_pins/no_pins --fault no-pins; test $$? = 1
	$(DRC_MACRO_PINS) --out build/drc_macro_pins/narrow_pins --fault narrow-pins; test $$? = 1

SIGNOFF_PARTS := signoff-slice signoff-top formal-bus equiv flat-timing check-plan-final four-state check-figures scan-shift-slice scan-shift-top scan-func-proof drc-macro-pins \
  signoff-slice-eco eco-count-slice scan-shift-slice-eco eco-bench eco-trace formal-mutants
signoff:
	$(MAKE) -k THREADS=$(THREADS) $(SIGNOFF_PARTS)

# ECO REVISION
# The frozen RTL with eco/rtl.patch applied, in a copy under build/eco. The patch adds no file, so
# the flow's file lists map onto the copy. The fault target changes one patched line in a copy of
# rtl/, and the patch must then be refused.
ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(FLOW_SLICE_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(FLOW_TOP_RTL))
ECO_FAULT := $(ECO_BUILD)/fault

.PHONY: eco-rtl eco-rtl-fault eco-lint eco-synth-slice eco-synth-top eco-unit-slice
eco-rtl:
	eco/apply.sh rtl $(ECO_BUILD) eco/rtl.patch

eco-rtl-fault:
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)/source
	cp -r rtl $(ECO_FAULT)/source/rtl
	sed -i 's/^  assign allocate = miss & ~set_busy & free_available;/  assign allocate = miss \& free_available \& ~set_busy;/' \
	  $(ECO_FAULT)/source/rtl/slice/erc_slice_lookup.sv
	! cmp -s rtl/slice/erc_slice_lookup.sv $(ECO_FAULT)/source/rtl/slice/erc_slice_lookup.sv
	! eco/apply.sh $(ECO_FAULT)/source/rtl $(ECO_FAULT) eco/rtl.patch

eco-lint: eco-rtl
	verilator --lint-only -Wall eco/lint.vlt $(ECO_TOP_RTL) tb/models/ICGx1_ASAP7_75t_R.sv \
	  tb/models/fakeram_256x128.sv --top-module erc_top

eco-synth-slice: eco-rtl
	$(MAKE) FLOW_BUILD=$(ECO_BUILD)/flow FLOW_SLICE_RTL="$(ECO_SLICE_RTL)" synth-slice

eco-synth-top: eco-rtl
	$(MAKE) FLOW_BUILD=$(ECO_BUILD)/flow FLOW_TOP_RTL="$(ECO_TOP_RTL)" synth-top

# The slice's unit benches on the copy, with req0_spare low.
eco-unit-slice: eco-rtl
	$(MAKE) -C tests/unit/slice test BUILD=$(CURDIR)/$(ECO_BUILD)/unit_slice \
	  COMMON="$(addprefix $(CURDIR)/,$(filter $(ECO_RTL)/common/%,$(ECO_SLICE_RTL)))" \
	  SLICE="$(addprefix $(CURDIR)/,$(filter-out %/erc_dequant_lane.sv,$(filter $(ECO_RTL)/slice/%,$(ECO_SLICE_RTL))))" \
	  REAL_LANE=$(CURDIR)/$(ECO_RTL)/slice/erc_dequant_lane.sv

# ECO TESTBENCH
# The testbench with eco/tests.patch applied in build/eco/tb, run on the patched RTL: the base runs
# with the bit clear, the reserve runs, and three base runs with the bit set (+reserve). The reserve
# runs print their events, which tests/eco/model_replay.py replays on the reference model.
ECO_BENCH_BASE_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(repr(run) for run in json.load(open('design.json'))['bench']['plusargs']))")
ECO_BENCH_RUNS := $(ECO_BENCH_BASE_RUNS) "+test=reserve" "+test=reserve_cases" "+test=workload +reserve" \
                  "+test=latency +reserve" "+test=random +seed=3 +reserve"

.PHONY: eco-tb eco-bench eco-bench-fault eco-trace
eco-tb:
	rm -rf $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BUILD)/tb
	cd $(ECO_BUILD) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/eco/tests.patch > tests_patch.log || { cat tests_patch.log; exit 1; }
	@! grep -E "offset|fuzz|Hunk" $(ECO_BUILD)/tests_patch.log

eco-bench: eco-rtl eco-tb
	status=0; \
	tests/eco/run_bench.sh $(ECO_BUILD) $(ECO_BUILD) $(ECO_BUILD)/bench $(ECO_BENCH_RUNS) || status=1; \
	$(PYTHON) tests/eco/model_replay.py $(ECO_BUILD)/bench/runs/test=reserve.log \
	  $(ECO_BUILD)/bench/runs/test=reserve_cases.log || status=1; \
	exit $$status

# With the bit clear the ECO revision's cycle traces equal the frozen traces and the base RTL's.
eco-trace: eco-rtl eco-tb
	tests/eco/trace.sh $(ECO_BUILD)

# The reserve runs on the base RTL and on two wrong reserves, a hold that ignores the bit against
# the traces of eco-trace, and a model replay of a wrong order.
eco-bench-fault: eco-rtl eco-tb
	tests/eco/fault.sh $(ECO_BUILD)

# FUNCTIONAL ECO OF THE SLICE
# The patched slice is built on the base's routed, filled database (8_eco.odb) by flow/eco_functional.tcl
# in a folder of its own named after the design, so that flow/final.tcl and the timing views run there
# unchanged. The base database enters as STAGE_DB, the patched netlist as the folder's synth.v.
ECO_SLICE_BUILD := $(FLOW_BUILD)/eco/erc_slice
ECO_SLICE_SDC := $(ECO_SLICE_BUILD)/erc_slice.func.sdc
ECO_SLICE_SCRIPTS := $(FLOW_SLICE_BACKEND) flow/erc_slice/routing.tcl flow/eco_functional.tcl flow/eco_patch.py \
  flow/scan_restitch.tcl flow/extract.tcl flow/sdc/erc_slice_eco.func.sdc

.PHONY: eco-slice-route eco-final-slice eco-count-slice eco-count-slice-fault scan-shift-slice-eco signoff-slice-eco signoff-slice-eco-run
# The patched netlist is remade through its own content stamp and copied only when it changed.
$(ECO_SLICE_BUILD)/synth.v: FORCE
	@$(MAKE) --no-print-directory eco-synth-slice
	@mkdir -p $(@D)
	@cmp -s $(ECO_BUILD)/flow/erc_slice/synth.v $@ || cp $(ECO_BUILD)/flow/erc_slice/synth.v $@

# Rewritten only when its content changes, since a fresh checkout is newer than the ECO database and
# a date rule would rerun the ECO stage.
$(ECO_SLICE_SDC): FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_SLICE_SDC) flow/sdc/erc_slice_eco.func.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOW_STAMPS)/eco-functional-slice: FORCE
	$(call content_stamp,$(ECO_SLICE_SCRIPTS),THREADS=$(THREADS))

$(FLOW_STAMPS)/eco-final-slice: FORCE
	$(call content_stamp,$(FLOW_SLICE_BACKEND) flow/final.tcl flow/timing_view.tcl flow/gds.py,THREADS=$(THREADS))

$(ECO_SLICE_BUILD)/8_eco.odb: $(FLOW_SLICE_BUILD)/8_eco.odb $(ECO_SLICE_BUILD)/synth.v $(ECO_SLICE_SDC) $(FLOW_STAMPS)/eco-functional-slice
	$(call openroad_stage,flow/eco_functional.tcl,$(ECO_SLICE_BUILD),eco_functional,$(ECO_SLICE_SDC),,,,$(FLOW_SLICE_BUILD)/8_eco.odb,slow fast)

$(ECO_SLICE_BUILD)/erc_slice.gds: $(ECO_SLICE_BUILD)/8_eco.odb $(FLOW_STAMPS)/eco-final-slice
	$(call openroad_stage,flow/final.tcl,$(ECO_SLICE_BUILD),final,$(ECO_SLICE_SDC),,,,,slow)
	$(call openroad_stage,flow/timing_view.tcl,$(ECO_SLICE_BUILD),view_slow,$(ECO_SLICE_SDC),,,,,slow)
	$(call openroad_stage,flow/timing_view.tcl,$(ECO_SLICE_BUILD),view_typical,$(ECO_SLICE_SDC),,,,,typical)
	$(call openroad_stage,flow/timing_view.tcl,$(ECO_SLICE_BUILD),view_fast,$(ECO_SLICE_SDC),,,,,fast)
	$(call klayout_stream,erc_slice,$(ECO_SLICE_BUILD))

eco-slice-route: $(ECO_SLICE_BUILD)/8_eco.odb
eco-final-slice: $(ECO_SLICE_BUILD)/erc_slice.gds

# Cells added, removed, resized or moved against the base, at most 200 for the slice. The fault target
# moves 201 cells of a copy of the ECO's DEF by one site.
ECO_COUNT := $(PYTHON) flow/eco_count.py --base $(FLOW_SLICE_BUILD)/erc_slice.def --limit 200

eco-count-slice: eco-final-slice
	$(ECO_COUNT) --eco $(ECO_SLICE_BUILD)/erc_slice.def

eco-count-slice-fault: eco-final-slice
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && moved < 201 && / PLACED \( / && !/FILLER|TAPCELL/ { \
	    for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; moved++; break } } \
	  { print }' $(ECO_SLICE_BUILD)/erc_slice.def > $(ECO_BUILD)/count_fault.def
	! $(ECO_COUNT) --eco $(ECO_BUILD)/count_fault.def

# The scan shift bench on the ECO's netlist and chain report. It works in build/scan/slice, as the
# base's run does, so the two runs must not overlap.
scan-shift-slice-eco: eco-final-slice
	tests/scan/run.sh slice $(ECO_SLICE_BUILD)/erc_slice.v $(ECO_SLICE_BUILD)/reports/scan_chains_eco.txt

# The ECO revision's sign-off runs the patched testbench, with the five reserve runs and seven of the
# base runs, since sign-off takes at most twelve; make eco-bench runs all seventeen.
signoff-slice-eco-run: eco-final-slice eco-tb
	@mkdir -p build/signoff
	@rm -f build/signoff/erc_slice_eco.status
	$(SIGNOFF) run signoff/erc_slice_eco.toml -j $(THREADS) --out build/signoff/erc_slice_eco; echo $$? > build/signoff/erc_slice_eco.status

signoff-slice-eco: signoff-slice-eco-run
	@status=$$(cat build/signoff/erc_slice_eco.status) && echo "signoff erc_slice_eco: exit status $$status" && test "$$status" = 0

# HAND-OFF VIEWS
# Each revision's views of a level go to build/views/REVISION/LEVEL with a manifest of their
# checksums (doc/integration.rst).
include flow/views.mk

# LANDING CHECKS
# CI_CORES is the core count that the CI steps share (tests/ci_steps.py).
CI_CORES ?= 15

ci:
	$(PYTHON) tests/ci_steps.py --cores $(CI_CORES)

# CHECKS OUTSIDE CI
test: check-model unit unit-top

test-all: test equiv four-state equiv-fault four-state-fault formal-bus-fault check-figures-fault


# LAYOUT PICTURES
# Pictures of the current build; a run's record keeps its own copies under runs/.
.PHONY: pictures
pictures: place-top eco-slice eco-top
	mkdir -p build/pictures
	DB=$(FLOW_SLICE_BUILD)/4_placed.odb PNG=build/pictures/erc_slice_placed.png WIDTH=520 $(OPENROAD) -python -no_init flow/picture.py
	DB=$(FLOW_SLICE_BUILD)/8_eco.odb PNG=build/pictures/erc_slice_routed.png WIDTH=520 $(OPENROAD) -python -no_init flow/picture.py
	DB=$(FLOW_TOP_BUILD)/4_placed.odb PNG=build/pictures/erc_top_placed.png WIDTH=1200 $(OPENROAD) -python -no_init flow/picture.py
	DB=$(FLOW_TOP_BUILD)/8_eco.odb PNG=build/pictures/erc_top_routed.png WIDTH=1200 $(OPENROAD) -python -no_init flow/picture.py
