THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_SLICE_BUILD := $(FLOW_BUILD)/erc_slice
FLOW_TOP_BUILD := $(FLOW_BUILD)/erc_top

# SOURCES
FLOW_COMMON_RTL := rtl/common/erc_pkg.sv $(filter-out rtl/common/erc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
FLOW_SLICE_RTL ?= $(FLOW_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
FLOW_TOP_RTL ?= $(FLOW_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

FLOW_COMMON := flow/platform.tcl
FLOW_SYNTH_SCRIPTS := $(FLOW_COMMON) flow/synth.tcl flow/abc.script flow/cell_counts.py
FLOW_PNR_SCRIPTS := $(FLOW_COMMON) flow/common.tcl flow/scan.tcl

FLOW_SLICE_SDC ?= flow/sdc/erc_slice.func.sdc
FLOW_SLICE_SHIFT_SDC ?= flow/sdc/erc_slice.shift.sdc
FLOW_TOP_SDC ?= flow/sdc/erc_top.func.sdc
FLOW_TOP_SHIFT_SDC ?= flow/sdc/erc_top.shift.sdc

# Stages follow the content of their checked-in inputs, not their dates, because the checkout is laid
# out afresh while build/ is kept. A stamp holds the hash of the files and settings and is rewritten
# only when the hash changes.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one OpenROAD stage script and keeps its log; the log's tail is shown when it fails.
define openroad_stage
	@mkdir -p $(2)/logs
	@echo "$(3): $(1)"
	@start=$$(date +%s); \
	if DESIGN=$(notdir $(2)) OUT_DIR=$(2) SDC="$(4)" SHIFT_SDC="$(5)" EXTRA_LEFS="$(6)" EXTRA_LIBS="$(7)" STAGE_DB="$(8)" \
	  CORNERS="$(9)" EXTRA_FAST_LIBS="$(10)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2)/logs/$(3).log 2>&1; then \
	  echo "$(3): done in $$(( $$(date +%s) - start )) s with $(THREADS) threads" | tee $(2)/logs/$(3).time; \
	else \
	  tail -n 30 $(2)/logs/$(3).log; echo "$(3): FAILED, see $(2)/logs/$(3).log"; exit 1; \
	fi
endef

define yosys_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(3): $(1)"
	@start=$$(date +%s); \
	if DESIGN=$(notdir $(2)) OUT_DIR=$(2) REPORT_DIR=$(2)/reports RTL_FILES="$(4)" \
	  $(YOSYS) -q -c $(1) -l $(2)/logs/$(3).log > /dev/null 2>&1; then \
	  echo "$(3): done in $$(( $$(date +%s) - start )) s" | tee $(2)/logs/$(3).time; \
	else \
	  tail -n 30 $(2)/logs/$(3).log; echo "$(3): FAILED, see $(2)/logs/$(3).log"; exit 1; \
	fi
endef

# Streams a routed DEF to GDS; the SRAM has no layout in the kit and keeps only its LEF pins.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
define klayout_stream
	@echo "gds: $(1)"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(2)/$(1).def --top $(1) --out $(2)/$(1).gds \
	  --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,--lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef --empty fakeram_256x128 $(3) > $(2)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(2)/logs/gds.log; echo "gds: FAILED"; exit 1; }
	@tail -n 1 $(2)/logs/gds.log
endef

.PHONY: FORCE
FORCE:

# SLICE
$(FLOW_STAMPS)/synth-slice: FORCE
	$(call content_stamp,$(FLOW_SLICE_RTL) $(FLOW_SYNTH_SCRIPTS) flow/erc_slice/settings.tcl,$(FLOW_SLICE_RTL))

$(FLOW_STAMPS)/floorplan-slice: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_slice/settings.tcl flow/erc_slice/floorplan.tcl $(FLOW_SLICE_SDC),THREADS=$(THREADS) SDC=$(FLOW_SLICE_SDC))

$(FLOW_STAMPS)/pdn-slice: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_slice/settings.tcl flow/erc_slice/pdn.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/place-global-slice: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_slice/settings.tcl flow/place_global.tcl flow/check_shift.tcl flow/erc_slice/paths.tcl $(FLOW_SLICE_SDC) $(FLOW_SLICE_SHIFT_SDC),THREADS=$(THREADS) SDC=$(FLOW_SLICE_SDC))

