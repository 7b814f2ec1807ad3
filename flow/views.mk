VIEWS := build/views
ECO_TOP_BUILD := $(FLOW_BUILD)/eco/erc_top
VIEW_SCRIPTS := flow/views.mk flow/view_sdc.tcl flow/view_manifest.py

# VIEW SESSIONS
# One OpenROAD session writes or checks the SDC of one mode at the slow corner.
# $(1) write or check, $(2) revision, $(3) level, $(4) flow folder, $(5) SDC read, $(6) mode, $(7) block views
define view_sdc
	@echo "view_sdc: $(1) $(2)/$(3) $(6)"
	@DESIGN=$(3) OUT_DIR=$(4) SDC=$(5) CORNERS=slow EXTRA_LEFS= EXTRA_LIBS="$(7)" VIEW_STEP=$(1) \
	  VIEW_SDC=$(VIEWS)/$(2)/$(3)/$(3).$(6).sdc VIEW_SLACKS=$(VIEWS)/work/$(2)/$(3)/$(6)_slacks.txt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/view_sdc.tcl > $(VIEWS)/work/$(2)/$(3)/sdc_$(1)_$(6).log 2>&1 \
	  || { tail -n 20 $(VIEWS)/work/$(2)/$(3)/sdc_$(1)_$(6).log; echo "view_sdc: FAILED"; exit 1; }
	@grep "^view sdc:" $(VIEWS)/work/$(2)/$(3)/sdc_$(1)_$(6).log
endef

# VIEW FILES
# $(1) level, $(2) flow folder, $(3) func SDC, $(4) shift SDC
view_files = \
  --file $(1).gds copy $(2)/$(1).gds \
  --file $(1).lef copy $(2)/$(1).lef \
  --file $(1)_slow.lib copy $(2)/$(1)_slow.lib \
  --file $(1)_fast.lib copy $(2)/$(1)_fast.lib \
  --file $(1).v copy $(2)/$(1).v \
  --file $(1)_pg.v copy $(2)/$(1)_pg.v \
  --file $(1)_slow.spef copy $(2)/$(1).spef \
  --file $(1)_fast.spef copy $(2)/$(1).spef \
  --file $(1).func.sdc written $(3) \
  --file $(1).shift.sdc written $(4)

# The kit's extraction rules have a single corner, so both SPEF names carry the same extraction.
view_notes = \
  --note $(1)_slow.spef "one extraction with the kit's rules, which have a single corner; the same file as $(1)_fast.spef" \
  --note $(1)_fast.spef "one extraction with the kit's rules, which have a single corner; the same file as $(1)_slow.spef" \
  --note $(1)_slow.lib "timing model of the extracted layout at SS, functional mode, no driving cell on the clocks" \
  --note $(1)_fast.lib "timing model of the extracted layout at FF, functional mode, no driving cell on the clocks" \
  --note $(1).func.sdc "written by write_sdc from the flow SDC, port references resolved at SS; times in ps, loads in fF" \
  --note $(1).shift.sdc "written by write_sdc from the flow SDC, port references resolved at SS; times in ps, loads in fF"

