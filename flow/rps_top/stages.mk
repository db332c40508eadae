TOP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/rps_top

TOP_BUILD ?= $(TOP_ROOT)/build/rps_top
TOP_CORES ?= 7
TOP_CPUS ?= 0-6
TOP_SDC ?= $(TOP_ROOT)/flow/sdc/rps_top.sdc
TOP_SLICE_LEF ?= $(TOP_ROOT)/build/rps_slice/rps_slice.lef
TOP_SLICE_LIB ?= $(TOP_ROOT)/build/rps_slice/rps_slice_slow.lib
TOP_SLICE_GDS ?= $(TOP_ROOT)/build/rps_slice/final.gds
# timing views of the slice beside its abstract
TOP_SLICE_VIEW_PREFIX ?= $(basename $(TOP_SLICE_LEF))
TOP_SLICE_VIEWS = $(foreach corner,slow typical fast,$(TOP_SLICE_VIEW_PREFIX)_$(corner).lib)
# The top runs from synthesis to detailed routing on the slice's provisional
# views, written from the slice's clock-tree database, so that it overlaps
# the slice's routing. Its ECO, final and view stages read the slice's final
# views, and the ECO repairs what they change. The abstract's pins and
# obstructions do not change between the two (the ECO stage compares them).
TOP_EARLY_DIR ?= $(TOP_ROOT)/build/rps_slice/early
TOP_EARLY_LEF = $(TOP_EARLY_DIR)/rps_slice.lef
TOP_EARLY_VIEW_PREFIX = $(TOP_EARLY_DIR)/rps_slice
TOP_EARLY_VIEWS = $(foreach corner,slow typical fast,$(TOP_EARLY_VIEW_PREFIX)_$(corner).lib)

# DFFHQx4 has no scan twin; the platform overwrites DONT_USE_CELLS from a
# design's configuration, so the list goes on make's command line
# AO221 and AO32 are left out for pin access, as in the slice
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* AO221x*_ASAP7* AO32x*_ASAP7*

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' SDC_FILE=$(TOP_SDC) \
	SLICE_LEF=$(TOP_EARLY_LEF) SLICE_LIB=$(TOP_EARLY_VIEW_PREFIX)_slow.lib \
	$(if $(TOP_VERILOG),VERILOG_FILES='$(TOP_VERILOG)')

TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) TOP_DONT_USE='$(TOP_DONT_USE)' \
	TOP_LIBS="$$(cat $(TOP_BUILD)/liberty.txt)" TOP_CORES=$(TOP_CORES) \
	TOP_SLICE_LEF=$(TOP_STAGE_LEF) TOP_SLICE_VIEW_PREFIX=$(TOP_STAGE_VIEW_PREFIX) \
	taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads $(TOP_CORES)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-check top-cts top-grt top-route top-eco top-final top-views \
	clean-top

top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb

# the stages up to detailed routing read the provisional views; the later
# ones set their own (private, so that a stage's inputs keep theirs)
TOP_STAGE_LEF = $(TOP_EARLY_LEF)
TOP_STAGE_VIEW_PREFIX = $(TOP_EARLY_VIEW_PREFIX)

