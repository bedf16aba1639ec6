SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: FORCE help ci function-top function-port model port synth-port floorplan-port scan-port pins-port pdn-port gpl-port \
        place-port abstract-port image-port check-port equiv-port early-port cts-port route-port final-port gds-port \
        views-port signoff-port \
        signoff release versions clean-port

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
-include flow/rob_top.mk flow/correlation.mk
-include checks/checks.mk $(filter-out checks/checks.mk,$(sort $(wildcard checks/*.mk)))

help:
	@echo "targets: synth-port floorplan-port place-port cts-port route-port final-port gds-port views-port image-port"
	@echo "         signoff-port check-port equiv-port early-port ci model versions"

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and not
# on new dates.
define hash_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# PORT PARTITION SOURCES
PORT_OUT := $(BUILD)/rob_port
PORT_FLOW := flow/rob_port
PORT_SDC := constraints/rob_port.func.sdc
PORT_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv rtl/port/*_pkg.sv))
PORT_RTL := $(PORT_PACKAGES) $(filter-out $(PORT_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/port/*.sv)))
PORT_NETLIST := $(PORT_OUT)/synth/rob_port.v
PORT_SETUP := $(PORT_FLOW)/config.tcl $(PORT_FLOW)/load.tcl $(PORT_SDC) tools/tools.mk

# SYNTHESIS
$(PORT_OUT)/synth.hash: FORCE
	$(call hash_stamp,$@,$(PORT_RTL) $(PORT_SDC) tools/synth_rob_port.tcl tools/tools.mk,$(PORT_RTL))

$(PORT_NETLIST): $(PORT_OUT)/synth.hash
	@mkdir -p $(PORT_OUT)/logs
	$(call synthesize,rob_port,$(PORT_OUT)/synth,$(PORT_SDC) $(PORT_RTL),$(PORT_OUT)/logs/synth.log)
	@grep '^Note: \[FLOW-040\]' $(PORT_OUT)/logs/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before, and writes its own database and DEF, and some a netlist
# that other rules read. Its stamp holds the previous DEF, its script and the shared setup, so an edit reruns
# that stage and those after it.
# $(1) stage, $(2) DEF before, $(3) more inputs, $(4) more outputs
define port_stage
$(PORT_OUT)/$(1).hash: $(2) $(3) FORCE
	$$(call hash_stamp,$$@,$(2) $(PORT_FLOW)/$(1).tcl $(PORT_SETUP) $(3))

$(PORT_OUT)/$(1).odb $(PORT_OUT)/$(1).def $(4) &: $(PORT_OUT)/$(1).hash
	@mkdir -p $(PORT_OUT)/logs
	$$(call pnr,$(PORT_FLOW)/$(1).tcl,$(PORT_OUT)/logs/$(1).log)
endef

$(eval $(call port_stage,floorplan,$(PORT_NETLIST)))
$(eval $(call port_stage,scan,$(PORT_OUT)/floorplan.def))
$(eval $(call port_stage,pins,$(PORT_OUT)/scan.def))
$(eval $(call port_stage,pdn,$(PORT_OUT)/pins.def))
$(eval $(call port_stage,gpl,$(PORT_OUT)/pdn.def,$(PORT_FLOW)/stitch.tcl,$(PORT_OUT)/gpl.v))
$(eval $(call port_stage,place,$(PORT_OUT)/gpl.def,,$(PORT_OUT)/place.v))

# The stages from the clock tree on load both corners and the layout tool's own settings.
PORT_LATE_SETUP := $(PORT_FLOW)/corners.tcl $(PNR_SETTINGS)
$(eval $(call port_stage,cts,$(PORT_OUT)/place.def,$(PORT_LATE_SETUP)))
$(eval $(call port_stage,route,$(PORT_OUT)/cts.def,$(PORT_LATE_SETUP)))
$(eval $(call port_stage,final,$(PORT_OUT)/route.def,$(PORT_LATE_SETUP),$(PORT_OUT)/final.v))

# EXTRACTION AND FINAL TIMING
$(PORT_OUT)/report.hash: $(PORT_OUT)/final.def FORCE
	$(call hash_stamp,$@,$(PORT_OUT)/final.def $(PORT_FLOW)/report.tcl $(PORT_SETUP) $(PORT_LATE_SETUP),)

$(PORT_OUT)/final.spef: $(PORT_OUT)/report.hash
	$(call pnr,$(PORT_FLOW)/report.tcl,$(PORT_OUT)/logs/report.log)
	@grep -E '^(wns|tns|worst slack)' $(PORT_OUT)/logs/report.log

synth-port: $(PORT_NETLIST)
floorplan-port: $(PORT_OUT)/pdn.def
scan-port: $(PORT_OUT)/scan.def
pins-port: $(PORT_OUT)/pins.def
pdn-port: $(PORT_OUT)/pdn.def
gpl-port: $(PORT_OUT)/gpl.def
place-port: $(PORT_OUT)/place.def
cts-port: $(PORT_OUT)/cts.def
route-port: $(PORT_OUT)/route.def
final-port: $(PORT_OUT)/final.def $(PORT_OUT)/final.spef
port: place-port abstract-port image-port

# GDS
# The platform's layer map and cell layouts are read where they lie.
PORT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PORT_GDS_OPTIONS := -rd tech_file=$(PORT_PLATFORM)/KLayout/asap7.lyt \
    -rd lef_files="$(addprefix $(PORT_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef)" \
    -rd gds_files="$(addprefix $(PORT_PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)"

$(PORT_OUT)/gds.hash: $(PORT_OUT)/final.def FORCE
	$(call hash_stamp,$@,$(PORT_OUT)/final.def $(PORT_FLOW)/gds.py,$(PORT_GDS_OPTIONS))

$(PORT_OUT)/final.gds: $(PORT_OUT)/gds.hash
	klayout -zz -r $(PORT_FLOW)/gds.py $(PORT_GDS_OPTIONS) -rd def_file=$(PORT_OUT)/final.def -rd out_file=$@ \
	    > $(PORT_OUT)/logs/gds.log 2>&1
	@grep '^gds:' $(PORT_OUT)/logs/gds.log

gds-port: $(PORT_OUT)/final.gds

# HAND-OFF VIEWS
# The Liberty views of the routed partition are written one corner a session, from the SDC without its
# driving cells.
PORT_ABSTRACT := $(PORT_OUT)/abstract
PORT_VIEW_SDC := $(PORT_ABSTRACT)/rob_port.view.sdc

$(PORT_VIEW_SDC): $(PORT_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PORT_ABSTRACT)/abstract.hash: $(PORT_OUT)/final.def $(PORT_OUT)/final.spef FORCE
	$(call hash_stamp,$@,$(PORT_OUT)/final.def $(PORT_OUT)/final.spef $(PORT_SDC) $(PORT_FLOW)/abstract.tcl $(PORT_SETUP))

$(PORT_ABSTRACT)/rob_port.lef $(PORT_ABSTRACT)/rob_port_slow.lib &: $(PORT_ABSTRACT)/abstract.hash $(PORT_VIEW_SDC)
	VIEW_CORNER=slow $(call pnr,$(PORT_FLOW)/abstract.tcl,$(PORT_OUT)/logs/abstract_slow.log)

$(PORT_ABSTRACT)/rob_port_fast.lib: $(PORT_ABSTRACT)/abstract.hash $(PORT_VIEW_SDC)
	VIEW_CORNER=fast $(call pnr,$(PORT_FLOW)/abstract.tcl,$(PORT_OUT)/logs/abstract_fast.log)

$(PORT_ABSTRACT)/rob_port_typical.lib: $(PORT_ABSTRACT)/abstract.hash $(PORT_VIEW_SDC)
	VIEW_CORNER=typical $(call pnr,$(PORT_FLOW)/abstract.tcl,$(PORT_OUT)/logs/abstract_typical.log)

views-port: $(PORT_ABSTRACT)/rob_port.lef $(PORT_ABSTRACT)/rob_port_slow.lib $(PORT_ABSTRACT)/rob_port_fast.lib \
            $(PORT_ABSTRACT)/rob_port_typical.lib
abstract-port: views-port

# PICTURE
$(PORT_OUT)/placed.png: $(PORT_OUT)/place.def $(PORT_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(PORT_FLOW)/image.tcl > $(PORT_OUT)/logs/image.log 2>&1

image-port: $(PORT_OUT)/placed.png

# FLOORPLAN AND SCAN CHECK
check-port: $(PORT_OUT)/gpl.def $(PORT_FLOW)/check.tcl
	$(call pnr,$(PORT_FLOW)/check.tcl,$(PORT_OUT)/logs/check.log)
	@grep '^check:' $(PORT_OUT)/logs/check.log

# EQUIVALENCE
# The netlist after global placement holds the scan chains and is proved against the RTL with scan_en at 0.
equiv-port: $(PORT_OUT)/gpl.def
	$(call prove_port,$(PORT_OUT)/gpl.v,$(PORT_OUT)/synth/stages,$(PORT_OUT)/equiv,$(PORT_RTL),$(PORT_OUT)/logs/equiv.log)
	@grep 'Verdict' $(PORT_OUT)/logs/equiv.log

# EARLY SIGN-OFF
early-port: $(PORT_OUT)/gpl.def
	signoff run signoff/rob_port.toml --early $(PORT_OUT)/gpl.def

# SIGN-OFF
# SIGNOFF_FLAGS passes options to the sign-off command of every level. The release target builds the same as
# signoff and applies the release bars, under which an open item fails.
# SIGNOFF_JOBS pins the cores of each level's run, so that one level's run and the other level's layout
# stages (four threads) fit the machine side by side under make -j2.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10

signoff-port: $(PORT_NETLIST) $(PORT_OUT)/final.def $(PORT_OUT)/final.gds views-port
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rob_port.toml

# Other fragments add the levels that they sign off to SIGNOFF_TARGETS.
signoff: signoff-port $(SIGNOFF_TARGETS)

release: SIGNOFF_FLAGS := --release
release: signoff

# CONTINUOUS INTEGRATION
# Other fragments add their checks to CI_TARGETS.
# The flow's own check-port overlaps check-floorplan-port, which has been seen to fail on bad inputs,
# so CI runs the latter.
CI_TARGETS += gpl-port equiv-port early-port early-top-standin function-top function-port
ci: $(CI_TARGETS)

# FUNCTION CHECKS
# Testbench, mutants and (from RTL freeze on) coverage of each level, each run with its own report folder.
function-top:
	signoff run signoff/rob_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/rob_top-function

function-port:
	signoff run signoff/rob_port.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/rob_port-function

# MODEL
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is not there" >&2
	@exit 1
endif

versions:
	@$(tool_versions)

clean-port:
	rm -rf $(PORT_OUT)
