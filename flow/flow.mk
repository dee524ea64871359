# ----------------------------------------------------------------------
# flow.mk    Flow stages from synthesis to GDS
# ----------------------------------------------------------------------

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/prax/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/prax/base
FLOW_THREADS ?= 12

include flow/dont_use.mk

# Under make -j, ORFS would start the steps named on one command line
# together, so its make is held to one step at a time
ORFS = $(MAKE) --no-print-directory --eval=.NOTPARALLEL: -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

ORFS_BACKEND = $(MAKE) --no-print-directory --eval=.NOTPARALLEL: -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS='$(BACKEND_DONT_USE)'

OPENROAD_BATCH = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

FLOW_RTL         := $(wildcard rtl/*.v)
FLOW_CONSTRAINTS := constraints/prax_flow.sdc constraints/prax_func.sdc

# Vt mix of a stage's database, failing above the SLVT cap
define vt_mix
	VT_MIX_DB=$(FLOW_RESULTS)/$(1).odb VT_MIX_REPORT=$(FLOW_REPORTS)/vt_mix_$(1).txt \
	    $(OPENROAD_BATCH) scripts/vt_mix.tcl
endef

# Functional setup at the slow corner and the worst paths
define timing_report
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(1) TIMING_STAGE=$(1)
endef

.PHONY: synth floorplan place-global place-detailed place cts grt route final gds \
        early reset-hold reset-hold-bad check-floorplan check-floorplan-bad FORCE

# Every checkout is laid anew, so file dates say nothing. A stage's stamp
# holds the hash of its input files and settings and is rewritten only
# when that changes, and the stage depends on the stamp. The sign-off
# lanes check the stamps side by side, so each shell writes its own copy.
FLOW_STAMPS = $(FLOW_WORK)/stamps

define stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); $(if $(3),echo '$(3)';) } > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FORCE:

synth:          $(FLOW_RESULTS)/1_synth.odb
floorplan:      $(FLOW_RESULTS)/2_floorplan.odb
place-global:   $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_REPORTS)/timing_3_3_place_gp.txt
place-detailed: $(FLOW_RESULTS)/3_place.odb
place:          place-detailed
cts:            $(FLOW_RESULTS)/4_cts.odb
grt:            $(FLOW_RESULTS)/5_1_grt.odb
route:          $(FLOW_RESULTS)/5_route.odb
final:          $(FLOW_RESULTS)/6_final.odb
gds:            $(FLOW_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(eval $(call stamp,synth,$(FLOW_RTL) $(FLOW_CONSTRAINTS) flow/config.mk flow/check_sdc.tcl,$(FLOW_DONT_USE)))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call vt_mix,1_synth)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/scan_swap.tcl))

# ORFS's metrics after the floorplan and global placement are read by
# nothing, and the project's own timing report follows global placement,
# so both are skipped (about 40 s each)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan SKIP_REPORT_METRICS=1

$(eval $(call stamp,macros,flow/macros.tcl))

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/macros.sha
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(eval $(call stamp,grid,flow/pdn.tcl flow/pins.tcl))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/grid.sha
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call vt_mix,2_floorplan)

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(eval $(call stamp,global,flow/post_global_place.tcl flow/scan_stitch.tcl flow/check_placed.tcl))

# The pins are placed with the grid, so the stock steps that place cells
# without pins and then the pins only load the kit and copy the floorplan
# (3_1_place_gp_skip_io, 3_2_place_iop). The copy is made here instead.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/global.sha
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp SKIP_REPORT_METRICS=1
	$(call vt_mix,3_3_place_gp)

# Apart from the database, so that it runs beside the checks in CI
$(FLOW_REPORTS)/timing_3_3_place_gp.txt: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call timing_report,3_3_place_gp)

$(eval $(call stamp,detailed,flow/resize_pre.tcl flow/place_repair.tcl))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_REPORTS)/timing_3_3_place_gp.txt \
                             $(FLOW_STAMPS)/detailed.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call vt_mix,3_place)
	$(call timing_report,3_place)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

$(eval $(call stamp,cts,flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl,$(BACKEND_DONT_USE)))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS_BACKEND) do-4_1_cts do-4_cts
	$(call vt_mix,4_cts)
	$(call timing_report,4_cts)

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The repair after global routing keeps slews 35% inside the limit. Scan
# enable nets that passed it read up to 27% above the limit once routed
# and extracted at SS (run P6).
GRT_SLEW_MARGIN = 35

$(eval $(call stamp,grt,flow/backend.mk flow/global_route.tcl flow/grt_post.tcl,SLEW_MARGIN=$(GRT_SLEW_MARGIN)))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS_BACKEND) do-5_1_grt SLEW_MARGIN=$(GRT_SLEW_MARGIN)
	$(call vt_mix,5_1_grt)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call vt_mix,5_route)

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# The ECO extracts the routed database in a session of its own and
# repairs by threshold voltage what the routed parasitics still break,
# or keeps the database when nothing is broken
$(eval $(call stamp,final,flow/backend.mk flow/layer_rc.tcl flow/eco_extract.tcl flow/eco.tcl $(FLOW_CONSTRAINTS)))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sha
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ORFS_BACKEND) do-6_final.sdc do-6_report
	$(call vt_mix,6_final)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_BACKEND) do-gds

# ----------------------------------------------------------------------
# Vt recovery ECO
# ----------------------------------------------------------------------

# The ECO starts from the closed database and its extraction in
# VT_START, which another run's results folder may stand in for, and
# writes the variant vt beside base
VT_START        ?= $(FLOW_RESULTS)
VT_RESULTS       = $(FLOW_WORK)/results/asap7/prax/vt
VT_REPORTS       = $(FLOW_WORK)/reports/asap7/prax/vt
VT_SETUP_MARGIN  = 10
VT_HOLD_MARGIN   = 5
VT_RVT_FLOOR     = 30

ORFS_VT = VT_START_DIR=$(abspath $(VT_START)) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
    $(ORFS_BACKEND) FLOW_VARIANT=vt

.PHONY: vt vt-gds vt-mix vt-mix-bad

vt:     $(VT_RESULTS)/6_final.odb
vt-gds: $(VT_RESULTS)/6_final.gds

$(eval $(call stamp,vt,eco/vt_recovery.tcl eco/vt_mixer.tcl eco/vt_shift.tcl,$(abspath $(VT_START)) $(VT_SETUP_MARGIN) $(VT_HOLD_MARGIN)))

$(VT_RESULTS)/6_final.odb: $(abspath $(VT_START))/6_final.odb $(FLOW_STAMPS)/vt.sha
	$(ORFS_VT) run RUN_SCRIPT=$(CURDIR)/eco/vt_recovery.tcl RUN_LOG_NAME_STEM=vt_recovery
	VT_DB=$(abspath $(VT_START))/6_final.odb VT_FIGURES=$(VT_REPORTS)/vt_shift_before.txt \
	    $(ORFS_VT) run RUN_SCRIPT=$(CURDIR)/eco/vt_shift.tcl RUN_LOG_NAME_STEM=vt_shift_before
	VT_DB=$(VT_RESULTS)/6_final.odb VT_FIGURES=$(VT_REPORTS)/vt_shift_after.txt VT_BASELINE=$(VT_REPORTS)/vt_shift_before.txt \
	    $(ORFS_VT) run RUN_SCRIPT=$(CURDIR)/eco/vt_shift.tcl RUN_LOG_NAME_STEM=vt_shift_after \
	    || { rm -f $@; false; }
	cat $(VT_REPORTS)/vt_recovery.txt $(VT_REPORTS)/vt_shift_before.txt $(VT_REPORTS)/vt_shift_after.txt \
	    > $(VT_REPORTS)/vt_report.txt

$(VT_RESULTS)/6_final.gds: $(VT_RESULTS)/6_final.odb
	$(ORFS_VT) do-gds

vt-mix: vt
	VT_MIX_DB=$(VT_RESULTS)/6_final.odb VT_MIX_REPORT=$(VT_REPORTS)/vt_mix_6_final.txt \
	    VT_MIX_RVT_FLOOR=$(VT_RVT_FLOOR) $(OPENROAD_BATCH) scripts/vt_mix.tcl

# A copy of the ECO database with its RVT cells moved to LVT must fail
# the same count
vt-mix-bad: vt
	mkdir -p $(FLOW_WORK)/vt_mix_bad
	ECO_DB=$(VT_RESULTS)/6_final.odb DAMAGED_DB=$(FLOW_WORK)/vt_mix_bad/damaged.odb \
	    $(OPENROAD_BATCH) tests/cases/vt_mix_bad/damage.tcl
	rm -f $(FLOW_WORK)/vt_mix_bad/vt_mix.txt
	! VT_MIX_DB=$(FLOW_WORK)/vt_mix_bad/damaged.odb VT_MIX_REPORT=$(FLOW_WORK)/vt_mix_bad/vt_mix.txt \
	    VT_MIX_RVT_FLOOR=$(VT_RVT_FLOOR) $(OPENROAD_BATCH) scripts/vt_mix.tcl
	grep '^FAIL: RVT' $(FLOW_WORK)/vt_mix_bad/vt_mix.txt

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Every view comes from the ECO database and is written again on each
# call, since file dates say nothing here. The kit and sign-off have one
# RC set, so one SPEF serves every corner. VIEWS_RESULTS may name a copy
# of another run's ECO results. An empty VIEWS_SPEF estimates the
# parasitics from the placement, for a database before routing.
VIEWS_RESULTS ?= $(VT_RESULTS)
VIEWS_DB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF    ?= $(VIEWS_RESULTS)/6_final.spef
FLOW_VIEWS     = $(FLOW_WORK)/views
VIEWS_WORK     = $(FLOW_WORK)/views_work
VIEW_MODES     = func shift
VIEW_CORNERS   = slow typical fast

# Sign-off times each mode at SS, TT and FF, one session each. SS and FF
# bound every slack, so the budgets are resolved there in the same way,
# and the read-back is held to sign-off's report there.
SIGNOFF_CORNERS   = slow fast
VIEWS_REPORT     ?= $(SIGNOFF_VT_OUT)/report.json
VIEWS_TOLERANCE   = 0.5

ORFS_VIEWS = $(ORFS_VT) VIEWS_DIR=$(FLOW_VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
    VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF))) \
    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# Netlist, SPEF and SDC of each mode at each corner against sign-off's
# report, every session run before the verdict
define read_back
	@status=0; for mode in $(VIEW_MODES); do for corner in $(SIGNOFF_CORNERS); do \
	    rm -f $(VIEWS_WORK)/read_back_$${mode}_$$corner.txt; \
	    $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist_$${mode}_$$corner \
	        VIEWS_MODE=$$mode CORNERS=$$corner VIEWS_SDC_FILE=$(FLOW_VIEWS)/prax_$$mode.sdc \
	        VIEWS_LEF_PINS=$(VIEWS_WORK)/lef_pins.txt VIEWS_REPORT=$(abspath $(VIEWS_REPORT)) \
	        VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_READ_BACK=$(VIEWS_WORK)/read_back_$${mode}_$$corner.txt \
	        > /dev/null || status=1; \
	    cat $(VIEWS_WORK)/read_back_$${mode}_$$corner.txt 2> /dev/null || { echo "FAIL  $$mode $$corner: no figures"; status=1; }; \
	done; done; exit $$status
endef

.PHONY: views views-read-back liberty lef-bad gds-check gds-bad sdc-bad pin-table model-check model-bad

views: $(FLOW_VIEWS)/prax.lef liberty $(FLOW_VIEWS)/prax.v $(FLOW_VIEWS)/prax.spef \
       $(VIEW_MODES:%=$(FLOW_VIEWS)/prax_%.sdc) lef-bad gds-check gds-bad sdc-bad model-check model-bad
	$(PYTHON) scripts/check_lef.py $(FLOW_VIEWS)/prax.lef
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_macro.tcl RUN_LOG_NAME_STEM=views_macro
	$(read_back)

# The views as they stand, against the report
views-read-back:
	$(read_back)

$(FLOW_VIEWS)/prax.v: $(VT_RESULTS)/6_final.odb FORCE
	mkdir -p $(@D)
	cp $(VT_RESULTS)/6_final.v $@

$(FLOW_VIEWS)/prax.spef: $(VT_RESULTS)/6_final.odb FORCE
	mkdir -p $(@D)
	cp $(VT_RESULTS)/6_final.spef $@

# Sign-off's register, the port paths' distance from the worst slack and
# every register's arrival at each corner, from which the writer names
# one register for each budget
$(FLOW_VIEWS)/prax_%.sdc: constraints/prax_%.sdc $(VT_RESULTS)/6_final.odb FORCE
	mkdir -p $(@D) $(VIEWS_WORK)
	for corner in $(SIGNOFF_CORNERS); do \
	    $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_budgets.tcl RUN_LOG_NAME_STEM=views_budgets_$*_$$corner \
	        VIEWS_MODE=$* CORNERS=$$corner VIEWS_BUDGETS=$(VIEWS_WORK)/$*_$${corner}_budgets.txt \
	        VIEWS_ARRIVALS=$(VIEWS_WORK)/$*_$${corner}_arrivals.txt || exit 1; \
	done
	VIEWS_SOURCE=$< VIEWS_MODE=$* VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNERS='$(SIGNOFF_CORNERS)' \
	    VIEWS_SDC_OUT=$@ $(OPENROAD_BATCH) flow/views_sdc.tcl

# The stream-out draws the die area as the bounding box and the notch's
# placement blockage on a layer of its own, so the hand-off copy takes
# the L as its boundary and leaves the blockage out
$(FLOW_VIEWS)/prax.gds: $(VT_RESULTS)/6_final.gds FORCE
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $< $@

# OpenROAD's abstract covers the whole box on every occupied layer, so it
# is cut to the L
$(FLOW_VIEWS)/prax.lef: $(VIEWS_DB) FORCE
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_RAW_LEF=$(VIEWS_WORK)/prax_raw.lef \
	    $(OPENROAD_BATCH) flow/views_lef.tcl
	$(PYTHON) scripts/abstract_lef.py $(VIEWS_WORK)/prax_raw.lef $@

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

liberty: $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/prax_$(corner).lib $(FLOW_VIEWS)/prax_$(corner)_min.lib)

# write_timing_model counts the clock port's driving cell into every arc,
# so the models are written from a copy of each mode's constraints
# without it. Each input net keeps the slews, delays and loads that it
# had with the driver instead, taken at each corner in a session of its
# own. The copy has no output load either, since the model adds the load
# through its tables, and a load set after the SPEF is read would time
# the nets with the earlier one.
$(VIEWS_WORK)/prax_%_model.sdc: constraints/prax_%.sdc FORCE
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -q '^set_load' $<
	{ echo '# Generated from $< by flow/flow.mk, without set_driving_cell and set_load'; \
	  sed '/^set_driving_cell/d; /^set_load/d' $<; } > $@

$(VIEWS_WORK)/prax_driver.sdc: constraints/prax_func.sdc constraints/prax_shift.sdc FORCE
	mkdir -p $(@D)
	grep '^set_driving_cell' constraints/prax_func.sdc > $@.lines
	grep '^set_driving_cell' constraints/prax_shift.sdc | cmp -s - $@.lines
	{ echo '# Generated from constraints/prax_func.sdc by flow/flow.mk, its set_driving_cell alone'; \
	  cat $@.lines; } > $@
	rm $@.lines

$(VIEWS_WORK)/prax_%_slews.sdc: $(VIEWS_DB) $(VIEWS_WORK)/prax_driver.sdc FORCE
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_slews.tcl RUN_LOG_NAME_STEM=views_slews_$* \
	    CORNERS=$* VIEWS_DRIVER=$(VIEWS_WORK)/prax_driver.sdc VIEWS_SLEWS=$@ \
	    VIEWS_LOADS=$(VIEWS_WORK)/prax_$*_loads.txt
	test -s $(VIEWS_WORK)/prax_$*_loads.txt

# One session for each mode and corner. With several corners loaded the
# fast view takes the slow clock-to-output delays and hides hold misses
# at the top level. Each session writes a late and an early model, and
# the earliest and latest arrival at each output.
define view_model
$(VIEWS_WORK)/prax_$(1)_$(2)_late.lib: $(VIEWS_DB) $(VIEWS_WORK)/prax_$(1)_model.sdc $(VIEWS_WORK)/prax_$(2)_slews.sdc FORCE
	$$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(2) \
	    CORNERS=$(2) VIEWS_MODE=$(1) VIEWS_SDC=$(VIEWS_WORK)/prax_$(1)_model.sdc \
	    VIEWS_SLEWS=$(VIEWS_WORK)/prax_$(2)_slews.sdc
	test -s $(VIEWS_WORK)/prax_$(1)_$(2)_early.lib
	test -s $(VIEWS_WORK)/prax_$(1)_$(2)_early.arrivals
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Both modes in one view for each corner, whose mode test_mode selects,
# and a minimum view of the same corner with the early clock-to-output
# delays. Each input pin gets its least and most load as a range.
$(FLOW_VIEWS)/prax_%.lib: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/prax_$(mode)_%_late.lib) scripts/liberty_views.py
	mkdir -p $(@D)
	$(PYTHON) scripts/liberty_views.py --corner $* --max $@ --min $(FLOW_VIEWS)/prax_$*_min.lib \
	    --loads $(VIEWS_WORK)/prax_$*_loads.txt \
	    $(foreach mode,$(VIEW_MODES),--model $(mode) $(foreach file,late.lib early.lib early.arrivals,$(VIEWS_WORK)/prax_$(mode)_$*_$(file)))

$(FLOW_VIEWS)/prax_%_min.lib: $(FLOW_VIEWS)/prax_%.lib ;

# ----------------------------------------------------------------------
# Timing view check
# ----------------------------------------------------------------------

# Each listed port's setup, hold and clock-to-output arcs through the
# views under a test top, against the same paths in the flat block with
# its own constraints, one session for each mode, corner and side. The
# tolerance covers the boundary alone: the top's driver sees each input
# net as the pin's capacitance where sign-off sees an RC net, and the
# output tables are interpolated and looked up at the top's load without
# the block's own wire on the output net.
MODEL_CHECK     = $(FLOW_WORK)/model_check
MODEL_TOP       = tests/cases/model_top
MODEL_PAIRS     = $(MODEL_TOP)/pairs.txt
MODEL_TOLERANCE = 5

ORFS_MODEL = $(ORFS_VIEWS) MODEL_PAIRS=$(CURDIR)/$(MODEL_PAIRS) MODEL_TOP=$(CURDIR)/$(MODEL_TOP) \
    MODEL_LEF=$(FLOW_VIEWS)/prax.lef

define model_arcs
$(MODEL_CHECK)/block_$(1)_$(2).txt: $(VIEWS_DB) $(MODEL_PAIRS) FORCE
	mkdir -p $$(@D)
	rm -f $$@
	$$(ORFS_MODEL) run RUN_SCRIPT=$(CURDIR)/flow/model_block.tcl RUN_LOG_NAME_STEM=model_block_$(1)_$(2) \
	    CORNERS=$(2) VIEWS_MODE=$(1) MODEL_ARCS=$$@

$(MODEL_CHECK)/model_$(1)_$(2).txt: $(FLOW_VIEWS)/prax_$(2).lib $(FLOW_VIEWS)/prax.lef $(MODEL_PAIRS) FORCE
	mkdir -p $$(@D)
	rm -f $$@
	$$(ORFS_MODEL) run RUN_SCRIPT=$(CURDIR)/flow/model_top.tcl RUN_LOG_NAME_STEM=model_top_$(1)_$(2) \
	    CORNERS=$(2) VIEWS_MODE=$(1) MODEL_ARCS=$$@ \
	    MODEL_LIB=$(FLOW_VIEWS)/prax_$(2).lib MODEL_LIB_MIN=$(FLOW_VIEWS)/prax_$(2)_min.lib
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_arcs,$(mode),$(corner)))))

MODEL_ARCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(MODEL_CHECK)/block_$(mode)_$(corner).txt $(MODEL_CHECK)/model_$(mode)_$(corner).txt))

model-check: $(MODEL_ARCS)
	$(PYTHON) scripts/check_model.py --pairs $(MODEL_PAIRS) --tolerance $(MODEL_TOLERANCE) \
	    --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --block $(MODEL_CHECK)/block_MODE_CORNER.txt --model $(MODEL_CHECK)/model_MODE_CORNER.txt \
	    > $(MODEL_CHECK)/check.txt; status=$$?; cat $(MODEL_CHECK)/check.txt; exit $$status

# A model written as before, without the derate, must fail the check
model-bad: $(MODEL_CHECK)/block_func_slow.txt $(FLOW_VIEWS)/prax.lef $(VIEWS_WORK)/prax_func_model.sdc
	mkdir -p $(FLOW_WORK)/model_bad
	rm -f $(FLOW_WORK)/model_bad/*
	$(ORFS_MODEL) run RUN_SCRIPT=$(CURDIR)/tests/cases/model_bad/damage.tcl RUN_LOG_NAME_STEM=model_bad \
	    CORNERS=slow VIEWS_MODE=func VIEWS_SDC=$(VIEWS_WORK)/prax_func_model.sdc \
	    DAMAGED_LIB=$(FLOW_WORK)/model_bad/prax_slow.lib
	$(ORFS_MODEL) run RUN_SCRIPT=$(CURDIR)/flow/model_top.tcl RUN_LOG_NAME_STEM=model_bad_top \
	    CORNERS=slow VIEWS_MODE=func MODEL_ARCS=$(FLOW_WORK)/model_bad/model_func_slow.txt \
	    MODEL_LIB=$(FLOW_WORK)/model_bad/prax_slow.lib MODEL_LIB_MIN=$(FLOW_WORK)/model_bad/prax_slow.lib
	! $(PYTHON) scripts/check_model.py --pairs $(MODEL_PAIRS) --tolerance $(MODEL_TOLERANCE) \
	    --modes func --corners slow \
	    --block $(MODEL_CHECK)/block_MODE_CORNER.txt --model $(FLOW_WORK)/model_bad/model_MODE_CORNER.txt \
	    > $(FLOW_WORK)/model_bad/check.txt
	cat $(FLOW_WORK)/model_bad/check.txt
	grep -q '^FAIL func slow .* apart$$' $(FLOW_WORK)/model_bad/check.txt

# A copy with a pin and an obstruction in the notch and an M2 footprint
# short of the L must fail the LEF check on all three
lef-bad: $(FLOW_VIEWS)/prax.lef
	mkdir -p $(FLOW_WORK)/lef_bad
	$(PYTHON) tests/cases/lef_bad/damage.py $< $(FLOW_WORK)/lef_bad/damaged.lef
	! $(PYTHON) scripts/check_lef.py $(FLOW_WORK)/lef_bad/damaged.lef > $(FLOW_WORK)/lef_bad/check.txt
	cat $(FLOW_WORK)/lef_bad/check.txt
	grep -q '^FAIL notch .* pin fft_valid ' $(FLOW_WORK)/lef_bad/check.txt
	grep -q '^FAIL notch .* obstruction on M4 ' $(FLOW_WORK)/lef_bad/check.txt
	grep -q '^FAIL footprint .* M2 covers ' $(FLOW_WORK)/lef_bad/check.txt

# Every shape of the flattened GDS lies in the L, and its M9 straps are
# the LEF's supply pins
gds-check: $(FLOW_VIEWS)/prax.gds $(FLOW_VIEWS)/prax.lef
	$(KLAYOUT_PYTHON) scripts/check_gds.py $(FLOW_VIEWS)/prax.gds $(FLOW_VIEWS)/prax.lef

# A copy with one M9 strap 9 nm past the north edge and a square in the
# notch must fail the GDS check on both
gds-bad: $(FLOW_VIEWS)/prax.gds $(FLOW_VIEWS)/prax.lef
	mkdir -p $(FLOW_WORK)/gds_bad
	$(KLAYOUT_PYTHON) tests/cases/gds_bad/damage.py $< $(FLOW_WORK)/gds_bad/damaged.gds
	! $(KLAYOUT_PYTHON) scripts/check_gds.py $(FLOW_WORK)/gds_bad/damaged.gds $(FLOW_VIEWS)/prax.lef \
	    > $(FLOW_WORK)/gds_bad/check.txt
	cat $(FLOW_WORK)/gds_bad/check.txt
	grep -q '^FAIL outline .* M9 [0-9/]* (.* 170.1 .* 170.109) ' $(FLOW_WORK)/gds_bad/check.txt
	grep -q '^FAIL supply .* M9 [0-9/]* (.* 170.1 .* 170.109) is not a LEF' $(FLOW_WORK)/gds_bad/check.txt
	grep -q '^FAIL notch .* M3 [0-9/]* ' $(FLOW_WORK)/gds_bad/check.txt

# A copy of the func constraints whose core_clk budgets count from the
# register that the clock reaches first must fail the read-back on hold,
# and source constraints with Tcl in them must stop the SDC writer
sdc-bad: $(FLOW_VIEWS)/prax_func.sdc $(FLOW_VIEWS)/prax.v $(FLOW_VIEWS)/prax.spef
	mkdir -p $(FLOW_WORK)/sdc_bad
	rm -f $(FLOW_WORK)/sdc_bad/*
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/tests/cases/sdc_bad/damage.tcl RUN_LOG_NAME_STEM=sdc_bad_damage \
	    CORNERS=fast SDC_SOURCE=$< DAMAGED_SDC=$(FLOW_WORK)/sdc_bad/prax_func.sdc
	! $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=sdc_bad_read_back \
	    VIEWS_MODE=func CORNERS=fast VIEWS_SDC_FILE=$(FLOW_WORK)/sdc_bad/prax_func.sdc \
	    VIEWS_REPORT=$(abspath $(VIEWS_REPORT)) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	    VIEWS_READ_BACK=$(FLOW_WORK)/sdc_bad/read_back.txt > /dev/null
	cat $(FLOW_WORK)/sdc_bad/read_back.txt
	grep -q '^FAIL  func  FF hold ' $(FLOW_WORK)/sdc_bad/read_back.txt
	cat constraints/prax_func.sdc tests/cases/sdc_bad/tcl_lines.sdc > $(FLOW_WORK)/sdc_bad/tcl_source.sdc
	! VIEWS_SOURCE=$(FLOW_WORK)/sdc_bad/tcl_source.sdc VIEWS_MODE=func VIEWS_WORK=$(VIEWS_WORK) \
	    VIEWS_CORNERS='$(SIGNOFF_CORNERS)' VIEWS_SDC_OUT=$(FLOW_WORK)/sdc_bad/tcl_source_plain.sdc \
	    $(OPENROAD_BATCH) flow/views_sdc.tcl > $(FLOW_WORK)/sdc_bad/writer.txt 2>&1
	cat $(FLOW_WORK)/sdc_bad/writer.txt
	grep -q 'is no plain SDC: invalid command name "expr"' $(FLOW_WORK)/sdc_bad/writer.txt
	test ! -e $(FLOW_WORK)/sdc_bad/tcl_source_plain.sdc

pin-table: $(FLOW_VIEWS)/prax.lef
	$(PYTHON) scripts/pin_table.py $< doc/pins.rst

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run signoff/prax.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/flow/early

# Shift mode must check hold from each reset pin wherever it checks setup
reset-hold: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_WORK)/reset_hold
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/check_reset_hold.tcl RUN_LOG_NAME_STEM=reset_hold \
	    RESET_HOLD_DB=$< RESET_HOLD_SDC=$(CURDIR)/constraints/prax_shift.sdc \
	    RESET_HOLD_REPORT=$(FLOW_WORK)/reset_hold/report.txt

# The same check must refuse the constraints with a hold false path on
# the reset pins
reset-hold-bad: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_WORK)/reset_hold_bad
	rm -f $(FLOW_WORK)/reset_hold_bad/report.txt
	cat constraints/prax_shift.sdc tests/cases/reset_hold_bad/hold_false_path.sdc > $(FLOW_WORK)/reset_hold_bad/prax_shift.sdc
	! $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/check_reset_hold.tcl RUN_LOG_NAME_STEM=reset_hold_bad \
	    RESET_HOLD_DB=$< RESET_HOLD_SDC=$(FLOW_WORK)/reset_hold_bad/prax_shift.sdc \
	    RESET_HOLD_REPORT=$(FLOW_WORK)/reset_hold_bad/report.txt > /dev/null
	cat $(FLOW_WORK)/reset_hold_bad/report.txt
	grep -q '^FAIL  core_rst_n: .* without a hold check' $(FLOW_WORK)/reset_hold_bad/report.txt

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    FLOW_CONFIG=flow/config.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl

# A damaged copy of the placement must fail the floorplan check
check-floorplan-bad: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_WORK)/floorplan_bad
	PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb DAMAGED_DB=$(FLOW_WORK)/floorplan_bad/damaged.odb \
	    $(OPENROAD_BATCH) tests/cases/floorplan_bad/damage.tcl
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb DAMAGED_FLOORPLAN_DB=$(FLOW_WORK)/floorplan_bad/floorplan.odb \
	    $(OPENROAD_BATCH) tests/cases/floorplan_bad/damage_outline.tcl
	! FLOORPLAN_DB=$(FLOW_WORK)/floorplan_bad/floorplan.odb PLACED_DB=$(FLOW_WORK)/floorplan_bad/damaged.odb \
	    FLOW_CONFIG=tests/cases/floorplan_bad/config.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl
