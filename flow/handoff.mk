# stops before anything is written, naming every missing input and what builds it
define require
	@missing=0; \
	for file in $(1); do \
		[ -s $$file ] || { echo "$@: missing $$file" >&2; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "$@: $(2)" >&2; exit 1; }
endef

# flit revision of the top
# The top is frozen, so the revision is the base top's database streamed with
# the revised slice's layout, and timed with the revised slice's views. These
# rules never remake the frozen top, and take its date from its DEF and SPEF,
# which the stage that writes final.odb writes with it.
FLITS_TOP = $(ECO_BUILD)/rps_top
FLITS_SLICE_LEF = $(ECO_SLICE_BUILD)/rps_slice.lef
FLITS_SLICE_GDS = $(ECO_SLICE_BUILD)/final.gds
FLITS_SLICE_VIEW_PREFIX = $(abspath $(ECO_SLICE_BUILD))/rps_slice
FLITS_SLICE_VIEWS = $(foreach corner,slow typical fast,$(FLITS_SLICE_VIEW_PREFIX)_$(corner).lib)
FROZEN_TOP_SPEF = $(foreach corner,slow typical fast,$(TOP_BUILD)/final_$(corner).spef)
flits_builds = the revised slice builds with make eco-tree eco-synth eco-patch eco-route eco-final, the frozen top with make top-final

.PHONY: top-flits handoff

top-flits: $(FLITS_TOP)/final.odb $(FLITS_TOP)/final.gds $(FLITS_TOP)/rps_top.lef

# The revision's database is read from the frozen top's DEF with the revised
# slice's abstract, once that is shown to match the one that the top was built
# with. Sign-off's frozen check then compares it with the base's; it stops on
# a byte copy of the base's database as being the start itself.
FLITS_DB_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/fakeram7_256x32.lef $(FLITS_SLICE_LEF)

$(FLITS_TOP)/final.odb: $(wildcard $(TOP_BUILD)/final.def $(FLITS_SLICE_LEF))
	$(call require,$(TOP_BUILD)/final.def $(FLITS_SLICE_LEF),$(flits_builds))
	rm -f $@
	mkdir -p $(FLITS_TOP)/logs
	$(TOP_ROOT)/scripts/same_abstract.sh $(TOP_EARLY_LEF) $(FLITS_SLICE_LEF)
	{ for lef in $(FLITS_DB_LEFS); do echo "read_lef $$lef"; done; \
		echo 'read_def $(TOP_BUILD)/final.def'; echo 'write_db $@'; } > $(FLITS_TOP)/logs/database.tcl
	taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit $(FLITS_TOP)/logs/database.tcl \
		> $(FLITS_TOP)/logs/database.log 2>&1 || { tail -n 20 $(FLITS_TOP)/logs/database.log; exit 1; }

# The layer file's LEF paths count from the DEF's folder, the frozen top's.
# Counted from the revision's folder, KLayout would drop the signal vias with
# warnings only.
FLITS_GDS_INPUTS = $(TOP_BUILD)/final.def $(TOP_EARLY_LEF) $(FLITS_SLICE_GDS) $(FLITS_SLICE_LEF)

$(FLITS_TOP)/final.gds: private TOP_SLICE_LEF = $(FLITS_SLICE_LEF)
$(FLITS_TOP)/final.gds: private TOP_SLICE_GDS = $(FLITS_SLICE_GDS)
$(FLITS_TOP)/final.gds: $(wildcard $(FLITS_GDS_INPUTS))
	$(call require,$(FLITS_GDS_INPUTS),$(flits_builds))
	rm -f $@
	mkdir -p $(FLITS_TOP)/logs
	@# the frozen top's slice master comes from the provisional abstract
	$(TOP_ROOT)/scripts/same_abstract.sh $(TOP_EARLY_LEF) $(FLITS_SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLITS_TOP)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(TOP_CPUS) klayout -zz -rd design_name=rps_top -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(FLITS_TOP)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLITS_TOP)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(FLITS_TOP)/logs/gds.log; exit 1; }
	grep -E 'ERROR|WARNING' $(FLITS_TOP)/logs/gds.log || true

# the abstract and one timing view per corner, each in a session of its own
FLITS_VIEW_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/liberty.txt $(FROZEN_TOP_SPEF) $(FLITS_SLICE_VIEWS)

