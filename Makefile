SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := slice-place

NUM_CORES ?= 7
SLICE_CPUS ?= 7-13
FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES FLOW_HOME

# the platform sets DONT_USE_CELLS after the design's config, so the list is
# given on the flow's command line; DFFHQx4 has no scan twin
# AO221 and AO32 put five inputs in adjacent M1 columns, whose access stubs
# on M2 conflict: in r08 they carried 214 and 123 of the router's markers per
# 100 cells in its first pass, against 57 for the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* AO221x*_ASAP7* AO32x*_ASAP7*

# rps_slice
SLICE_BUILD ?= build/rps_slice
SLICE_ORFS_ARGS ?=
SLICE_SETUP = flow/rps_slice/setup.tcl
SLICE_CORNERS = flow/rps_slice/corners.tcl
SLICE_ORFS = $(abspath $(SLICE_BUILD))/orfs

# OpenROAD reads a script as it runs, so a stage runs a copy of the flow's
# scripts: an edit during a run would otherwise be read mid-line.
slice_stage = mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/scripts/$(1) && \
	cp -r flow/. $(SLICE_BUILD)/scripts/$(1)/ && \
	BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_BUILD)/synth.v SDC_FILE=flow/sdc/rps_slice.sdc DONT_USE='$(DONT_USE)' \
	/usr/bin/time -f "$(1): %e s elapsed, %M KB peak" \
	taskset -c $(SLICE_CPUS) openroad -threads $(NUM_CORES) -no_init -exit $(SLICE_BUILD)/scripts/$(1)/rps_slice/$(1).tcl 2>&1 | tee $(SLICE_BUILD)/logs/$(1).log

.PHONY: slice-early-views slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-cts slice-route slice-eco slice-final slice-abstract check-slice-floorplan early-slice ci-place clean-slice

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-final: $(SLICE_BUILD)/final.gds

