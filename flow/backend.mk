# PARTITION BACKEND
KLAYOUT ?= klayout
SIGNOFF ?= signoff
BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc

.PHONY: cts-partition route-partition final-partition gds-partition views-partition-final signoff-partition

cts-partition: $(PARTITION)/cts.odb
route-partition: $(PARTITION)/route.odb
final-partition: $(PARTITION)/final.odb
gds-partition: $(PARTITION)/final.gds
views-partition-final: $(PARTITION)/views/nsu_partition.lef

$(PARTITION)/cts.sha: $(PARTITION)/place.odb FORCE
	$(call stamp,$< flow/cts_partition.tcl flow/clock_balance.tcl $(BACKEND_COMMON))
$(PARTITION)/cts.odb: $(PARTITION)/cts.sha
	$(call openroad,nsu_partition,cts_partition)

$(PARTITION)/route.sha: $(PARTITION)/cts.odb FORCE
	$(call stamp,$< flow/route_partition.tcl $(BACKEND_COMMON))
$(PARTITION)/route.odb: $(PARTITION)/route.sha
	$(call openroad,nsu_partition,route_partition)

# The routed wires are extracted in a session of their own, because extraction drops the router's patches
$(PARTITION)/extract.sha: $(PARTITION)/route.odb FORCE
	$(call stamp,$< flow/extract.tcl $(BACKEND_COMMON))
$(PARTITION)/routed_slow.spef: $(PARTITION)/extract.sha
	$(call openroad,nsu_partition,extract)

$(PARTITION)/final.sha: $(PARTITION)/route.odb $(PARTITION)/routed_slow.spef FORCE
	$(call stamp,$< $(PARTITION)/routed_slow.spef $(PARTITION)/routed_fast.spef flow/finish_partition.tcl \
		flow/check_supplies.tcl $(BACKEND_COMMON))
$(PARTITION)/final.odb: $(PARTITION)/final.sha
	$(call openroad,nsu_partition,finish_partition)

$(PARTITION)/gds.sha: $(PARTITION)/final.odb FORCE
	$(call stamp,$(PARTITION)/final.def flow/gds.py)
$(PARTITION)/final.gds: $(PARTITION)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(PARTITION)/final.def -rd design=nsu_partition \
		-rd out_file=$@ > $(PARTITION)/gds.log 2>&1 || (tail $(PARTITION)/gds.log; exit 1)

# Each timing view is written in a session with one corner loaded
$(PARTITION)/views/views.sha: $(PARTITION)/final.odb FORCE
	$(call stamp,$< flow/views_partition.tcl $(FLOW_COMMON) constraints/nsu_partition.func.sdc)
$(PARTITION)/views/nsu_partition.lef: $(PARTITION)/views/views.sha
	for corner in slow typical fast; do \
		CORNER=$$corner DESIGN=nsu_partition OUT=$(PARTITION) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash \
			-exit -threads $(THREADS) -log $(PARTITION)/views/views_$$corner.log flow/views_partition.tcl || exit 1; \
	done

signoff-partition: $(PARTITION)/final.gds $(PARTITION)/synth.v
	$(SIGNOFF) run signoff/nsu_partition.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/partition $(if $(RECORD),--record)

# TOP BACKEND
TOP_BACKEND_COMMON := flow/backend.tcl $(TOP_FLOW_COMMON) constraints/nsu_top.func.sdc \
	$(TOP_VIEWS)/nsu_partition_slow.lib $(TOP_VIEWS)/nsu_partition_fast.lib

.PHONY: cts-top route-top final-top eco-top gds-top signoff-top

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
eco-top: $(TOP)/eco.odb
gds-top: $(TOP)/final.gds

$(TOP)/cts.sha: $(TOP)/place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/fanout_trees.tcl flow/clock_balance.tcl $(TOP_BACKEND_COMMON))
$(TOP)/cts.odb: $(TOP)/cts.sha
	$(call openroad,nsu_top,cts)

