# WRITE-BACK ECO
# The rounding change is made on the routed partition's database, with the changed RTL from the copy that
# eco/eco.mk patches. The top keeps its own layout and takes the changed partition's views and GDS.
ifndef ECO_SRC
include eco/eco.mk
endif

PARTITION_ECO := $(BUILD)/nsu_partition_eco
TOP_ECO := $(BUILD)/nsu_top_eco
ECO_START ?= $(PARTITION)
PARTITION_ECO_RTL = $(shell jq -r '.files | join(" ")' designs/nsu_partition_eco.json)

.PHONY: eco-partition gds-partition-eco views-partition-eco gds-top-eco signoff-partition-eco signoff-top-eco

eco-partition: $(PARTITION_ECO)/final.odb
gds-partition-eco: $(PARTITION_ECO)/final.gds
views-partition-eco: $(PARTITION_ECO)/views/nsu_partition.lef
gds-top-eco: $(TOP_ECO)/final.gds

# CHANGED RTL
# The whole partition is synthesised again as the sign-off's reference netlist, and the write-back alone
# for the change itself
$(PARTITION_ECO)/synth.sha: $(ECO)/src.done FORCE
	$(call stamp,$(PARTITION_ECO_RTL) flow/synth.tcl flow/settings.tcl)
$(PARTITION_ECO)/synth.v: $(PARTITION_ECO)/synth.sha
	DESIGN=nsu_partition OUT=$(@D) RTL_FILES="$(PARTITION_ECO_RTL)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(PARTITION_ECO)/writeback.sha: $(ECO)/src.done FORCE
	$(call stamp,$(PARTITION_ECO_RTL) flow/eco_synth.tcl flow/settings.tcl)
$(PARTITION_ECO)/writeback.blif: $(PARTITION_ECO)/writeback.sha
	OUT=$(@D) RTL_FILES="$(PARTITION_ECO_RTL)" $(YOSYS) -q -l $(@D)/eco_synth.log -c flow/eco_synth.tcl

# PARTITION
# The stage routes the changed nets in place (flow/eco_partition.tcl), and flow/eco_rerouted.py counts every
# net whose wiring differs from the start's
ECO_STAGE := flow/eco_slack.tcl flow/eco_partition.tcl flow/eco_rerouted.py flow/eco_held_splice.py
$(PARTITION_ECO)/eco.sha: $(ECO_START)/final.odb $(PARTITION_ECO)/writeback.blif FORCE
	$(call stamp,$(ECO_START)/final.odb $(ECO_START)/final.def $(ECO_START)/final_slow.spef $(ECO_START)/final_fast.spef \
		$(PARTITION_ECO)/writeback.blif $(ECO_STAGE) $(BACKEND_COMMON))
$(PARTITION_ECO)/final.odb: $(PARTITION_ECO)/eco.sha
	ECO_START=$(ECO_START) $(call openroad,nsu_partition,eco_partition)
	python3 flow/eco_rerouted.py --start $(ECO_START)/final.def --final $(@D)/final.def \
		--routed $(@D)/eco_route_nets.txt --list $(@D)/eco_rerouted_nets.txt --report $(@D)/eco_partition.rpt

# HELD-WIRING VARIANT
# The same edit with the new cells started in the strips and held there by a region, and only the changed
# nets routed again, against every other net's wiring held as special shapes (flow/eco_held_route.tcl). Its
# router has not yet finished clean (Partition write-back ECO: layout attempts, attempts 13 to 19), so it
# builds in a folder of its own and make signoff does not use it.
PARTITION_ECO_HELD := $(BUILD)/nsu_partition_eco_held
ECO_HELD_STAGE := flow/eco_held_partition.tcl flow/eco_held_route.tcl flow/eco_held_splice.py flow/eco_held_finish.tcl
.PHONY: eco-partition-held
eco-partition-held: $(PARTITION_ECO_HELD)/final.odb

$(PARTITION_ECO_HELD)/eco.sha: $(ECO_START)/final.odb $(PARTITION_ECO)/writeback.blif FORCE
	$(call stamp,$(ECO_START)/final.odb $(ECO_START)/final.def $(ECO_START)/final_slow.spef \
		$(ECO_START)/final_fast.spef $(PARTITION_ECO)/writeback.blif $(ECO_HELD_STAGE) $(BACKEND_COMMON))
$(PARTITION_ECO_HELD)/final.odb: $(PARTITION_ECO_HELD)/eco.sha
	cp $(PARTITION_ECO)/writeback.blif $(@D)/
	ECO_START=$(ECO_START) $(call openroad,nsu_partition,eco_held_partition)
	rm -f $(@D)/eco_release_extra.txt
	for session in 1 2 3 4; do \
		$(call openroad,nsu_partition,eco_held_route) && break; \
		[ $$session -lt 4 ] || exit 1; \
	done
	python3 flow/eco_held_splice.py --nets $(@D)/eco_routed_nets.txt --start $(ECO_START)/final.def \
		--placed $(@D)/eco_placed.def --routed $(@D)/eco_routed.def --out $(@D)/eco_joined.def
	$(call openroad,nsu_partition,eco_held_finish)
	python3 flow/eco_held_splice.py --nets $(@D)/eco_routed_nets.txt --start $(ECO_START)/final.def \
		--check $(@D)/final.def

$(PARTITION_ECO)/gds.sha: $(PARTITION_ECO)/final.odb FORCE
	$(call stamp,$(PARTITION_ECO)/final.def flow/gds.py)
$(PARTITION_ECO)/final.gds: $(PARTITION_ECO)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PARTITION_ECO)/final.def -rd design=nsu_partition \
		-rd out_file=$@ > $(PARTITION_ECO)/gds.log 2>&1 || (tail $(PARTITION_ECO)/gds.log; exit 1)