# Synthesis takes its clock period from config.mk, so an SDC change restarts
# at the first stage that times the design. The flow's own make decides which
# RTL changes matter, and cp -p keeps the netlist's date when it did nothing.
$(SLICE_BUILD)/synth.v: $(wildcard rtl/*.sv) flow/rps_slice/config.mk
	mkdir -p $(SLICE_BUILD)/logs
	/usr/bin/time -f 'synth: %e s elapsed, %M KB peak' \
	taskset -c $(SLICE_CPUS) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rps_slice/config.mk \
		WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(DONT_USE)' $(SLICE_ORFS_ARGS) \
		synth 2>&1 | tee $(SLICE_BUILD)/logs/synth.log
	cp -p $(SLICE_ORFS)/results/asap7/rps_slice/base/1_2_yosys.v $@
	cp -p $(SLICE_ORFS)/reports/asap7/rps_slice/base/synth_stat.txt $(SLICE_BUILD)/logs/synth_stat.txt

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v flow/rps_slice/floorplan.tcl $(SLICE_SETUP)
	$(call slice_stage,floorplan)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb flow/rps_slice/pdn.tcl $(SLICE_SETUP)
	$(call slice_stage,pdn)

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/pdn.odb flow/rps_slice/scan.tcl flow/scan_chains.tcl $(SLICE_SETUP)
	$(call slice_stage,scan)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/scan.odb flow/rps_slice/place.tcl flow/sdc/rps_slice.sdc $(SLICE_SETUP)
	$(call slice_stage,place)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb flow/rps_slice/cts.tcl flow/sdc/rps_slice.sdc $(SLICE_SETUP) $(SLICE_CORNERS)
	$(call slice_stage,cts)

# With SLICE_ROUTE_FROM=grt, route.tcl starts at detailed routing from the
# saved grt.odb (remove route.odb first).
SLICE_ROUTE_FROM ?= cts
# the router runs to its own end: no violation left, or its 64th pass
SLICE_ROUTE_END_ITER ?= $(or $(ROUTE_END_ITER),64)
$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/cts.odb flow/rps_slice/route.tcl flow/sdc/rps_slice.sdc $(SLICE_SETUP) $(SLICE_CORNERS)
	export ROUTE_FROM=$(SLICE_ROUTE_FROM) ROUTE_END_ITER=$(SLICE_ROUTE_END_ITER); $(call slice_stage,route)

# hold and setup repair on the routed database, with the extracted wires,
# rerouting the nets that the repair changed. Where the router stops on pins
# without an access point, or its scratch route ends with markers, the stage
# runs again from the same database and also clears the wires of those pins'
# nets, or of the markers' nets and the nets of the cells within 1 um of each
# marker, up to three times; each failed attempt's log is kept as
# logs/eco_attemptN.log.
# The hold margin covers the slice's hold in flat timing, which read 4 to 6 ps
# worse than the slice alone.
SLICE_ECO_HOLD_MARGIN ?= $(or $(ECO_HOLD_MARGIN),10)
# The scratch router may not move held metal, so a marker against it stays to
# the last pass; the router stops after pass 16 and the next attempt routes
# the marker's nets again.
SLICE_ECO_END_ITER ?= $(or $(ECO_END_ITER),16)
slice_eco = rm -f $(SLICE_BUILD)/eco_noaccess.txt $(SLICE_BUILD)/eco_conflicts.txt; \
	export ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_END_ITER=$(SLICE_ECO_END_ITER); \
	attempt=0; \
	until $(call slice_stage,eco); do \
		attempt=$$((attempt + 1)); \
		cp $(SLICE_BUILD)/logs/eco.log $(SLICE_BUILD)/logs/eco_attempt$$attempt.log; \
		{ [ -f $(SLICE_BUILD)/eco_noaccess.txt ] || [ -f $(SLICE_BUILD)/eco_conflicts.txt ]; } && [ $$attempt -le 3 ] || exit 1; \
	done
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb flow/rps_slice/eco.tcl flow/eco_nets.tcl flow/eco_slew.tcl \
		flow/eco_extract.tcl flow/eco_route.tcl flow/eco_def.py flow/sdc/rps_slice.sdc $(SLICE_SETUP) $(SLICE_CORNERS)
	$(slice_eco)

# While the final stage reads negative setup or hold at any corner, a further
# ECO round starts from a copy of the last round's database, up to
# SLICE_ECO_ROUNDS rounds in all. A round judges the nets that it changes on
# estimates, and their routed wires can still cost a few picoseconds (r22:
# -6.4 ps at SS after the first round).
SLICE_ECO_ROUNDS ?= 3
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/eco.odb flow/rps_slice/final.tcl flow/vt_swap.tcl flow/eco_extract.tcl \
		flow/sdc/rps_slice.sdc $(SLICE_SETUP) $(SLICE_CORNERS)
	$(call slice_stage,final)
	round=1; \
	while awk '$$2 == "setup" && ($$4 < 0 || $$9 < 0) { late = 1 } END { exit !late }' $(SLICE_BUILD)/reports/final_summary.rpt; do \
		[ $$round -lt $(SLICE_ECO_ROUNDS) ] || { echo "final: timing still fails after $$round ECO rounds"; rm -f $@; exit 1; }; \
		cp $(SLICE_BUILD)/logs/eco.log $(SLICE_BUILD)/logs/eco_round$$round.log; \
		cp $(SLICE_BUILD)/logs/final.log $(SLICE_BUILD)/logs/final_round$$round.log; \
		round=$$((round + 1)); \
		cp $(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/eco_round.odb; \
		export ECO_FROM=eco_round; \
		$(slice_eco); \
		$(call slice_stage,final); \
	done

# GDS: the flow's merge script and layer setup, with a run-time .lyt whose LEF
# paths count from the DEF's folder. The macros have no layout, and only
# their names may stay empty.
ASAP7 = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_256x32,$(ASAP7)/lef/$(macro).lef)
SLICE_CELL_GDS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(SLICE_CPUS) klayout -zz -rd design_name=rps_slice \
		-rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/gds.log

# the abstract and one timing view per corner, each in a session of its own
SLICE_VIEW_STAGE ?= final
slice-abstract: $(SLICE_BUILD)/rps_slice.lef

$(SLICE_BUILD)/rps_slice.lef: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb flow/rps_slice/abstract.tcl flow/sdc/rps_slice.sdc
	mkdir -p $(SLICE_BUILD)/logs
	for corner in slow typical fast; do \
		BUILD_DIR=$(SLICE_BUILD) SDC_FILE=flow/sdc/rps_slice.sdc VIEW_CORNER=$$corner \
		VIEW_STAGE=$(SLICE_VIEW_STAGE) RPS_TIMING_VIEW=1 \
		taskset -c $(SLICE_CPUS) openroad -threads $(NUM_CORES) -no_init -exit flow/rps_slice/abstract.tcl \
			> $(SLICE_BUILD)/logs/abstract_$$corner.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

# provisional views from the clock-tree database, for the top's stages up to
# detailed routing while the slice routes
SLICE_EARLY = $(abspath $(SLICE_BUILD))/early
slice-early-views: $(SLICE_EARLY)/rps_slice.lef

$(SLICE_EARLY)/rps_slice.lef: $(SLICE_BUILD)/cts.odb flow/rps_slice/abstract.tcl flow/sdc/rps_slice.sdc
	mkdir -p $(SLICE_BUILD)/logs
	for corner in slow typical fast; do \
		BUILD_DIR=$(SLICE_BUILD) SDC_FILE=flow/sdc/rps_slice.sdc VIEW_CORNER=$$corner \
		VIEW_STAGE=cts VIEW_DIR=$(SLICE_EARLY) RPS_TIMING_VIEW=1 \
		taskset -c $(SLICE_CPUS) openroad -threads $(NUM_CORES) -no_init -exit flow/rps_slice/abstract.tcl \
			> $(SLICE_BUILD)/logs/early_views_$$corner.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/early_views_$$corner.log; exit 1; }; \
	done
$(foreach corner,slow typical fast,$(SLICE_EARLY)/rps_slice_$(corner).lib): $(SLICE_EARLY)/rps_slice.lef

check-slice-floorplan: $(SLICE_BUILD)/place.odb
	BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_BUILD)/synth.v ODB=$(SLICE_BUILD)/place.odb \
	taskset -c $(SLICE_CPUS) openroad -threads $(NUM_CORES) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/check_floorplan.log

early-slice: $(SLICE_BUILD)/place.odb
	signoff run signoff/rps_slice.toml --early $(SLICE_BUILD)/place.odb

ci-place: check-slice-floorplan

clean-slice:
	rm -rf $(SLICE_BUILD)

include flow/rps_top/stages.mk
include scripts/checks.mk
include eco/eco.mk
include flow/handoff.mk

# the test command: function checks, the slice to placement, early sign-off of both levels
.PHONY: ci
ci:
	scripts/ci.sh

# the README's pictures, from the placed and final databases; generated, then committed
.PHONY: images
images:
	mkdir -p build/images
	ODB=build/rps_slice/place.odb PNG=build/images/rps_slice_placed.png RESOLUTION=0.1 \
		openroad -no_init -exit scripts/layout_image.tcl
	ODB=build/rps_top/place.odb PNG=build/images/rps_top_placed.png RESOLUTION=0.25 \
		openroad -no_init -exit scripts/layout_image.tcl
	convert build/images/rps_slice_placed.png -resize 200x -colors 32 doc/images/rps_slice_placed.png
	convert build/images/rps_top_placed.png -resize 200x -colors 32 doc/images/rps_top_placed.png
	ODB=build/rps_slice/final.odb PNG=build/images/rps_slice_final.png RESOLUTION=0.1 \
		openroad -no_init -exit scripts/layout_image.tcl
	ODB=build/rps_top/final.odb PNG=build/images/rps_top_final.png RESOLUTION=0.25 \
		openroad -no_init -exit scripts/layout_image.tcl
	convert build/images/rps_slice_final.png -resize 200x -colors 32 doc/images/rps_slice_final.png
	convert build/images/rps_top_final.png -resize 200x -colors 32 doc/images/rps_top_final.png

# every level of both revisions from synthesis to GDS, then sign-off and the
# project's own checks; it takes hours and runs outside CI. The top runs to
# detailed routing on the slice's provisional views while the slice routes;
# on the slice's cores the revision's ECO and both slices' sign-off follow the
# slice's final stage while the top still routes and finishes. The top's ECO
# starts only once the slice's views stand, since its make would otherwise
# build the slice's stages a second time beside the running ones.
SIGNOFF_OUT ?= build/signoff
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# Each part's verdict is written to $(SIGNOFF_OUT)/summary.txt, which the run
# prints at its end; any FAIL there fails the target.
SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary.txt
signoff_part = { $(2) && echo "PASS $(1)" >> $(SIGNOFF_SUMMARY) || { echo "FAIL $(1)" >> $(SIGNOFF_SUMMARY); false; }; }
signoff_run = $(call signoff_part,signoff run $(1),taskset -c $(2) signoff run signoff/$(1).toml -j $(NUM_CORES) \
	--out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_ARGS))
.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_part,slice provisional views,$(MAKE) slice-early-views)
	status=0; \
	$(call signoff_part,top to detailed route,$(MAKE) top-route) & top=$$!; \
	$(call signoff_part,slice layout and views,$(MAKE) slice-final slice-abstract) || \
		{ wait $$top; cat $(SIGNOFF_SUMMARY); exit 1; }; \
	( result=0; \
	  $(call signoff_part,slice flit revision,$(MAKE) eco-tree eco-synth eco-patch eco-route eco-final) || result=1; \
	  $(call signoff_run,rps_slice,$(SLICE_CPUS)) || result=1; \
	  $(call signoff_run,rps_slice_flits,$(SLICE_CPUS)) || result=1; \
	  exit $$result ) & slice=$$!; \
	wait $$top || status=1; \
	$(call signoff_part,top layout and views,$(MAKE) top-final top-views) || status=1; \
	wait $$slice || status=1; \
	$(call signoff_part,top flit revision,$(MAKE) top-flits) || status=1; \
	$(call signoff_run,rps_top,$(TOP_CPUS)) & base=$$!; \
	$(call signoff_run,rps_top_flits,$(SLICE_CPUS)) & revision=$$!; \
	wait $$base || status=1; wait $$revision || status=1; \
	$(call signoff_part,make checks,$(MAKE) checks) || status=1; \
	$(call signoff_part,make checks-flits,$(MAKE) checks-flits) || status=1; \
	echo "make signoff:"; cat $(SIGNOFF_SUMMARY); \
	exit $$status