$(TOP_BUILD)/synth.odb: $(or $(TOP_VERILOG),$(wildcard $(TOP_ROOT)/rtl/*.sv)) $(TOP_SDC) \
		$(TOP_EARLY_LEF) $(TOP_EARLY_VIEWS) $(TOP_FLOW)/config.mk
	mkdir -p $(TOP_BUILD)/logs
	/usr/bin/time -f 'synth: %e s elapsed, %M KB peak' -o $(TOP_BUILD)/logs/synth.time \
		taskset -c $(TOP_CPUS) $(TOP_ORFS) synth > $(TOP_BUILD)/logs/synth.log 2>&1 \
		|| { tail -n 40 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cat $(TOP_BUILD)/logs/synth.time
	$(TOP_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: *//p' > $(TOP_BUILD)/liberty.txt
	cp $(TOP_BUILD)/orfs/results/asap7/rps_top/base/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_BUILD)/orfs/results/asap7/rps_top/base/1_synth.odb $@

# The stage's database is removed first, so a failed stage leaves none behind.
# Arguments: script, log name (default the script's), extra environment.
# OpenROAD reads a script as it runs, so a stage runs a copy of the flow's
# scripts: an edit during a run would otherwise be read mid-line.
define top_stage
	rm -f $@
	mkdir -p $(TOP_BUILD)/scripts/$(or $(2),$(1))
	cp -r $(TOP_ROOT)/flow/. $(TOP_BUILD)/scripts/$(or $(2),$(1))/
	/usr/bin/time -f '$(or $(2),$(1)): %e s elapsed, %M KB peak' -o $(TOP_BUILD)/logs/$(or $(2),$(1)).time \
		$(if $(3),env $(3)) $(TOP_OPENROAD) $(TOP_BUILD)/scripts/$(or $(2),$(1))/rps_top/$(1).tcl > $(TOP_BUILD)/logs/$(or $(2),$(1)).log 2>&1 \
		|| { tail -n 40 $(TOP_BUILD)/logs/$(or $(2),$(1)).log; exit 1; }
	tail -n 12 $(TOP_BUILD)/logs/$(or $(2),$(1)).log
	cat $(TOP_BUILD)/logs/$(or $(2),$(1)).time
endef

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.odb $(TOP_FLOW)/floorplan.tcl
	$(call top_stage,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_ROOT)/flow/scan_chains.tcl
	$(call top_stage,scan)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/place.tcl $(TOP_SDC)
	$(call top_stage,place)

top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
top-views: $(TOP_BUILD)/rps_top.lef

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_EARLY_VIEWS)
	$(call top_stage,cts)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl
	$(call top_stage,route,grt,TOP_ROUTE_STEP=global)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb
	$(call top_stage,route,route,TOP_ROUTE_STEP=detailed)

# setup and hold repair on the routed database, with the extracted wires,
# rerouting the nets that the repair changed; where the router stops on pins
# without an access point, or ends with shorts against held wiring, the stage
# runs again from the routed database and also clears the wires of those
# pins' or shorts' nets, up to three times
TOP_ECO_REROUTE ?= $(or $(ECO_REROUTE),changed)
# The scratch router may not move held metal, so a short against it stays to
# the last pass: in r14 eleven stayed from the seventh pass on, and in the next
# attempt one from the seventh to the thirteenth, at one to three
# minutes a pass. The router stops after pass 16 and the next attempt clears
# the shorts' nets as well; the third attempt of r14 ended clean at pass 6.
TOP_ECO_END_ITER ?= $(or $(ECO_END_ITER),16)
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/final.odb $(TOP_BUILD)/rps_top.lef: private TOP_STAGE_LEF = $(TOP_SLICE_LEF)
$(TOP_BUILD)/eco.odb $(TOP_BUILD)/final.odb $(TOP_BUILD)/rps_top.lef: private TOP_STAGE_VIEW_PREFIX = $(TOP_SLICE_VIEW_PREFIX)

# One ECO round: up to three further attempts from the round's starting
# database (ECO_FROM, route unless set) when the router stops on pins without
# an access point or ends with shorts against held wiring. Each attempt's log
# is kept as logs/eco_N.log, and the last one as logs/eco.log.
top_eco = rm -f $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_noaccess.txt $(TOP_BUILD)/eco_conflicts.txt; \
	mkdir -p $(TOP_BUILD)/scripts/eco; \
	cp -r $(TOP_ROOT)/flow/. $(TOP_BUILD)/scripts/eco/; \
	export ECO_REROUTE=$(TOP_ECO_REROUTE) ECO_END_ITER=$(TOP_ECO_END_ITER); \
	attempt=0; \
	until /usr/bin/time -f "eco: %e s elapsed, %M KB peak" -o $(TOP_BUILD)/logs/eco.time \
			$(TOP_OPENROAD) $(TOP_BUILD)/scripts/eco/rps_top/eco.tcl > $(TOP_BUILD)/logs/eco_$$attempt.log 2>&1; do \
		tail -n 20 $(TOP_BUILD)/logs/eco_$$attempt.log; \
		attempt=$$((attempt + 1)); \
		{ [ -f $(TOP_BUILD)/eco_noaccess.txt ] || [ -f $(TOP_BUILD)/eco_conflicts.txt ]; } && [ $$attempt -le 3 ] || exit 1; \
	done; \
	cp $(TOP_BUILD)/logs/eco_$$attempt.log $(TOP_BUILD)/logs/eco.log; \
	tail -n 12 $(TOP_BUILD)/logs/eco.log; \
	cat $(TOP_BUILD)/logs/eco.time

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/slew_probe.tcl $(TOP_ROOT)/flow/eco_nets.tcl $(TOP_ROOT)/flow/eco_slew.tcl \
		$(TOP_ROOT)/flow/eco_extract.tcl $(TOP_ROOT)/flow/eco_route.tcl $(TOP_ROOT)/flow/eco_def.py \
		$(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)
	@# the database's slice master comes from the provisional abstract
	$(TOP_ROOT)/scripts/same_abstract.sh $(TOP_EARLY_LEF) $(TOP_SLICE_LEF)
	$(top_eco)

