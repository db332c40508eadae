CHECKS_BUILD ?= build/checks
CHECKS_CPUS ?= 12-14
CHECKS_THREADS ?= 3
CHECKS_SLICE ?= $(or $(SLICE_BUILD),build/rps_slice)
CHECKS_TOP ?= $(or $(TOP_BUILD),build/rps_top)
CHECKS_SLICE_ODB ?= $(CHECKS_SLICE)/final.odb
CHECKS_SLICE_NETLIST ?= $(CHECKS_SLICE)/synth.v
CHECKS_PATCH ?=
CHECKS_TOP_ODB ?= $(CHECKS_TOP)/final.odb
CHECKS_CORNERS ?= slow fast
CHECKS_MODES ?= func shift
CHECKS_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
CHECKS_SLICE_CHAINS ?= $(CHECKS_SLICE)/scan_chains.txt
CHECKS_RTL ?= rtl
CHECKS_LIST ?= scan-sim reset-sim reset-pin flat-timing check-targets rate-check

checks_env = CHECKS_BUILD=$(CHECKS_BUILD) CHECKS_CPUS=$(CHECKS_CPUS) CHECKS_THREADS=$(CHECKS_THREADS)

.PHONY: checks scan-sim scan-sim-slice scan-sim-top reset-sim reset-pin flat-timing check-targets rate-check

# every check runs, and any failure fails the target
checks:
	status=0; \
	for check in $(CHECKS_LIST); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# chains flushed through the routed netlists of each level
scan_slice = $(checks_env) SLICE_SCAN_ODB=$(CHECKS_SLICE_ODB) SLICE_CHAINS=$(CHECKS_SLICE_CHAINS)
scan_top = $(scan_slice) TOP_SCAN_ODB=$(CHECKS_TOP_ODB) TOP_CHAINS=$(CHECKS_TOP)/scan_chains.txt

scan-sim-slice:
	$(scan_slice) scripts/scan_sim.sh slice

scan-sim-top:
	$(scan_top) scripts/scan_sim.sh top

# the top runs even when the slice fails
scan-sim:
	status=0; \
	$(scan_slice) scripts/scan_sim.sh slice || status=1; \
	$(scan_top) scripts/scan_sim.sh top || status=1; \
	exit $$status

reset-sim:
	$(checks_env) scripts/reset_sim.sh $(CHECKS_RTL)

# the flit revision: its slice in the frozen top, on the revised RTL for the
# reset simulation. The patch adds no flop, so the slice keeps the base's
# chains. Its starting netlist is the base's with the patch's cells. The rate
# check stays with the base, since the revision changes charges and not the
# rate; its shares are the revision's bench's.
.PHONY: checks-flits
checks-flits:
	$(MAKE) --no-print-directory checks CHECKS_SLICE=$(ECO_SLICE_BUILD) CHECKS_SLICE_CHAINS=$(SLICE_BUILD)/scan_chains.txt \
		CHECKS_SLICE_NETLIST=$(SLICE_BUILD)/synth.v CHECKS_PATCH="ECO_BASE=$(ECO_BASE) ECO_PATCHED=$(ECO_SLICE_BUILD)/patch.odb" \
		CHECKS_RTL=$(ECO_SRC)/rtl CHECKS_BUILD=build/checks_flits CHECKS_LIST="scan-sim reset-sim flat-timing check-targets"

# one stitched SPEF per corner serves both modes; every corner and mode runs,
# and any failure, the stitch's included, fails the target
flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat_timing
	status=0; \
	for corner in $(CHECKS_CORNERS); do \
		spef=$(CHECKS_BUILD)/flat_timing/flat_$$corner.spef; \
		if ! taskset -c $(CHECKS_CPUS) python3 scripts/spef_stitch.py \
				--top $(CHECKS_TOP)/final_$$corner.spef --block $(CHECKS_SLICE)/final_$$corner.spef \
				$(addprefix --instance ,$(CHECKS_SLICES)) --output $$spef \
				> $(CHECKS_BUILD)/flat_timing/$${corner}_stitch.log 2>&1; then \
			echo "FAIL flat timing: $$corner: no stitched SPEF"; \
			cat $(CHECKS_BUILD)/flat_timing/$${corner}_stitch.log; \
			status=1; \
			continue; \
		fi; \
		for mode in $(CHECKS_MODES); do \
			FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(CHECKS_BUILD)/flat_timing FLAT_SPEF=$$spef \
			TOP_NETLIST=$(CHECKS_TOP)/final.v SLICE_NETLIST=$(CHECKS_SLICE)/final.v \
			taskset -c $(CHECKS_CPUS) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl \
				> $(CHECKS_BUILD)/flat_timing/$${corner}_$$mode.log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|flat|  )' $(CHECKS_BUILD)/flat_timing/$${corner}_$$mode.log \
				|| tail -5 $(CHECKS_BUILD)/flat_timing/$${corner}_$$mode.log; \
		done; \
	done; \
	exit $$status

