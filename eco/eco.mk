# ECO revision
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SLICE_BUILD = $(ECO_BUILD)/rps_slice
ECO_ORFS = $(abspath $(ECO_SLICE_BUILD))/orfs
ECO_CPUS ?= $(SLICE_CPUS)

ECO_FOLDERS = rtl tb model models tests flow signoff designs
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

.PHONY: eco-tree eco-synth clean-eco

eco-tree: $(ECO_SRC)/patches.txt
eco-synth: $(ECO_SLICE_BUILD)/synth.v

# patched sources. Every hunk must match with no fuzz, and a hunk that does not
# is discarded and stops the build, so a stale patch never yields a partial revision.
$(ECO_SRC)/patches.txt: $(shell find $(ECO_FOLDERS) -type f) design.json $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	echo 'include $(CURDIR)/flow/rps_slice/config.mk' > $(ECO_SRC)/config.mk
	echo 'export VERILOG_FILES := $$(patsubst $$(ROOT)/rtl/%,$(abspath $(ECO_SRC))/rtl/%,$$(VERILOG_FILES))' >> $(ECO_SRC)/config.mk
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

clean-eco:
	rm -rf $(ECO_BUILD)
