# HAND-OFF VIEWS
# For each level, before and after the write-back ECO: GDS, LEF, Liberty at each corner, netlist, SPEF at each
# corner, SDC by mode and the routed database, in build/handoff/LEVEL. None of it is committed; make handoff
# rebuilds it from the layouts.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := nsu_partition nsu_top nsu_partition_eco nsu_top_eco

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@for level in $(HANDOFF_LEVELS); do echo "$(HANDOFF)/$$level: $$(ls $(HANDOFF)/$$level | wc -l) files"; done

# LEVEL FOLDER: the cell name, the layout folder, the partition views that it was timed with, the GDS, the
# netlist and the three SPEF files (slow, typical, fast)
define handoff_copy
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/sdc
	cp $(3) $(HANDOFF)/$(1)/$(2).gds
	cp $(4) $(HANDOFF)/$(1)/$(2).v
	cp $(5) $(HANDOFF)/$(1)/$(2)_slow.spef
	cp $(6) $(HANDOFF)/$(1)/$(2)_typical.spef
	cp $(7) $(HANDOFF)/$(1)/$(2)_fast.spef
	cp $(8) $(HANDOFF)/$(1)/$(2).odb
	cp constraints/$(2).func.case.sdc constraints/$(2).func.sdc constraints/$(2).shift.case.sdc \
		constraints/$(2).shift.sdc $(HANDOFF)/$(1)/sdc/
endef

# The partition's views were written by its own flow, one corner a session
handoff-nsu_partition: $(PARTITION)/final.gds $(PARTITION)/views/nsu_partition.lef
	$(call handoff_copy,nsu_partition,nsu_partition,$(PARTITION)/final.gds,$(PARTITION)/final.v,\
		$(PARTITION)/final_slow.spef,$(PARTITION)/final_nominal.spef,$(PARTITION)/final_fast.spef,$(PARTITION)/final.odb)
	cp $(PARTITION)/views/nsu_partition.lef $(PARTITION)/views/nsu_partition_{slow,typ,fast}.lib $(HANDOFF)/nsu_partition/

handoff-nsu_partition_eco: $(PARTITION_ECO)/final.gds $(PARTITION_ECO)/views/nsu_partition.lef
	$(call handoff_copy,nsu_partition_eco,nsu_partition,$(PARTITION_ECO)/final.gds,$(PARTITION_ECO)/final.v,\
		$(PARTITION_ECO)/final_slow.spef,$(PARTITION_ECO)/final_nominal.spef,$(PARTITION_ECO)/final_fast.spef,\
		$(PARTITION_ECO)/final.odb)
	cp $(PARTITION_ECO)/views/nsu_partition.lef $(PARTITION_ECO)/views/nsu_partition_{slow,typ,fast}.lib \
		$(HANDOFF)/nsu_partition_eco/

# The top's views are written here, one corner a session, with the partition views that it is timed with
define top_views
	for corner in slow typical fast; do \
		CORNER=$$corner VIEW_DIR=$(2) DESIGN=nsu_top OUT=$(TOP) THREADS=$(THREADS) PARTITION_VIEWS=$(1) \
			$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(2)/views_$$corner.log \
			flow/views_top.tcl || exit 1; \
	done
endef

$(TOP)/views.sha: $(TOP)/eco.odb $(TOP_VIEWS)/nsu_partition.lef FORCE
	$(call stamp,$< $(TOP_VIEWS)/nsu_partition.lef $(TOP_VIEWS)/nsu_partition_slow.lib $(TOP_VIEWS)/nsu_partition_typ.lib \
		$(TOP_VIEWS)/nsu_partition_fast.lib flow/views_top.tcl $(TOP_FLOW_COMMON) constraints/nsu_top.func.sdc)
$(TOP)/views/nsu_top.lef: $(TOP)/views.sha
	mkdir -p $(@D)
	$(call top_views,$(TOP_VIEWS),$(@D))

$(TOP_ECO)/views.sha: $(TOP)/eco.odb $(PARTITION_ECO)/views/nsu_partition.lef FORCE
	$(call stamp,$< $(PARTITION_ECO)/views/nsu_partition.lef $(PARTITION_ECO)/views/nsu_partition_slow.lib \
		$(PARTITION_ECO)/views/nsu_partition_typ.lib $(PARTITION_ECO)/views/nsu_partition_fast.lib flow/views_top.tcl \
		$(TOP_FLOW_COMMON) constraints/nsu_top.func.sdc)
$(TOP_ECO)/views/nsu_top.lef: $(TOP_ECO)/views.sha
	mkdir -p $(@D)
	$(call top_views,$(PARTITION_ECO)/views,$(@D))

handoff-nsu_top: $(TOP)/final.gds $(TOP)/views/nsu_top.lef
	$(call handoff_copy,nsu_top,nsu_top,$(TOP)/final.gds,$(TOP)/eco.v,\
		$(TOP)/eco_slow.spef,$(TOP)/eco_nominal.spef,$(TOP)/eco_fast.spef,$(TOP)/eco.odb)
	cp $(TOP)/views/nsu_top.lef $(TOP)/views/nsu_top_{slow,typ,fast}.lib $(HANDOFF)/nsu_top/

# After the ECO the top's layout, netlist and parasitics are the ones before it; its database is read over the
# changed partition's abstract, its GDS holds the changed partition, and its timing views are written again
# with the changed partition's views
handoff-nsu_top_eco: $(TOP_ECO)/final.gds $(TOP_ECO)/views/nsu_top.lef
	$(call handoff_copy,nsu_top_eco,nsu_top,$(TOP_ECO)/final.gds,$(TOP)/eco.v,\
		$(TOP)/eco_slow.spef,$(TOP)/eco_nominal.spef,$(TOP)/eco_fast.spef,$(TOP_ECO)/final.odb)
	cp $(TOP_ECO)/views/nsu_top.lef $(TOP_ECO)/views/nsu_top_{slow,typ,fast}.lib $(HANDOFF)/nsu_top_eco/