# flat timing on two broken copies of the top's SDC, at the fast corner in
# func, after flat-timing: each must fail for its own reason
.PHONY: flat-timing-probe
flat_probe = $(CHECKS_BUILD)/flat_timing/probe
flat-timing-probe:
	mkdir -p $(flat_probe)
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' flow/sdc/rps_top.sdc > $(flat_probe)/no_reference.sdc
	sed '/^ *budget $$pkt 440 cpl_/d' flow/sdc/rps_top.sdc > $(flat_probe)/no_budget.sdc
	status=0; \
	for probe in no_reference:'port reference' no_budget:'unconstrained endpoints'; do \
		name=$${probe%%:*}; reason=$${probe#*:}; \
		if cmp -s flow/sdc/rps_top.sdc $(flat_probe)/$$name.sdc; then \
			echo "FAIL flat timing probe: $$name: the SDC was not changed"; \
			status=1; \
			continue; \
		fi; \
		if FLAT_CORNER=fast FLAT_MODE=func FLAT_REPORTS=$(flat_probe)/$$name TOP_SDC=$(flat_probe)/$$name.sdc \
				FLAT_SPEF=$(CHECKS_BUILD)/flat_timing/flat_fast.spef \
				TOP_NETLIST=$(CHECKS_TOP)/final.v SLICE_NETLIST=$(CHECKS_SLICE)/final.v \
				taskset -c $(CHECKS_CPUS) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl \
				> $(flat_probe)/$$name.log 2>&1; then \
			echo "FAIL flat timing probe: $$name passed"; \
			status=1; \
		elif grep "^FAIL flat timing: .*$$reason" $(flat_probe)/$$name.log; then \
			echo "probe $$name: failed as it must"; \
		else \
			echo "FAIL flat timing probe: $$name did not fail on $$reason"; \
			tail -5 $(flat_probe)/$$name.log; \
			status=1; \
		fi; \
	done; \
	exit $$status

check-targets:
	mkdir -p $(CHECKS_BUILD)/targets
	status=0; \
	CHECKS_LOG_DIR=$(CHECKS_BUILD)/targets LEVEL=slice ODB=$(CHECKS_SLICE_ODB) NETLIST=$(CHECKS_SLICE_NETLIST) $(CHECKS_PATCH) \
		taskset -c $(CHECKS_CPUS) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		> $(CHECKS_BUILD)/targets/slice.log 2>&1 || status=1; \
	grep -v '^\[INFO' $(CHECKS_BUILD)/targets/slice.log || true; \
	CHECKS_LOG_DIR=$(CHECKS_BUILD)/targets LEVEL=top ODB=$(CHECKS_TOP_ODB) \
		taskset -c $(CHECKS_CPUS) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl \
		> $(CHECKS_BUILD)/targets/top.log 2>&1 || status=1; \
	grep -v '^\[INFO' $(CHECKS_BUILD)/targets/top.log || true; \
	exit $$status

# the release of fab_rst_n into the AHB-Lite slave, timed as a bus input
reset-pin:
	CHECKS_CPUS=$(CHECKS_CPUS) scripts/reset_pin_check.sh $(CHECKS_TOP)/synth.v $(CHECKS_TOP)/liberty.txt \
		flow/sdc/rps_top.sdc $(CHECKS_BUILD)/reset_pin

# one slice's rate and shares against the specification's figures
rate-check:
	CHECKS_CPUS=$(CHECKS_CPUS) scripts/rate_check.sh $(CHECKS_BUILD)/rate_check
