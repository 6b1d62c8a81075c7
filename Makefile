SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PARTITION := $(BUILD)/nsu_partition
TOP := $(BUILD)/nsu_top
PARTITION_RTL ?= $(shell jq -r '.files | join(" ")' designs/nsu_partition.json)
TOP_RTL ?= $(shell jq -r '.files | join(" ")' designs/nsu_top.json)
FLOW_COMMON := flow/settings.tcl flow/load.tcl
# The top's stages also read the settings that only the top reads
TOP_FLOW_COMMON := $(FLOW_COMMON) flow/settings_top.tcl

.PHONY: signoff ci ci-model ci-bench-partition ci-bench-top ci-early-partition ci-early-top ci-lanes1 ci-reset-x \
	vectors check-lanes1 check-reset-x flow flow-partition flow-top synth-partition floorplan-partition scan-partition pdn-partition \
	global-place-partition place-partition views-partition check-floorplan-partition ci-partition synth-top floorplan-top \
	scan-top pdn-top global-place-top place-top check-floorplan-top check-scan-partition check-scan-top \
	check-flat-timing check-budgets check-clocks clean-flow FORCE

# CI
# The landing checks: model tests, the bench with mutants and coverage at both levels, the partition through
# global placement, early sign-off of both levels and the project's own checks. Run with make -j 4.
CI_CORES ?= 4
ci: ci-model ci-bench-partition ci-bench-top ci-partition ci-early-partition ci-early-top ci-lanes1 ci-reset-x

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py flow/test_eco_rerouted.py

ci-bench-partition:
	signoff run signoff/nsu_partition.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
		--out $(BUILD)/signoff/ci-bench-partition

ci-bench-top:
	signoff run signoff/nsu_top.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
		--out $(BUILD)/signoff/ci-bench-top

ci-early-partition: $(PARTITION)/place.odb
	signoff run signoff/nsu_partition.toml --early $(PARTITION)/place.odb -j $(CI_CORES)

ci-early-top: $(TOP)/synth.v
	signoff run signoff/nsu_top.toml --early $(TOP)/synth.v -j $(CI_CORES)

ci-lanes1:
	scripts/check_lanes1.sh

ci-reset-x:
	scripts/check_reset_x.sh

vectors:
	python3 model/gen_vectors.py

check-lanes1:
	scripts/check_lanes1.sh $(if $(FAULT),--fault $(FAULT))

check-reset-x:
	scripts/check_reset_x.sh $(if $(FAULT),--fault $(FAULT))

flow: flow-partition flow-top
flow-partition: place-partition check-floorplan-partition
flow-top: place-top check-floorplan-top

# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# The top reads the routed partition's abstract and timing views
TOP_VIEWS ?= $(PARTITION)/views

define openroad
	DESIGN=$(1) OUT=$(@D) THREADS=$(THREADS) PARTITION_VIEWS=$(TOP_VIEWS) PARTITION_SCAN_REPORT=$(PARTITION)/scan_chains.rpt \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(@D)/$(2).log flow/$(2).tcl
endef

# PARTITION
synth-partition: $(PARTITION)/synth.v
floorplan-partition: $(PARTITION)/floorplan.odb
scan-partition: $(PARTITION)/scan.odb
pdn-partition: $(PARTITION)/pdn.odb
global-place-partition: $(PARTITION)/global_place.odb
place-partition: $(PARTITION)/place.odb
views-partition: $(PARTITION)/nsu_partition.lef

$(PARTITION)/synth.sha: FORCE
	$(call stamp,$(PARTITION_RTL) flow/synth.tcl flow/settings.tcl)
$(PARTITION)/synth.v: $(PARTITION)/synth.sha
	DESIGN=nsu_partition OUT=$(@D) RTL_FILES="$(PARTITION_RTL)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(PARTITION)/floorplan.sha: $(PARTITION)/synth.v FORCE
	$(call stamp,$< flow/floorplan_partition.tcl flow/check_macros.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc)
$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.sha
	$(call openroad,nsu_partition,floorplan_partition)

$(PARTITION)/scan.sha: $(PARTITION)/floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON))
$(PARTITION)/scan.odb: $(PARTITION)/scan.sha
	$(call openroad,nsu_partition,scan)

$(PARTITION)/pdn.sha: $(PARTITION)/scan.odb FORCE
	$(call stamp,$< flow/pdn_partition.tcl flow/check_supplies.tcl $(FLOW_COMMON))
$(PARTITION)/pdn.odb: $(PARTITION)/pdn.sha
	$(call openroad,nsu_partition,pdn_partition)

$(PARTITION)/global_place.sha: $(PARTITION)/pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc)
$(PARTITION)/global_place.odb: $(PARTITION)/global_place.sha
	$(call openroad,nsu_partition,global_place)

$(PARTITION)/place.sha: $(PARTITION)/global_place.odb FORCE
	$(call stamp,$< flow/place.tcl flow/fanout_trees.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc)
$(PARTITION)/place.odb: $(PARTITION)/place.sha
	$(call openroad,nsu_partition,place)

# Each timing view is written in a session with one corner loaded, so that the fast view keeps its own
# clock-to-output
$(PARTITION)/views.sha: $(PARTITION)/place.odb FORCE
	$(call stamp,$< flow/views.tcl flow/fanout_trees.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc)
