# ECO revision
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SLICE_BUILD = $(ECO_BUILD)/rps_slice
ECO_ORFS = $(abspath $(ECO_SLICE_BUILD))/orfs
ECO_CPUS ?= $(SLICE_CPUS)

ECO_FOLDERS = rtl tb model models tests flow signoff designs
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

.PHONY: eco-tree eco-synth eco-patch eco-route eco-final clean-eco

eco-tree: $(ECO_SRC)/patches.txt
eco-synth: $(ECO_SLICE_BUILD)/synth.v
eco-patch: $(ECO_SLICE_BUILD)/patch.odb
eco-route: $(ECO_SLICE_BUILD)/eco.odb

# patched sources. Every hunk must match with no fuzz, and a hunk that does not
# is discarded and stops the build, so a stale patch never yields a partial revision.
$(ECO_SRC)/patches.txt: $(shell find $(ECO_FOLDERS) -type f) design.json $(ECO_PATCHES) eco/eco.mk eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	echo 'include $(CURDIR)/flow/rps_slice/config.mk' > $(ECO_SRC)/config.mk
	echo 'export VERILOG_FILES := $$(patsubst $$(ROOT)/rtl/%,$(abspath $(ECO_SRC))/rtl/%,$$(VERILOG_FILES))' >> $(ECO_SRC)/config.mk
	python3 eco/design_json.py designs/rps_slice.json $(ECO_SRC) $(ECO_SRC)/designs/rps_slice_flits.json
	python3 eco/design_json.py design.json $(ECO_SRC) $(ECO_SRC)/designs/rps_top_flits.json \
		$(ECO_SRC)/flow/rps_top/config.mk
	printf '%s\n' $(ECO_PATCHES) > $@

# slice synthesis, as slice-synth but on the patched sources
$(ECO_SLICE_BUILD)/synth.v: $(ECO_SRC)/patches.txt flow/rps_slice/config.mk
	mkdir -p $(ECO_SLICE_BUILD)/logs
	/usr/bin/time -f 'synth: %e s elapsed, %M KB peak' \
	taskset -c $(ECO_CPUS) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_SRC))/config.mk \
		WORK_HOME=$(ECO_ORFS) NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(DONT_USE)' $(SLICE_ORFS_ARGS) \
		synth 2>&1 | tee $(ECO_SLICE_BUILD)/logs/synth.log
	cp -p $(ECO_ORFS)/results/asap7/rps_slice/base/1_2_yosys.v $@
	cp -p $(ECO_ORFS)/reports/asap7/rps_slice/base/synth_stat.txt $(ECO_SLICE_BUILD)/logs/synth_stat.txt

# the physical ECO on the base slice's routed database: the patch, its
# check against the base, the changed nets routed against the held wiring,
# then the slice's own final stage and views in the revision's folder
ECO_BASE ?= $(SLICE_BUILD)/eco.odb

$(ECO_SLICE_BUILD)/patch.odb: $(ECO_BASE) eco/patch.tcl eco/check_patch.tcl flow/eco_nets.tcl
	mkdir -p $(ECO_SLICE_BUILD)/logs
	ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_SLICE_BUILD) taskset -c $(ECO_CPUS) \
		openroad -threads $(NUM_CORES) -no_init -exit eco/patch.tcl 2>&1 | tee $(ECO_SLICE_BUILD)/logs/patch.log
	ECO_BASE=$(ECO_BASE) ECO_PATCHED=$@ taskset -c $(ECO_CPUS) \
		openroad -no_init -exit eco/check_patch.tcl 2>&1 | tee $(ECO_SLICE_BUILD)/logs/check_patch.log

# Where the scratch route ends with markers, the next attempt also routes the
# markers' nets again, up to three attempts more. A marker against held metal
# stays to the router's last pass, so the router stops after pass 16 (r22's
# one short on M2 took all 64 passes, 1,162 s).
ECO_FLITS_END_ITER ?= 16
$(ECO_SLICE_BUILD)/eco.odb: $(ECO_SLICE_BUILD)/patch.odb eco/route.tcl flow/eco_nets.tcl flow/eco_route.tcl flow/eco_def.py
	rm -f $(ECO_SLICE_BUILD)/eco_conflicts.txt
	attempt=0; \
	until BUILD_DIR=$(ECO_SLICE_BUILD) ECO_BASE=$(ECO_BASE) ECO_PATCHED=$< ECO_END_ITER=$(ECO_FLITS_END_ITER) \
			/usr/bin/time -f 'eco route: %e s elapsed, %M KB peak' taskset -c $(ECO_CPUS) \
			openroad -threads $(NUM_CORES) -no_init -exit eco/route.tcl > $(ECO_SLICE_BUILD)/logs/eco_$$attempt.log 2>&1; do \
		tail -n 5 $(ECO_SLICE_BUILD)/logs/eco_$$attempt.log; \
		attempt=$$((attempt + 1)); \
		[ -f $(ECO_SLICE_BUILD)/eco_conflicts.txt ] && [ $$attempt -le 3 ] || exit 1; \
	done; \
	cp $(ECO_SLICE_BUILD)/logs/eco_$$attempt.log $(ECO_SLICE_BUILD)/logs/eco.log; \
	tail -n 8 $(ECO_SLICE_BUILD)/logs/eco.log

# The sub-make takes eco.odb as old so that it never builds it by the slice's
# rules, and so would keep a final stage made from an earlier eco.odb: such a
# final stage is removed first.
eco-final: $(ECO_SLICE_BUILD)/eco.odb
	if [ $(ECO_SLICE_BUILD)/final.odb -ot $(ECO_SLICE_BUILD)/eco.odb ]; then rm -f $(ECO_SLICE_BUILD)/final.odb; fi
	$(MAKE) -o $(ECO_SLICE_BUILD)/eco.odb slice-final slice-abstract SLICE_BUILD=$(ECO_SLICE_BUILD) SLICE_CPUS=$(ECO_CPUS)

clean-eco:
	rm -rf $(ECO_BUILD)
