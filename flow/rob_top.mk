.PHONY: synth-top estimate-top floorplan-top scan-top macros-top pins-top power-top place-top cts-top groute-top route-top fill-top \
        final-top gds-top signoff-top image-top early-top early-top-netlist top clean-top standin-floorplan-top early-top-standin picture-top

# TOP SOURCES
TOP_OUT := $(BUILD)/rob_top
TOP_FLOW := flow/rob_top
TOP_SDC := constraints/rob_top.func.sdc
TOP_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv rtl/port/*_pkg.sv rtl/top/*_pkg.sv))
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)))
TOP_NETLIST := $(TOP_OUT)/synth/rob_top.v
TOP_SETUP := $(TOP_FLOW)/settings.tcl $(TOP_SDC) tools/tools.mk tools/top.mk

# PARTITION VIEWS
# The signed-off top is built on the routed partition's abstract and Liberty views. They are real
# prerequisites, made by the partition's own rules, so that a change to the partition reruns the top in the same
# call, and no order of jobs under make -j reaches the top before them. The paths are spelled out, since the
# partition's own variables are set after this file is read.
TOP_PORT_ABSTRACT := $(BUILD)/rob_port/abstract
# Every stage reads the settings, which stop on a missing view, so the fast view is one from the floorplan on.
TOP_PORT_VIEWS := $(TOP_PORT_ABSTRACT)/rob_port.lef $(TOP_PORT_ABSTRACT)/rob_port_slow.lib \
    $(TOP_PORT_ABSTRACT)/rob_port_fast.lib
TOP_PORT_CORNER_VIEWS := $(TOP_PORT_VIEWS)

# SYNTHESIS
# The partitions are black boxes, timed by their slow view.
$(TOP_OUT)/synth.hash: $(TOP_PORT_VIEWS) FORCE
	$(call hash_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth_rob_top.tcl tools/top.mk $(TOP_PORT_VIEWS),$(TOP_RTL))

$(TOP_NETLIST): $(TOP_OUT)/synth.hash
	@mkdir -p $(TOP_OUT)/logs
	PORT_LIB=$(TOP_PORT_ABSTRACT)/rob_port_slow.lib $(TOP_SYNTH_RUN) > $(TOP_OUT)/logs/synth.log 2>&1

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own. Every file that a stage writes and
# another rule or the sign-off configuration reads is an output of that stage, made with its database. The
# stage's stamp holds its inputs, its script, the shared setup and the partition views that it reads.
# $(1) stage, $(2) database before, $(3) more inputs, $(4) more outputs
define top_stage
$(TOP_OUT)/$(1).hash: $(2) $(3) $(TOP_SETUP) FORCE
	$$(call hash_stamp,$$@,$(2) $(TOP_FLOW)/$(1).tcl $(TOP_SETUP) $(3))

$(TOP_OUT)/$(1).odb $(4) &: $(TOP_OUT)/$(1).hash
	@mkdir -p $(TOP_OUT)/logs
	$$(call pnr,$(TOP_FLOW)/$(1).tcl,$(TOP_OUT)/logs/$(1).log)
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST),$(TOP_PORT_VIEWS)))
$(eval $(call top_stage,scan,$(TOP_OUT)/floorplan.odb,$(TOP_PORT_VIEWS)))
$(eval $(call top_stage,macros,$(TOP_OUT)/scan.odb,$(TOP_PORT_VIEWS)))
$(eval $(call top_stage,pins,$(TOP_OUT)/macros.odb,$(TOP_PORT_VIEWS)))
$(eval $(call top_stage,power,$(TOP_OUT)/pins.odb,$(TOP_PORT_VIEWS)))
$(eval $(call top_stage,place,$(TOP_OUT)/power.odb,$(TOP_FLOW)/stitch.tcl $(TOP_PORT_VIEWS),$(TOP_OUT)/place.def))

# The stages from the clock tree on load both corners, both modes, the clock procedures and the router's own
# settings.
TOP_LATE_SETUP := $(TOP_FLOW)/clocks.tcl constraints/rob_top.shift.sdc $(PNR_SETTINGS) $(TOP_PORT_CORNER_VIEWS)
$(eval $(call top_stage,cts,$(TOP_OUT)/place.odb,$(TOP_LATE_SETUP),$(TOP_OUT)/cts.def))
$(eval $(call top_stage,groute,$(TOP_OUT)/cts.odb,$(TOP_LATE_SETUP)))
$(eval $(call top_stage,route,$(TOP_OUT)/groute.odb,$(TOP_LATE_SETUP) $(TOP_FLOW)/spread.tcl,$(TOP_OUT)/route.def))
$(eval $(call top_stage,fill,$(TOP_OUT)/route.odb,$(TOP_LATE_SETUP)))

# The final stage is an ECO on the routed and filled layout, which repairs the last misses on extracted wires.
# It writes the layout that sign-off reads (DEF), the netlist that the own checks and the hand-off read, and the
# extracted wires of the filled layout that it repaired on.
$(eval $(call top_stage,final,$(TOP_OUT)/fill.odb,$(TOP_LATE_SETUP) $(TOP_FLOW)/spread.tcl,$(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/fill.spef))

# PARTITION STAND-IN, BEFORE THE PARTITION HAS VIEWS
# Only for the time before the partition is routed: a netlist synthesized without the partition's timing, a LEF
# and Liberty made from the partition's RTL ports, and from them a floorplan and an early constraint check, all in
# a folder of their own. Nothing of the signed-off flow reads this folder.
TOP_STANDIN := $(BUILD)/rob_top_standin
TOP_STANDIN_NETLIST := $(TOP_STANDIN)/synth/rob_top.v

$(TOP_STANDIN_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth_rob_top.tcl tools/top.mk
	@mkdir -p $(TOP_STANDIN)/logs
	TOP_OUT=$(TOP_STANDIN) $(TOP_SYNTH_RUN) > $(TOP_STANDIN)/logs/synth.log 2>&1

$(TOP_STANDIN)/estimate/rob_port.ports.json: $(TOP_RTL)
	@mkdir -p $(@D)
	$(TOP_PORTS_RUN) -o $@ $(filter rtl/common/% rtl/port/%,$(TOP_RTL)) > /dev/null

$(TOP_STANDIN)/estimate/rob_port.lef: $(TOP_STANDIN)/estimate/rob_port.ports.json $(TOP_FLOW)/port_estimate.tcl
	tclsh $(TOP_FLOW)/port_estimate.tcl $< $(@D)

standin-floorplan-top: $(TOP_STANDIN_NETLIST) $(TOP_STANDIN)/estimate/rob_port.lef
	TOP_OUT=$(TOP_STANDIN) TOP_PORT_STANDIN=1 $(call pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_STANDIN)/logs/floorplan.log)
	@grep '^floorplan:' $(TOP_STANDIN)/logs/floorplan.log

# The estimate has one view, not one a corner, so the early check reads no Liberty for the partition: sign-off
# then says that the partition's paths were not judged.
early-top-standin: $(TOP_STANDIN_NETLIST) $(TOP_STANDIN)/estimate/rob_port.lef
	signoff run signoff/rob_top.toml --early $(TOP_STANDIN_NETLIST) -D port_views=$(TOP_STANDIN)/estimate \
	    --out $(BUILD)/signoff/rob_top.standin

synth-top: $(TOP_NETLIST)
estimate-top: $(TOP_STANDIN)/estimate/rob_port.lef
floorplan-top: $(TOP_OUT)/floorplan.odb
scan-top: $(TOP_OUT)/scan.odb
macros-top: $(TOP_OUT)/macros.odb
pins-top: $(TOP_OUT)/pins.odb
power-top: $(TOP_OUT)/power.odb
place-top: $(TOP_OUT)/place.odb
cts-top: $(TOP_OUT)/cts.odb
groute-top: $(TOP_OUT)/groute.odb
route-top: $(TOP_OUT)/route.odb
fill-top: $(TOP_OUT)/fill.odb
final-top: $(TOP_OUT)/final.odb $(TOP_OUT)/final.spef
top: place-top image-top

# EXTRACTION AND FINAL TIMING
$(TOP_OUT)/report.hash: $(TOP_OUT)/final.odb FORCE
	$(call hash_stamp,$@,$(TOP_OUT)/final.odb $(TOP_FLOW)/report.tcl $(TOP_SETUP) $(TOP_LATE_SETUP),)

$(TOP_OUT)/final.spef: $(TOP_OUT)/report.hash
	$(call pnr,$(TOP_FLOW)/report.tcl,$(TOP_OUT)/logs/report.log)
	@grep -E '^(clocks:|worst slack|tns)' $(TOP_OUT)/logs/report.log

# GDS
# The partitions come from their routed GDS. The SRAMs have no drawn layout in the platform and stay empty black
# boxes. The partition's paths are spelled out, since its own variables are set after this file is read.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_PORT_OUT := $(BUILD)/rob_port
TOP_GDS_OPTIONS := -rd tech_file=$(TOP_PLATFORM)/KLayout/asap7.lyt \
    -rd lef_files="$(addprefix $(TOP_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef) $(abspath $(TOP_PORT_OUT)/abstract/rob_port.lef)" \
    -rd gds_files="$(addprefix $(TOP_PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds) $(abspath $(TOP_PORT_OUT)/final.gds)" \
    -rd black_box_cells="fakeram_256x128 fakeram_256x64"

$(TOP_OUT)/gds.hash: $(TOP_OUT)/final.def $(TOP_PORT_OUT)/final.gds FORCE
	$(call hash_stamp,$@,$(TOP_OUT)/final.def $(TOP_PORT_OUT)/final.gds $(TOP_FLOW)/gds.py,$(TOP_GDS_OPTIONS))

$(TOP_OUT)/final.gds: $(TOP_OUT)/gds.hash
	klayout -zz -r $(TOP_FLOW)/gds.py $(TOP_GDS_OPTIONS) -rd def_file=$(TOP_OUT)/final.def -rd out_file=$@ \
	    > $(TOP_OUT)/logs/gds.log 2>&1
	@grep '^gds:' $(TOP_OUT)/logs/gds.log

gds-top: $(TOP_OUT)/final.gds

# SIGN-OFF
# The top reads the partition's routed GDS and its views, so both levels are built first.
signoff-top: $(TOP_NETLIST) $(TOP_OUT)/final.def $(TOP_OUT)/final.gds $(TOP_OUT)/final.spef views-port
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rob_top.toml

SIGNOFF_TARGETS += signoff-top

# PICTURE
$(TOP_OUT)/placed.png: $(TOP_OUT)/place.odb $(TOP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_OUT)/logs/image.log 2>&1

image-top: $(TOP_OUT)/placed.png

# The README's picture of the routed top, committed with its generator flow/picture.tcl; it needs ImageMagick.
doc/images/layout.png: $(TOP_OUT)/final.def $(TOP_PORT_VIEWS) flow/picture.tcl
	@mkdir -p $(TOP_OUT)/logs
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(TOP_OUT)/logs/picture.log 2>&1
	@grep '^picture:' $(TOP_OUT)/logs/picture.log

picture-top: doc/images/layout.png

# EARLY SIGN-OFF
early-top: $(TOP_OUT)/place.odb
	signoff run signoff/rob_top.toml --early $(TOP_OUT)/place.def

# The synthesized top on the routed partition's views; continuous integration runs the stand-in's instead.
early-top-netlist: $(TOP_NETLIST) views-port
	signoff run signoff/rob_top.toml --early $(TOP_NETLIST)

clean-top:
	rm -rf $(TOP_OUT)