$(FLOW_STAMPS)/place-detail-slice: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_slice/settings.tcl flow/place_detail.tcl flow/erc_slice/paths.tcl $(FLOW_SLICE_SDC) $(FLOW_SLICE_SHIFT_SDC),THREADS=$(THREADS) SDC=$(FLOW_SLICE_SDC))

FLOW_SLICE_BACKEND := $(FLOW_PNR_SCRIPTS) flow/erc_slice/settings.tcl flow/erc_slice/backend.tcl flow/erc_slice/paths.tcl $(FLOW_SLICE_SDC) $(FLOW_SLICE_SHIFT_SDC)

$(FLOW_STAMPS)/cts-slice: FORCE
	$(call content_stamp,$(FLOW_SLICE_BACKEND) flow/cts.tcl flow/scan_restitch.tcl flow/clock_trunk.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/global-route-slice: FORCE
	$(call content_stamp,$(FLOW_SLICE_BACKEND) flow/erc_slice/routing.tcl flow/global_route.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/detail-route-slice: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_slice/settings.tcl flow/erc_slice/routing.tcl flow/detail_route.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/eco-slice: FORCE
	$(call content_stamp,$(FLOW_SLICE_BACKEND) flow/erc_slice/routing.tcl flow/slew_eco.tcl flow/extract.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/final-slice: FORCE
	$(call content_stamp,$(FLOW_SLICE_BACKEND) flow/final.tcl flow/timing_view.tcl flow/gds.py,THREADS=$(THREADS))

$(FLOW_SLICE_BUILD)/synth.v: $(FLOW_STAMPS)/synth-slice
	$(call yosys_stage,flow/synth.tcl,$(FLOW_SLICE_BUILD),synth,$(FLOW_SLICE_RTL))
	@python3 flow/cell_counts.py $(FLOW_SLICE_BUILD)/reports/synth_stat.json erc_slice > $(FLOW_SLICE_BUILD)/reports/cell_counts.txt
	@cat $(FLOW_SLICE_BUILD)/reports/cell_counts.txt

$(FLOW_SLICE_BUILD)/1_floorplan.odb: $(FLOW_SLICE_BUILD)/synth.v $(FLOW_STAMPS)/floorplan-slice
	$(call openroad_stage,flow/erc_slice/floorplan.tcl,$(FLOW_SLICE_BUILD),floorplan,$(FLOW_SLICE_SDC))

$(FLOW_SLICE_BUILD)/2_pdn.odb: $(FLOW_SLICE_BUILD)/1_floorplan.odb $(FLOW_STAMPS)/pdn-slice
	$(call openroad_stage,flow/erc_slice/pdn.tcl,$(FLOW_SLICE_BUILD),pdn,$(FLOW_SLICE_SDC))

$(FLOW_SLICE_BUILD)/3_place_global.odb: $(FLOW_SLICE_BUILD)/2_pdn.odb $(FLOW_STAMPS)/place-global-slice
	$(call openroad_stage,flow/place_global.tcl,$(FLOW_SLICE_BUILD),place_global,$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC))
	$(call openroad_stage,flow/check_shift.tcl,$(FLOW_SLICE_BUILD),check_shift_global,$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC),,,3_place_global.odb)

$(FLOW_SLICE_BUILD)/4_placed.odb: $(FLOW_SLICE_BUILD)/3_place_global.odb $(FLOW_STAMPS)/place-detail-slice
	$(call openroad_stage,flow/place_detail.tcl,$(FLOW_SLICE_BUILD),place_detail,$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC))