# One level's views of one revision into build/views/REVISION/LEVEL, with their manifest.
# $(1) revision, $(2) level, $(3) flow folder, $(4) func SDC, $(5) shift SDC, $(6) block views, $(7) target
define write_views
	@rm -rf $(VIEWS)/$(1)/$(2) $(VIEWS)/work/$(1)/$(2)
	@mkdir -p $(VIEWS)/$(1)/$(2) $(VIEWS)/work/$(1)/$(2)
	cp $(addprefix $(3)/$(2),.gds .lef _slow.lib _fast.lib .v _pg.v) $(VIEWS)/$(1)/$(2)/
	cp $(3)/$(2).spef $(VIEWS)/$(1)/$(2)/$(2)_slow.spef
	cp $(3)/$(2).spef $(VIEWS)/$(1)/$(2)/$(2)_fast.spef
	$(call view_sdc,write,$(1),$(2),$(3),$(4),func,$(6))
	$(call view_sdc,write,$(1),$(2),$(3),$(5),shift,$(6))
	$(call view_sdc,check,$(1),$(2),$(3),$(VIEWS)/$(1)/$(2)/$(2).func.sdc,func,$(6))
	$(call view_sdc,check,$(1),$(2),$(3),$(VIEWS)/$(1)/$(2)/$(2).shift.sdc,shift,$(6))
	$(PYTHON) flow/view_manifest.py write --dir $(VIEWS)/$(1)/$(2) --level $(2) --revision $(1) \
	  --made-by "make $(7)" --database $(3)/8_eco.odb $(call view_files,$(2),$(3),$(4),$(5)) $(call view_notes,$(2))
	$(PYTHON) flow/view_manifest.py check --dir $(VIEWS)/$(1)/$(2) $(call view_files,$(2),$(3),$(4),$(5))
endef

$(FLOW_STAMPS)/views: FORCE
	$(call content_stamp,$(VIEW_SCRIPTS) flow/timing_view.tcl $(FLOW_SLICE_SDC) $(FLOW_SLICE_SHIFT_SDC) $(FLOW_TOP_SDC) $(FLOW_TOP_SHIFT_SDC),)

# TOP LIBERTY
# The top's final stage writes no timing model, so each corner gets a session here, with the
# slices' views of the same revision.
# $(1) top flow folder, $(2) slice folder
define top_liberty
$(1)/erc_top_slow.lib: $(1)/erc_top.gds
	$$(call openroad_stage,flow/timing_view.tcl,$(1),view_slow,$(FLOW_TOP_SDC),,,$(2)/erc_slice_slow.lib,,slow)

$(1)/erc_top_fast.lib: $(1)/erc_top.gds
	$$(call openroad_stage,flow/timing_view.tcl,$(1),view_fast,$(FLOW_TOP_SDC),,,,,fast,$(2)/erc_slice_fast.lib)
endef
$(eval $(call top_liberty,$(FLOW_TOP_BUILD),$(FLOW_SLICE_BUILD)))
$(eval $(call top_liberty,$(ECO_TOP_BUILD),$(ECO_SLICE_BUILD)))

# The top's ECO stage has no target yet, so its views stop here with a failure.
$(ECO_TOP_BUILD)/erc_top.gds:
	@echo "erc_top, ECO revision: not built; the top's ECO stage has no make target yet"
	@exit 1

# VIEW FOLDERS
$(VIEWS)/base/erc_slice/manifest.json: $(FLOW_SLICE_BUILD)/erc_slice.gds $(FLOW_STAMPS)/views
	$(call write_views,base,erc_slice,$(FLOW_SLICE_BUILD),$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC),,views-slice)

$(VIEWS)/eco/erc_slice/manifest.json: $(ECO_SLICE_BUILD)/erc_slice.gds $(ECO_SLICE_SDC) $(FLOW_STAMPS)/views
	$(call write_views,eco,erc_slice,$(ECO_SLICE_BUILD),$(ECO_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC),,views-slice-eco)

$(VIEWS)/base/erc_top/manifest.json: $(FLOW_TOP_BUILD)/erc_top.gds $(FLOW_TOP_BUILD)/erc_top_slow.lib \
  $(FLOW_TOP_BUILD)/erc_top_fast.lib $(FLOW_STAMPS)/views
	$(call write_views,base,erc_top,$(FLOW_TOP_BUILD),$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),$(FLOW_SLICE_SLOW),views-top)

$(VIEWS)/eco/erc_top/manifest.json: $(ECO_TOP_BUILD)/erc_top.gds $(ECO_TOP_BUILD)/erc_top_slow.lib \
  $(ECO_TOP_BUILD)/erc_top_fast.lib $(FLOW_STAMPS)/views
	$(call write_views,eco,erc_top,$(ECO_TOP_BUILD),$(FLOW_TOP_SDC),$(FLOW_TOP_SHIFT_SDC),$(ECO_SLICE_BUILD)/erc_slice_slow.lib,views-top-eco)