$(PARTITION_ECO)/views/views.sha: $(PARTITION_ECO)/final.odb FORCE
	$(call stamp,$< flow/views_partition.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc)
$(PARTITION_ECO)/views/nsu_partition.lef: $(PARTITION_ECO)/views/views.sha
	for corner in slow typical fast; do \
		CORNER=$$corner DESIGN=nsu_partition OUT=$(PARTITION_ECO) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash \
			-exit -threads $(THREADS) -log $(PARTITION_ECO)/views/views_$$corner.log flow/views_partition.tcl || exit 1; \
	done

# The bench of the ECO'd design reads the vectors that the patched model writes in the copy
signoff-partition-eco: $(PARTITION_ECO)/final.gds $(PARTITION_ECO)/synth.v $(ECO)/vectors.done
	$(SIGNOFF) run signoff/nsu_partition_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/partition_eco $(if $(RECORD),--record)

# TOP
# The top's routed layout is the one signed off before the ECO: its DEF is read again over the changed
# partition's abstract into the ECO's own database (flow/top_eco.tcl), and its GDS is merged again with the
# changed partition
$(TOP_ECO)/final.sha: $(TOP)/eco.odb $(PARTITION_ECO)/views/nsu_partition.lef FORCE
	$(call stamp,$(TOP)/eco.def $(PARTITION_ECO)/views/nsu_partition.lef flow/top_eco.tcl $(FLOW_COMMON))
$(TOP_ECO)/final.odb: $(TOP_ECO)/final.sha
	TOP_START=$(TOP) DESIGN=nsu_top OUT=$(@D) THREADS=$(THREADS) PARTITION_VIEWS=$(PARTITION_ECO)/views \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(@D)/top_eco.log flow/top_eco.tcl

$(TOP_ECO)/gds.sha: $(TOP_ECO)/final.odb $(PARTITION_ECO)/final.gds $(PARTITION_ECO)/views/nsu_partition.lef FORCE
	$(call stamp,$(TOP_ECO)/final.def $(PARTITION_ECO)/views/nsu_partition.lef $(PARTITION_ECO)/final.gds flow/gds.py)
$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(TOP_ECO)/final.def -rd design=nsu_top \
		-rd blocks=$(abspath $(PARTITION_ECO)/views/nsu_partition.lef):$(abspath $(PARTITION_ECO)/final.gds) \
		-rd out_file=$@ > $(TOP_ECO)/gds.log 2>&1 || (tail $(TOP_ECO)/gds.log; exit 1)

# The top's sign-off reads the partition's: its LVS takes the block as clean only once the block has passed
signoff-top-eco: $(TOP_ECO)/final.gds $(TOP)/synth.v $(ECO)/vectors.done signoff-partition-eco
	$(SIGNOFF) run signoff/nsu_top_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/top_eco $(if $(RECORD),--record)

# OWN CHECKS OF THE ECO'D LAYOUTS
# The same checks as before the ECO, on the changed partition's netlist and parasitics and the patched RTL,
# each in a folder of its own
ECO_FLAT_ARGS = --partition-netlist $(PARTITION_ECO)/final.v --partition-spef-slow $(PARTITION_ECO)/final_slow.spef \
	--partition-spef-fast $(PARTITION_ECO)/final_fast.spef --out $(BUILD)/flat_timing_eco
ECO_CHECKS := check-scan-partition-eco check-scan-top-eco check-flat-timing-eco check-budgets-eco check-clocks-eco \
	check-reset-x-eco

.PHONY: $(ECO_CHECKS) signoff-eco

check-scan-partition-eco: $(PARTITION_ECO)/final.odb
	scripts/check_scan.sh --level partition --netlist $(PARTITION_ECO)/final.v --out $(BUILD)/scan_check_eco/partition

check-scan-top-eco: $(TOP)/eco.odb $(PARTITION_ECO)/final.odb
	scripts/check_scan.sh --level top --partition-netlist $(PARTITION_ECO)/final.v --out $(BUILD)/scan_check_eco/top

check-flat-timing-eco: $(TOP)/eco.odb $(PARTITION_ECO)/final.odb
	scripts/check_flat_timing.sh $(ECO_FLAT_ARGS)

check-budgets-eco: $(TOP)/eco.odb $(PARTITION_ECO)/final.odb
	scripts/check_budgets.sh $(ECO_FLAT_ARGS)

check-clocks-eco: $(TOP)/eco.odb $(PARTITION_ECO)/final.odb
	scripts/check_clocks.sh $(ECO_FLAT_ARGS)

check-reset-x-eco: $(ECO)/src.done
	scripts/check_reset_x.sh --rtl $(ECO_SRC)/rtl --out $(BUILD)/reset_x/eco

# The ECO's sign-off at both levels and its own checks, alone or as the last parts of make signoff
ECO_PARTS := signoff-partition-eco signoff-top-eco $(ECO_CHECKS)
signoff-eco:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(ECO_PARTS) \
		THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) || \
		{ echo "make signoff-eco: a part failed (the errors above name it)"; exit 1; }; \
	echo "make signoff-eco: every part passed"

# LAYOUT PICTURES AFTER THE ECO
# Committed to runs/ with the run that made them
.PHONY: pictures-eco
pictures-eco: $(PARTITION_ECO)/final.gds $(TOP_ECO)/final.gds
	$(KLAYOUT) -zz -r flow/picture.py -rd gds_file=$(PARTITION_ECO)/final.gds -rd out_file=runs/nsu_partition_eco_layout.png \
		-rd width=1500 -rd height=1000
	$(KLAYOUT) -zz -r flow/picture.py -rd gds_file=$(TOP_ECO)/final.gds -rd out_file=runs/nsu_top_eco_layout.png \
		-rd width=1500 -rd height=1170