$(FLOW_SLICE_BUILD)/5_cts.odb: $(FLOW_SLICE_BUILD)/4_placed.odb $(FLOW_STAMPS)/cts-slice
	$(call openroad_stage,flow/cts.tcl,$(FLOW_SLICE_BUILD),cts,$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC),,,,slow fast)

$(FLOW_SLICE_BUILD)/6_global_route.odb: $(FLOW_SLICE_BUILD)/5_cts.odb $(FLOW_STAMPS)/global-route-slice
	$(call openroad_stage,flow/global_route.tcl,$(FLOW_SLICE_BUILD),global_route,$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC),,,,slow fast)

$(FLOW_SLICE_BUILD)/7_routed.odb: $(FLOW_SLICE_BUILD)/6_global_route.odb $(FLOW_STAMPS)/detail-route-slice
	$(call openroad_stage,flow/detail_route.tcl,$(FLOW_SLICE_BUILD),detail_route,$(FLOW_SLICE_SDC),,,,,slow)

# Slew ECO on the extracted routed database: clock pins over the limit at typical and pins near
# their Liberty limit are mended and rerouted, then the database is filled and extracted again.
$(FLOW_SLICE_BUILD)/8_eco.odb: $(FLOW_SLICE_BUILD)/7_routed.odb $(FLOW_STAMPS)/eco-slice
	$(call openroad_stage,flow/slew_eco.tcl,$(FLOW_SLICE_BUILD),slew_eco,$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC),,,,slow typical fast)

# Hand-off views: netlist, DEF, LEF, SPEF, SDC, a Liberty view per corner (one session each) and GDS.
$(FLOW_SLICE_BUILD)/erc_slice.gds: $(FLOW_SLICE_BUILD)/8_eco.odb $(FLOW_STAMPS)/final-slice
	$(call openroad_stage,flow/final.tcl,$(FLOW_SLICE_BUILD),final,$(FLOW_SLICE_SDC),,,,,slow)
	$(call openroad_stage,flow/timing_view.tcl,$(FLOW_SLICE_BUILD),view_slow,$(FLOW_SLICE_SDC),,,,,slow)
	$(call openroad_stage,flow/timing_view.tcl,$(FLOW_SLICE_BUILD),view_typical,$(FLOW_SLICE_SDC),,,,,typical)
	$(call openroad_stage,flow/timing_view.tcl,$(FLOW_SLICE_BUILD),view_fast,$(FLOW_SLICE_SDC),,,,,fast)
	$(call klayout_stream,erc_slice,$(FLOW_SLICE_BUILD))

$(FLOW_SLICE_BUILD)/erc_slice.lef $(FLOW_SLICE_BUILD)/erc_slice_slow.lib $(FLOW_SLICE_BUILD)/erc_slice_fast.lib: $(FLOW_SLICE_BUILD)/erc_slice.gds

.PHONY: synth-slice floorplan-slice pdn-slice place-global-slice place-detail-slice place-slice cts-slice global-route-slice route-slice eco-slice final-slice
synth-slice: $(FLOW_SLICE_BUILD)/synth.v
floorplan-slice: $(FLOW_SLICE_BUILD)/1_floorplan.odb
pdn-slice: $(FLOW_SLICE_BUILD)/2_pdn.odb
place-global-slice: $(FLOW_SLICE_BUILD)/3_place_global.odb
place-detail-slice: $(FLOW_SLICE_BUILD)/4_placed.odb
place-slice: place-detail-slice
cts-slice: $(FLOW_SLICE_BUILD)/5_cts.odb
global-route-slice: $(FLOW_SLICE_BUILD)/6_global_route.odb
route-slice: $(FLOW_SLICE_BUILD)/7_routed.odb
eco-slice: $(FLOW_SLICE_BUILD)/8_eco.odb
final-slice: $(FLOW_SLICE_BUILD)/erc_slice.gds

