.PHONY: handoff clean-handoff

# HAND-OFF VIEWS
# Each level's views go to build/handoff/<level>/, and a manifest of their sha256 with the commit and the run
# goes beside them. Name the run on the command line (make handoff HANDOFF_RUN=handoff-2). The paths of both
# levels are spelled out, since their own variables are set after this file is read.
HANDOFF := $(BUILD)/handoff
HANDOFF_FLOW := flow/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RUN ?= unnamed
HANDOFF_CORNERS := slow typical fast

define handoff_copy
@mkdir -p $(@D)
cp $(1) $@
endef

# PARTITION
# Layout, abstract and Liberty views come from the partition's own flow. Its extraction rules hold one RC
# model, so the one SPEF is shipped under the name of every corner.
HANDOFF_PORT := $(HANDOFF)/rob_port
HANDOFF_PORT_SOURCE := $(BUILD)/rob_port
HANDOFF_PORT_VIEWS := $(addprefix $(HANDOFF_PORT_SOURCE)/abstract/,rob_port.lef \
    $(foreach corner,$(HANDOFF_CORNERS),rob_port_$(corner).lib))
HANDOFF_PORT_FILES := $(addprefix $(HANDOFF_PORT)/,rob_port.gds rob_port.lef rob_port.v rob_port.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),rob_port_$(corner).lib rob_port_$(corner).spef) \
    rob_port.func.sdc rob_port.shift.sdc)

$(HANDOFF_PORT)/rob_port.gds: $(HANDOFF_PORT_SOURCE)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_PORT)/rob_port.lef: $(HANDOFF_PORT_SOURCE)/abstract/rob_port.lef
	$(call handoff_copy,$<)

$(HANDOFF_PORT)/rob_port_%.lib: $(HANDOFF_PORT_SOURCE)/abstract/rob_port_%.lib
	$(call handoff_copy,$<)

$(HANDOFF_PORT)/rob_port_%.spef: $(HANDOFF_PORT_SOURCE)/final.spef
	$(call handoff_copy,$<)

$(HANDOFF_PORT)/rob_port.v: $(HANDOFF_PORT_SOURCE)/final.def
	$(call handoff_copy,$(HANDOFF_PORT_SOURCE)/final.v)

$(HANDOFF_PORT)/rob_port.pg.v: $(HANDOFF_PORT_SOURCE)/final.def $(HANDOFF_FLOW)/port_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call pnr,$(HANDOFF_FLOW)/port_netlist.tcl,$(HANDOFF_LOGS)/port_netlist.log)

$(HANDOFF_PORT)/rob_port.%.sdc: constraints/rob_port.%.sdc $(HANDOFF_PORT_SOURCE)/final.def \
        $(HANDOFF_PORT_SOURCE)/final.spef $(HANDOFF_FLOW)/boundary_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rob_port HANDOFF_MODE=$* $(call pnr,$(HANDOFF_FLOW)/boundary_sdc.tcl,$(HANDOFF_LOGS)/rob_port_$*.log)
	@grep '^handoff:' $(HANDOFF_LOGS)/rob_port_$*.log

# TOP
# The top's GDS already holds the partitions' layouts. Its other views are written here, one corner a
# session, from an SDC without its driving cells, as the partition's are.
HANDOFF_TOP := $(HANDOFF)/rob_top
HANDOFF_TOP_SOURCE := $(BUILD)/rob_top
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,rob_top.gds rob_top.lef rob_top.v rob_top.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),rob_top_$(corner).lib rob_top_$(corner).spef) \
    rob_top.func.sdc rob_top.shift.sdc)
HANDOFF_TOP_SETUP := flow/rob_top/settings.tcl flow/rob_top/clocks.tcl $(PNR_SETTINGS)

$(HANDOFF_TOP)/rob_top.gds: $(HANDOFF_TOP_SOURCE)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/rob_top.v: $(HANDOFF_TOP_SOURCE)/final.odb
	$(call handoff_copy,$(HANDOFF_TOP_SOURCE)/final.v)

$(HANDOFF_WORK)/rob_top.view.sdc: constraints/rob_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define handoff_top_views
$(HANDOFF_TOP)/rob_top_$(1).lib $(HANDOFF_TOP)/rob_top_$(1).spef $(2) &: $(HANDOFF_TOP_SOURCE)/final.odb \
        $(HANDOFF_PORT_VIEWS) $(HANDOFF_WORK)/rob_top.view.sdc $(HANDOFF_FLOW)/top_views.tcl $(HANDOFF_TOP_SETUP)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	VIEW_CORNER=$(1) $$(call pnr,$(HANDOFF_FLOW)/top_views.tcl,$(HANDOFF_LOGS)/rob_top_$(1).log)
	@grep -E '^(clocks: $(1) registers|worst slack)' $(HANDOFF_LOGS)/rob_top_$(1).log
endef

$(eval $(call handoff_top_views,slow,$(HANDOFF_TOP)/rob_top.lef $(HANDOFF_TOP)/rob_top.pg.v))
$(eval $(call handoff_top_views,typical))
$(eval $(call handoff_top_views,fast))

$(HANDOFF_TOP)/rob_top.%.sdc: constraints/rob_top.%.sdc $(HANDOFF_TOP_SOURCE)/final.odb $(HANDOFF_TOP)/rob_top_slow.spef \
        $(HANDOFF_PORT_VIEWS) $(HANDOFF_FLOW)/boundary_sdc.tcl $(HANDOFF_TOP_SETUP)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rob_top HANDOFF_MODE=$* $(call pnr,$(HANDOFF_FLOW)/boundary_sdc.tcl,$(HANDOFF_LOGS)/rob_top_$*.log)
	@grep '^handoff:' $(HANDOFF_LOGS)/rob_top_$*.log

# MANIFEST
# Rewritten on every call, so that it names the commit and the run that asked for it.
$(HANDOFF)/manifest.sha256: $(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES) FORCE
	{ echo "# commit $$(git describe --always --dirty --abbrev=12)"; echo "# run $(HANDOFF_RUN)"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES)); } > $@
	@head -2 $@

# One router session at a time, also under make -j.
.NOTPARALLEL: $(HANDOFF)/manifest.sha256

handoff: $(HANDOFF)/manifest.sha256

clean-handoff:
	rm -rf $(HANDOFF)