# While the final stage reads negative setup or hold at a corner, or a pin of
# the top's own cells over the slew limit on the extracted wires, a further
# ECO round starts from a copy of the last round's database, up to
# TOP_ECO_ROUNDS rounds in all. A round judges the nets that it changes on
# placement estimates, which read up to 1.75 times under the routed slew on
# r26's top (a hold cell driving 75 um read 259 ps estimated and 371 ps
# routed); the next round's slew step reads those nets on their extracted
# wires.
TOP_ECO_ROUNDS ?= 3
top_final = rm -f $(TOP_BUILD)/final.odb; \
	mkdir -p $(TOP_BUILD)/scripts/final; \
	cp -r $(TOP_ROOT)/flow/. $(TOP_BUILD)/scripts/final/; \
	/usr/bin/time -f 'final: %e s elapsed, %M KB peak' -o $(TOP_BUILD)/logs/final.time \
		$(TOP_OPENROAD) $(TOP_BUILD)/scripts/final/rps_top/final.tcl > $(TOP_BUILD)/logs/final.log 2>&1 \
		|| { tail -n 40 $(TOP_BUILD)/logs/final.log; rm -f $(TOP_BUILD)/final.odb; exit 1; }; \
	tail -n 12 $(TOP_BUILD)/logs/final.log; \
	cat $(TOP_BUILD)/logs/final.time
# final.odb stands for the netlist, DEF and SPEF written beside it
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb $(TOP_FLOW)/final.tcl $(TOP_ROOT)/flow/eco_extract.tcl $(TOP_ROOT)/flow/vt_swap.tcl
	$(top_final); \
	round=1; \
	while awk '($$2 == "setup" && ($$4 < 0 || $$9 < 0)) || ($$1 == "slew" && $$3 > 0) { late = 1 } END { exit !late }' \
			$(TOP_BUILD)/reports/final_summary.rpt; do \
		[ $$round -lt $(TOP_ECO_ROUNDS) ] || { echo "final: timing or slew still fails after $$round ECO rounds"; rm -f $@; exit 1; }; \
		cp $(TOP_BUILD)/logs/eco.log $(TOP_BUILD)/logs/eco_round$$round.log; \
		cp $(TOP_BUILD)/logs/final.log $(TOP_BUILD)/logs/final_round$$round.log; \
		cp $(TOP_BUILD)/reports/final_summary.rpt $(TOP_BUILD)/reports/final_summary_round$$round.rpt; \
		round=$$((round + 1)); \
		cp $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_round.odb; \
		export ECO_FROM=eco_round; \
		rm -f $@; \
		$(top_eco); \
		$(top_final); \
	done

# GDS: the DEF streamed by the flow's own merge script with a run-time layer
# file, whose LEF paths count from the DEF's folder. The credit banks and the
# slice's own macros have no layout in the kit, hence GDS_ALLOW_EMPTY.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/fakeram7_256x32.lef $(TOP_SLICE_LEF)
TOP_GDS_INPUTS = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(TOP_SLICE_GDS)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_SLICE_GDS)
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rps_top -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	grep -E 'ERROR|WARNING' $(TOP_BUILD)/logs/gds.log || true

# the abstract and one timing view per corner, each in a session of its own
$(TOP_BUILD)/rps_top.lef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_SDC)
	rm -f $@
	for corner in slow typical fast; do \
		env VIEW_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

top-check: $(TOP_BUILD)/place.odb
	TOP_ODB=$< taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit \
		$(TOP_ROOT)/scripts/check_top_floorplan.tcl > $(TOP_BUILD)/logs/check.log 2>&1 \
		|| { grep -v '^\[INFO' $(TOP_BUILD)/logs/check.log; exit 1; }
	grep -v '^\[INFO' $(TOP_BUILD)/logs/check.log

clean-top:
	rm -rf $(TOP_BUILD)