# TOP
# The slice's hand-off views enter the top's stamps, so a new slice layout reruns the top.
FLOW_SLICE_LEF := $(FLOW_SLICE_BUILD)/erc_slice.lef
FLOW_SLICE_SLOW := $(FLOW_SLICE_BUILD)/erc_slice_slow.lib
FLOW_SLICE_FAST := $(FLOW_SLICE_BUILD)/erc_slice_fast.lib
FLOW_SLICE_VIEWS := $(FLOW_SLICE_LEF) $(FLOW_SLICE_SLOW) $(FLOW_SLICE_FAST) $(FLOW_SLICE_BUILD)/erc_slice.gds
FLOW_TOP_BACKEND := $(FLOW_PNR_SCRIPTS) flow/erc_top/settings.tcl flow/erc_top/backend.tcl flow/erc_top/paths.tcl $(FLOW_TOP_SDC) $(FLOW_TOP_SHIFT_SDC)

$(FLOW_STAMPS)/synth-top: FORCE
	$(call content_stamp,$(FLOW_TOP_RTL) $(FLOW_SYNTH_SCRIPTS) flow/erc_top/settings.tcl,$(FLOW_TOP_RTL))

$(FLOW_STAMPS)/floorplan-top: $(FLOW_SLICE_BUILD)/erc_slice.gds FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_top/settings.tcl flow/erc_top/floorplan.tcl $(FLOW_TOP_SDC) $(FLOW_SLICE_VIEWS),THREADS=$(THREADS) SDC=$(FLOW_TOP_SDC))

$(FLOW_STAMPS)/pdn-top: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_top/settings.tcl flow/erc_top/pdn.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/place-global-top: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_top/settings.tcl flow/place_global.tcl flow/check_shift.tcl $(FLOW_TOP_SDC) $(FLOW_TOP_SHIFT_SDC),THREADS=$(THREADS) SDC=$(FLOW_TOP_SDC))

$(FLOW_STAMPS)/place-detail-top: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_top/settings.tcl flow/place_detail.tcl $(FLOW_TOP_SDC) $(FLOW_TOP_SHIFT_SDC),THREADS=$(THREADS) SDC=$(FLOW_TOP_SDC))

