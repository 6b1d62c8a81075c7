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
	$(call stamp,$< flow/cts_partition.tcl $(BACKEND_COMMON))
$(PARTITION)/cts.odb: $(PARTITION)/cts.sha
	$(call openroad,nsu_partition,cts_partition)

$(PARTITION)/route.sha: $(PARTITION)/cts.odb FORCE
	$(call stamp,$< flow/route_partition.tcl $(BACKEND_COMMON))
$(PARTITION)/route.odb: $(PARTITION)/route.sha
	$(call openroad,nsu_partition,route_partition)

$(PARTITION)/final.sha: $(PARTITION)/route.odb FORCE
	$(call stamp,$< flow/finish_partition.tcl flow/check_supplies.tcl $(BACKEND_COMMON))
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
	$(SIGNOFF) run signoff/nsu_partition.toml -j $(THREADS) --out $(BUILD)/signoff/partition