$(TOP)/route.sha: $(TOP)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/route_layers.tcl $(TOP_BACKEND_COMMON))
$(TOP)/route.odb: $(TOP)/route.sha
	$(call openroad,nsu_top,route)

$(TOP)/extract.sha: $(TOP)/route.odb FORCE
	$(call stamp,$< flow/extract.tcl $(TOP_BACKEND_COMMON))
$(TOP)/routed_slow.spef: $(TOP)/extract.sha
	$(call openroad,nsu_top,extract)

$(TOP)/final.sha: $(TOP)/route.odb $(TOP)/routed_slow.spef FORCE
	$(call stamp,$< $(TOP)/routed_slow.spef $(TOP)/routed_fast.spef flow/finish.tcl flow/route_layers.tcl flow/check_supplies.tcl \
		$(TOP_BACKEND_COMMON))
$(TOP)/final.odb: $(TOP)/final.sha
	$(call openroad,nsu_top,finish)

# The last misses of the routed top are mended by a timing ECO on its routed database; eco.odb is the
# top's final layout. The ECO runs in rounds, each a session of its own that starts from the round before,
# until a round's extracted setup and hold meet (eco_round.txt says "met") or ECO_ROUNDS have run.
ECO_ROUNDS := 3
$(TOP)/eco.sha: $(TOP)/final.odb FORCE
	$(call stamp,$< $(TOP)/final_slow.spef $(TOP)/final_nominal.spef $(TOP)/final_fast.spef flow/eco_top.tcl \
		flow/route_layers.tcl flow/check_supplies.tcl $(TOP_BACKEND_COMMON))
$(TOP)/eco.odb: $(TOP)/eco.sha
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
		echo "eco-top: round $$round"; \
		ECO_ROUND=$$round DESIGN=nsu_top OUT=$(@D) THREADS=$(THREADS) PARTITION_VIEWS=$(TOP_VIEWS) \
			PARTITION_SCAN_REPORT=$(PARTITION)/scan_chains.rpt $(OPENROAD) -no_init -no_splash -exit \
			-threads $(THREADS) -log $(@D)/eco_top_$$round.log flow/eco_top.tcl || exit 1; \
		grep -qx met $(@D)/eco_round.txt && exit 0; \
	done; \
	echo "eco-top: extracted setup or hold still missed after $(ECO_ROUNDS) rounds; the sign-off judges eco.odb"

$(TOP)/gds.sha: $(TOP)/eco.odb $(PARTITION)/final.gds FORCE
	$(call stamp,$(TOP)/eco.def $(TOP_VIEWS)/nsu_partition.lef $(PARTITION)/final.gds flow/gds.py)
$(TOP)/final.gds: $(TOP)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(TOP)/eco.def -rd design=nsu_top \
		-rd blocks=$(abspath $(TOP_VIEWS)/nsu_partition.lef):$(abspath $(PARTITION)/final.gds) \
		-rd out_file=$@ > $(TOP)/gds.log 2>&1 || (tail $(TOP)/gds.log; exit 1)

# The top's LVS takes the partition as clean only once the partition's own sign-off has passed
signoff-top: $(TOP)/final.gds $(TOP)/synth.v signoff-partition
	$(SIGNOFF) run signoff/nsu_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/top $(if $(RECORD),--record)

# LAYOUT PICTURES
# Committed to runs/ with the run that made them
.PHONY: pictures
pictures: $(PARTITION)/final.gds $(TOP)/final.gds
	$(KLAYOUT) -zz -r flow/picture.py -rd gds_file=$(PARTITION)/final.gds -rd out_file=runs/nsu_partition_layout.png \
		-rd width=1500 -rd height=1000
	$(KLAYOUT) -zz -r flow/picture.py -rd gds_file=$(TOP)/final.gds -rd out_file=runs/nsu_top_layout.png \
		-rd width=1500 -rd height=1170