$(FLOW_STAMPS)/cts-top: FORCE
	$(call content_stamp,$(FLOW_TOP_BACKEND) flow/cts.tcl flow/scan_restitch.tcl flow/clock_trunk.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/global-route-top: FORCE
	$(call content_stamp,$(FLOW_TOP_BACKEND) flow/erc_top/routing.tcl flow/global_route.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/detail-route-top: FORCE
	$(call content_stamp,$(FLOW_PNR_SCRIPTS) flow/erc_top/settings.tcl flow/erc_top/routing.tcl flow/detail_route.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/eco-top: FORCE
	$(call content_stamp,$(FLOW_TOP_BACKEND) flow/erc_top/routing.tcl flow/erc_top/eco.tcl flow/slew_eco.tcl flow/extract.tcl,THREADS=$(THREADS))

$(FLOW_STAMPS)/final-top: FORCE
	$(call content_stamp,$(FLOW_TOP_BACKEND) flow/final.tcl flow/gds.py,THREADS=$(THREADS))

$(FLOW_TOP_BUILD)/synth.v: $(FLOW_STAMPS)/synth-top
	$(call yosys_stage,flow/synth.tcl,$(FLOW_TOP_BUILD),synth,$(FLOW_TOP_RTL))
	@python3 flow/cell_counts.py $(FLOW_TOP_BUILD)/reports/synth_stat.json erc_top > $(FLOW_TOP_BUILD)/reports/cell_counts.txt
	@cat $(FLOW_TOP_BUILD)/reports/cell_counts.txt

# The slice's views count by content, through the stamp; the LEF is only needed first.
$(FLOW_TOP_BUILD)/1_floorplan.odb: $(FLOW_TOP_BUILD)/synth.v $(FLOW_STAMPS)/floorplan-top | $(FLOW_SLICE_BUILD)/erc_slice.lef
	$(call openroad_stage,flow/erc_top/floorplan.tcl,$(FLOW_TOP_BUILD),floorplan,$(FLOW_TOP_SDC),,$(FLOW_SLICE_BUILD)/erc_slice.lef,$(FLOW_SLICE_BUILD)/erc_slice_slow.lib)

$(FLOW_TOP_BUILD)/2_pdn.odb: $(FLOW_TOP_BUILD)/1_floorplan.odb $(FLOW_STAMPS)/pdn-top
	$(call openroad_stage,flow/erc_top/pdn.tcl,$(FLOW_TOP_BUILD),pdn,$(FLOW_TOP_SDC),,,$(FLOW_SLICE_BUILD)/erc_slice_slow.lib)

$(FLOW_TOP_BUILD)/3_place_global.odb: $(FLOW_TOP_BUILD)/2_pdn.odb $(FLOW_STAMPS)/place-global-top
	$(call openroad_stage,flow/place_global.tcl,$(FLOW_TOP_BUILD),place_global,$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),,$(FLOW_SLICE_BUILD)/erc_slice_slow.lib)
	$(call openroad_stage,flow/check_shift.tcl,$(FLOW_TOP_BUILD),check_shift_global,$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),,$(FLOW_SLICE_BUILD)/erc_slice_slow.lib,3_place_global.odb)

$(FLOW_TOP_BUILD)/4_placed.odb: $(FLOW_TOP_BUILD)/3_place_global.odb $(FLOW_STAMPS)/place-detail-top
	$(call openroad_stage,flow/place_detail.tcl,$(FLOW_TOP_BUILD),place_detail,$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),,$(FLOW_SLICE_BUILD)/erc_slice_slow.lib)

$(FLOW_TOP_BUILD)/5_cts.odb: $(FLOW_TOP_BUILD)/4_placed.odb $(FLOW_STAMPS)/cts-top
	$(call openroad_stage,flow/cts.tcl,$(FLOW_TOP_BUILD),cts,$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),,$(FLOW_SLICE_SLOW),,slow fast,$(FLOW_SLICE_FAST))

$(FLOW_TOP_BUILD)/6_global_route.odb: $(FLOW_TOP_BUILD)/5_cts.odb $(FLOW_STAMPS)/global-route-top
	$(call openroad_stage,flow/global_route.tcl,$(FLOW_TOP_BUILD),global_route,$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),,$(FLOW_SLICE_SLOW),,slow fast,$(FLOW_SLICE_FAST))

$(FLOW_TOP_BUILD)/7_routed.odb: $(FLOW_TOP_BUILD)/6_global_route.odb $(FLOW_STAMPS)/detail-route-top
	$(call openroad_stage,flow/detail_route.tcl,$(FLOW_TOP_BUILD),detail_route,$(FLOW_TOP_SDC),,,$(FLOW_SLICE_SLOW),,slow)

# The slice's slew ECO serves the top too: r22's top, which had only fill after routing, left 358 data
# slews, 105 clock pins over 60 ps and -50 ps of hold at the fast corner to sign-off. The top's
# typical corner reads the slice's slow view (the flow's corners take a block's views as slow and fast).
# Until the top's timing closes, the misses of its last ECO round go to sign-off (flow/erc_top/eco.tcl).
$(FLOW_TOP_BUILD)/8_eco.odb: $(FLOW_TOP_BUILD)/7_routed.odb $(FLOW_STAMPS)/eco-top
	$(call openroad_stage,flow/slew_eco.tcl,$(FLOW_TOP_BUILD),slew_eco,$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),,$(FLOW_SLICE_SLOW),,slow typical fast,$(FLOW_SLICE_FAST))