.PHONY: views views-slice views-slice-eco views-top views-top-eco views-manifest-fault views-sdc-fault
views-slice: $(VIEWS)/base/erc_slice/manifest.json
views-slice-eco: $(VIEWS)/eco/erc_slice/manifest.json
views-top: $(VIEWS)/base/erc_top/manifest.json
views-top-eco: $(VIEWS)/eco/erc_top/manifest.json
views: views-slice views-slice-eco views-top views-top-eco

# FAULTS
# Copies of the slice's base views by hard link, each with one file replaced by a new one, so the
# originals stay as they are. The manifest must refuse a missing LEF, and a fast Liberty view of the
# same size whose nominal voltage reads 0.78 V.
VIEW_FAULT := $(VIEWS)/fault
VIEW_SLICE_FILES := $(call view_files,erc_slice,$(FLOW_SLICE_BUILD),$(FLOW_SLICE_SDC),$(FLOW_SLICE_SHIFT_SDC))

views-manifest-fault: views-slice
	rm -rf $(VIEW_FAULT)/missing $(VIEW_FAULT)/changed
	mkdir -p $(VIEW_FAULT)
	cp -al $(VIEWS)/base/erc_slice $(VIEW_FAULT)/missing
	rm $(VIEW_FAULT)/missing/erc_slice.lef
	! $(PYTHON) flow/view_manifest.py write --dir $(VIEW_FAULT)/missing --level erc_slice --revision base \
	  --made-by "make $@" --database $(FLOW_SLICE_BUILD)/8_eco.odb $(VIEW_SLICE_FILES)
	! $(PYTHON) flow/view_manifest.py check --dir $(VIEW_FAULT)/missing $(VIEW_SLICE_FILES)
	cp -al $(VIEWS)/base/erc_slice $(VIEW_FAULT)/changed
	rm $(VIEW_FAULT)/changed/erc_slice_fast.lib
	sed 's/^\(  nom_voltage *: 0\.7\)7;/\18;/' $(VIEWS)/base/erc_slice/erc_slice_fast.lib > $(VIEW_FAULT)/changed/erc_slice_fast.lib
	! cmp -s $(VIEWS)/base/erc_slice/erc_slice_fast.lib $(VIEW_FAULT)/changed/erc_slice_fast.lib
	test $$(stat -c %s $(VIEWS)/base/erc_slice/erc_slice_fast.lib) = $$(stat -c %s $(VIEW_FAULT)/changed/erc_slice_fast.lib)
	! $(PYTHON) flow/view_manifest.py check --dir $(VIEW_FAULT)/changed $(VIEW_SLICE_FILES)

# The slice's written func SDC without its case analysis on scan_en must not give the flow SDC's slacks.
views-sdc-fault: views-slice
	rm -rf $(VIEW_FAULT)/sdc
	mkdir -p $(VIEW_FAULT)/sdc
	grep -v "^set_case_analysis 0 \[get_ports {scan_en}\]" $(VIEWS)/base/erc_slice/erc_slice.func.sdc > $(VIEW_FAULT)/sdc/erc_slice.func.sdc || true
	! cmp -s $(VIEWS)/base/erc_slice/erc_slice.func.sdc $(VIEW_FAULT)/sdc/erc_slice.func.sdc
	! DESIGN=erc_slice OUT_DIR=$(FLOW_SLICE_BUILD) SDC=$(VIEW_FAULT)/sdc/erc_slice.func.sdc CORNERS=slow EXTRA_LEFS= EXTRA_LIBS= \
	  VIEW_STEP=check VIEW_SLACKS=$(VIEWS)/work/base/erc_slice/func_slacks.txt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/view_sdc.tcl > $(VIEW_FAULT)/sdc/check.log 2>&1
	grep "slacks differ" $(VIEW_FAULT)/sdc/check.log