$(FLITS_TOP)/rps_top.lef: private TOP_STAGE_LEF = $(FLITS_SLICE_LEF)
$(FLITS_TOP)/rps_top.lef: private TOP_STAGE_VIEW_PREFIX = $(FLITS_SLICE_VIEW_PREFIX)
$(FLITS_TOP)/rps_top.lef: $(wildcard $(FROZEN_TOP_SPEF) $(FLITS_SLICE_VIEWS)) $(TOP_FLOW)/views.tcl $(TOP_SDC)
	$(call require,$(FLITS_VIEW_INPUTS),$(flits_builds))
	rm -f $@
	mkdir -p $(FLITS_TOP)/logs
	for corner in slow typical fast; do \
		env VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(FLITS_TOP)) $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl \
			> $(FLITS_TOP)/logs/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(FLITS_TOP)/logs/views_$$corner.log; exit 1; }; \
	done

# hand-off of both revisions
# Nothing is built here. Every input of the four sets is checked first, and
# the sets are copied into a new folder that replaces the old one only once
# all of them are complete.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# sources of each set: layout (GDS, abstract, timing views), netlist and
# parasitics, scan chains, constraints
base_rps_top_layout = $(TOP_BUILD)
base_rps_top_netlist = $(TOP_BUILD)
base_rps_top_chains = $(TOP_BUILD)/scan_chains.txt
base_rps_top_sdc = $(TOP_SDC)
base_rps_slice_layout = $(SLICE_BUILD)
base_rps_slice_netlist = $(SLICE_BUILD)
base_rps_slice_chains = $(SLICE_BUILD)/scan_chains.txt
base_rps_slice_sdc = flow/sdc/rps_slice.sdc
flits_rps_top_layout = $(FLITS_TOP)
flits_rps_top_netlist = $(TOP_BUILD)
flits_rps_top_chains = $(TOP_BUILD)/scan_chains.txt
flits_rps_top_sdc = $(ECO_SRC)/flow/sdc/rps_top.sdc
flits_rps_slice_layout = $(ECO_SLICE_BUILD)
flits_rps_slice_netlist = $(ECO_SLICE_BUILD)
# the ECO adds no flop, so the revised slice keeps the base's chains
flits_rps_slice_chains = $(SLICE_BUILD)/scan_chains.txt
flits_rps_slice_sdc = $(ECO_SRC)/flow/sdc/rps_slice.sdc

# arguments: revision, design
handoff_inputs = $($(1)_$(2)_layout)/final.gds $($(1)_$(2)_layout)/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$($(1)_$(2)_layout)/$(2)_$(corner).lib) \
	$($(1)_$(2)_netlist)/final.v $(foreach corner,$(HANDOFF_CORNERS),$($(1)_$(2)_netlist)/final_$(corner).spef) \
	$($(1)_$(2)_chains) $($(1)_$(2)_sdc)
handoff_builds = nothing was copied; the base builds with make signoff, the revision with make eco-tree eco-synth eco-patch eco-route eco-final top-flits
HANDOFF_INPUTS = $(foreach revision,base flits,$(foreach design,rps_top rps_slice,$(call handoff_inputs,$(revision),$(design))))

# Each mode's SDC is the flow's, with the mode set ahead of it as sign-off
# sets it. The manifest lists sha256, size in bytes and name of every file.
define handoff_copy
	folder=$(HANDOFF_DIR).new/$(1)/$(2); \
	mkdir -p $$folder; \
	cp $($(1)_$(2)_layout)/final.gds $$folder/$(2).gds; \
	cp $($(1)_$(2)_layout)/$(2).lef $$folder/; \
	for corner in $(HANDOFF_CORNERS); do \
		cp $($(1)_$(2)_layout)/$(2)_$$corner.lib $$folder/; \
		cp $($(1)_$(2)_netlist)/final_$$corner.spef $$folder/$(2)_$$corner.spef; \
	done; \
	cp $($(1)_$(2)_netlist)/final.v $$folder/$(2).v; \
	cp $($(1)_$(2)_chains) $$folder/$(2)_scan_chains.txt; \
	for mode in $(HANDOFF_MODES); do \
		{ echo "set ::SIGNOFF_MODE $$mode"; cat $($(1)_$(2)_sdc); } > $$folder/$(2)_$$mode.sdc; \
	done; \
	cd $$folder; \
	manifest=$$(for file in *; do echo "$$(sha256sum < $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file"; done); \
	echo "$$manifest" > manifest.txt
endef

handoff:
	$(call require,$(sort $(HANDOFF_INPUTS)),$(handoff_builds))
	rm -rf $(HANDOFF_DIR).new
	$(call handoff_copy,base,rps_top)
	$(call handoff_copy,base,rps_slice)
	$(call handoff_copy,flits,rps_top)
	$(call handoff_copy,flits,rps_slice)
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	wc -l $(HANDOFF_DIR)/*/*/manifest.txt