$(FLOW_TOP_BUILD)/erc_top.gds: $(FLOW_TOP_BUILD)/8_eco.odb $(FLOW_STAMPS)/final-top
	$(call openroad_stage,flow/final.tcl,$(FLOW_TOP_BUILD),final,$(FLOW_TOP_SDC),,$(FLOW_SLICE_LEF),$(FLOW_SLICE_SLOW),,slow)
	$(call klayout_stream,erc_top,$(FLOW_TOP_BUILD),--lef $(FLOW_SLICE_LEF) --block erc_slice=$(FLOW_SLICE_BUILD)/erc_slice.gds)

# Bump positions for the top's IR drop, committed as signoff/erc_top.power.toml.
.PHONY: bumps-top
bumps-top: $(FLOW_TOP_BUILD)/2_pdn.odb
	DESIGN=erc_top OUT_DIR=$(FLOW_TOP_BUILD) EXTRA_LEFS= EXTRA_LIBS=$(FLOW_SLICE_SLOW) BUMPS_TOML=signoff/erc_top.power.toml \
	  $(OPENROAD) -no_init -no_splash -exit flow/bumps.tcl

.PHONY: synth-top floorplan-top pdn-top place-global-top place-detail-top place-top cts-top global-route-top route-top eco-top final-top
synth-top: $(FLOW_TOP_BUILD)/synth.v
floorplan-top: $(FLOW_TOP_BUILD)/1_floorplan.odb
pdn-top: $(FLOW_TOP_BUILD)/2_pdn.odb
place-global-top: $(FLOW_TOP_BUILD)/3_place_global.odb
place-detail-top: $(FLOW_TOP_BUILD)/4_placed.odb
place-top: place-detail-top
cts-top: $(FLOW_TOP_BUILD)/5_cts.odb
global-route-top: $(FLOW_TOP_BUILD)/6_global_route.odb
route-top: $(FLOW_TOP_BUILD)/7_routed.odb
eco-top: $(FLOW_TOP_BUILD)/8_eco.odb
final-top: $(FLOW_TOP_BUILD)/erc_top.gds

# Hold cells by place, after the global route's repair and after the ECO
.PHONY: hold-report-top
hold-report-top: $(FLOW_TOP_BUILD)/6_global_route.odb
	DB=$(FLOW_TOP_BUILD)/6_global_route.odb REPORT=$(FLOW_TOP_BUILD)/reports/hold_cells_global_route.txt \
	  $(OPENROAD) -python -no_init -no_splash -exit flow/hold_report.py
	@if [ -f $(FLOW_TOP_BUILD)/8_eco.odb ]; then DB=$(FLOW_TOP_BUILD)/8_eco.odb REPORT=$(FLOW_TOP_BUILD)/reports/hold_cells_eco.txt \
	  $(OPENROAD) -python -no_init -no_splash -exit flow/hold_report.py; fi

# CHECKS
PLAN_PENDING ?=

.PHONY: check-plan-slice check-plan-top flow-faults-slice
check-plan-slice: $(FLOW_SLICE_BUILD)/4_placed.odb
	@DESIGN=erc_slice OUT_DIR=$(FLOW_SLICE_BUILD) PLAN_PENDING="$(PLAN_PENDING)" EXTRA_LEFS= EXTRA_LIBS= \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check_plan.tcl

check-plan-top: $(FLOW_TOP_BUILD)/4_placed.odb
	@DESIGN=erc_top OUT_DIR=$(FLOW_TOP_BUILD) PLAN_PENDING="$(PLAN_PENDING)" EXTRA_LEFS= EXTRA_LIBS=$(FLOW_SLICE_BUILD)/erc_slice_slow.lib \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check_plan.tcl

flow-faults-slice: $(FLOW_SLICE_BUILD)/4_placed.odb
	@THREADS=$(THREADS) OPENROAD=$(OPENROAD) bash flow/faults.sh

# The landing checks run the slice through global placement.
.PHONY: flow-ci
flow-ci: place-global-slice