$(PARTITION)/nsu_partition.lef: $(PARTITION)/views.sha
	for corner in slow typical fast; do \
		CORNER=$$corner DESIGN=nsu_partition OUT=$(@D) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit \
			-threads $(THREADS) -log $(@D)/views_$$corner.log flow/views.tcl || exit 1; \
	done

check-floorplan-partition: $(PARTITION)/place.odb
	DESIGN=nsu_partition OUT=$(PARTITION) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
		-log $(PARTITION)/check_floorplan.log scripts/check_floorplan.tcl

# The flow that every landing runs: the partition through placement, held to its floorplan targets. The
# keep-outs around the SRAMs hold only after detailed placement, so the check reads the placed database.
ci-partition: check-floorplan-partition

include flow/backend.mk

# SIGN-OFF
# Every level from the RTL to GDS, before and after the write-back ECO, the four sign-off runs and the
# project's own checks of the final layouts. One make runs the parts two at a time (the partition's sign-off
# beside the top's layout), so that each stage is built once; -k lets every part run, so that one miss does not
# hide the rest, and the target fails if any part failed. The sign-off runs use SIGNOFF_CORES, so that two jobs
# stay within the machine's cores. The ECO's parts (ECO_PARTS, flow/eco.mk) come last.
SIGNOFF_PARTS = signoff-partition signoff-top check-floorplan-partition check-floorplan-top check-scan-partition \
	check-scan-top check-flat-timing check-budgets check-clocks check-reset-x $(ECO_PARTS)
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 6

signoff:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_PARTS) THREADS=$(THREADS) \
		SIGNOFF_CORES=$(SIGNOFF_CORES) || { echo "make signoff: a part failed (the errors above name it)"; exit 1; }; \
	echo "make signoff: every part passed"

# OWN CHECKS OF THE FINAL LAYOUTS
check-scan-partition: $(PARTITION)/final.odb
	scripts/check_scan.sh --level partition $(if $(FAULT),--fault $(FAULT))

check-scan-top: $(TOP)/eco.odb
	scripts/check_scan.sh --level top $(if $(FAULT),--fault $(FAULT))

check-flat-timing: $(TOP)/eco.odb $(PARTITION)/final.odb
	scripts/check_flat_timing.sh $(if $(FAULT),--fault $(FAULT)) $(FLAT_ARGS)

check-budgets: $(TOP)/eco.odb $(PARTITION)/final.odb
	scripts/check_budgets.sh $(if $(FAULT),--fault $(FAULT)) $(FLAT_ARGS)

check-clocks: $(TOP)/eco.odb $(PARTITION)/final.odb
	scripts/check_clocks.sh $(if $(FAULT),--fault $(FAULT)) $(FLAT_ARGS)

# TOP
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
pdn-top: $(TOP)/pdn.odb
global-place-top: $(TOP)/global_place.odb
place-top: $(TOP)/place.odb

$(TOP)/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl flow/settings.tcl)
$(TOP)/synth.v: $(TOP)/synth.sha
	DESIGN=nsu_top OUT=$(@D) RTL_FILES="$(TOP_RTL)" BLACKBOXES=nsu_partition \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(TOP)/floorplan.sha: $(TOP)/synth.v $(TOP_VIEWS)/nsu_partition.lef FORCE
	$(call stamp,$< $(TOP_VIEWS)/nsu_partition.lef flow/floorplan_top.tcl flow/check_macros.tcl $(TOP_FLOW_COMMON) \
		constraints/nsu_top.func.sdc)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call openroad,nsu_top,floorplan_top)

$(TOP)/scan.sha: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(TOP_FLOW_COMMON))
$(TOP)/scan.odb: $(TOP)/scan.sha
	$(call openroad,nsu_top,scan)

$(TOP)/pdn.sha: $(TOP)/scan.odb FORCE
	$(call stamp,$< flow/pdn_top.tcl flow/check_supplies.tcl $(TOP_FLOW_COMMON))
$(TOP)/pdn.odb: $(TOP)/pdn.sha
	$(call openroad,nsu_top,pdn_top)

$(TOP)/global_place.sha: $(TOP)/pdn.odb FORCE
	$(call stamp,$< $(TOP_VIEWS)/nsu_partition_slow.lib flow/global_place.tcl flow/scan_chains.tcl $(TOP_FLOW_COMMON) \
		constraints/nsu_top.func.sdc)
$(TOP)/global_place.odb: $(TOP)/global_place.sha
	$(call openroad,nsu_top,global_place)

$(TOP)/place.sha: $(TOP)/global_place.odb FORCE
	$(call stamp,$< $(TOP_VIEWS)/nsu_partition_slow.lib flow/place.tcl flow/fanout_trees.tcl $(TOP_FLOW_COMMON) \
		constraints/nsu_top.func.sdc)
$(TOP)/place.odb: $(TOP)/place.sha
	$(call openroad,nsu_top,place)

check-floorplan-top: $(TOP)/place.odb
	DESIGN=nsu_top OUT=$(TOP) PARTITION_VIEWS=$(TOP_VIEWS) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
		-log $(TOP)/check_floorplan.log scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(PARTITION) $(TOP)
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk
