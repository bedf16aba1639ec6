.PHONY: synth-top estimate-top floorplan-top macros-top pins-top power-top place-top image-top early-top \
        early-top-netlist top clean-top

# TOP SOURCES
TOP_OUT := $(BUILD)/rob_top
TOP_FLOW := flow/rob_top
TOP_SDC := constraints/rob_top.func.sdc
TOP_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv rtl/port/*_pkg.sv rtl/top/*_pkg.sv))
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)))
TOP_NETLIST := $(TOP_OUT)/synth/rob_top.v
TOP_SETUP := $(TOP_FLOW)/settings.tcl $(TOP_SDC) tools/tools.mk tools/top.mk
TOP_PORT_VIEWS := $(wildcard $(BUILD)/rob_port/abstract/rob_port.lef $(BUILD)/rob_port/abstract/rob_port_slow.lib)

# SYNTHESIS
# The partitions are black boxes, timed by their slow view where it exists.
$(TOP_OUT)/synth.hash: FORCE
	$(call hash_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth_rob_top.tcl tools/top.mk $(TOP_PORT_VIEWS),$(TOP_RTL))

$(TOP_NETLIST): $(TOP_OUT)/synth.hash
	@mkdir -p $(TOP_OUT)/logs
	PORT_LIB=$(BUILD)/rob_port/abstract/rob_port_slow.lib $(TOP_SYNTH_RUN) > $(TOP_OUT)/logs/synth.log 2>&1

# PARTITION STAND-IN
# Until the partition's abstract exists, the floorplan reads a LEF and Liberty made from its RTL ports.
$(TOP_OUT)/estimate/rob_port.ports.json: $(TOP_RTL)
	@mkdir -p $(@D)
	$(TOP_PORTS_RUN) -o $@ $(filter rtl/common/% rtl/port/%,$(TOP_RTL)) > /dev/null

$(TOP_OUT)/estimate/rob_port.lef: $(TOP_OUT)/estimate/rob_port.ports.json $(TOP_FLOW)/port_estimate.tcl
	tclsh $(TOP_FLOW)/port_estimate.tcl $< $(@D)

# The partition's views are hashed but never made from here, so that this flow does not run the partition's.
TOP_PORT_ESTIMATE := $(if $(TOP_PORT_VIEWS),,$(TOP_OUT)/estimate/rob_port.lef)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
define top_stage
$(TOP_OUT)/$(1).hash: $(2) FORCE
	$$(call hash_stamp,$$@,$(2) $(TOP_FLOW)/$(1).tcl $(TOP_SETUP) $(3))

$(TOP_OUT)/$(1).odb: $(TOP_OUT)/$(1).hash
	@mkdir -p $(TOP_OUT)/logs
	$$(call pnr,$(TOP_FLOW)/$(1).tcl,$(TOP_OUT)/logs/$(1).log)
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_PORT_ESTIMATE),$(TOP_PORT_VIEWS)))
$(eval $(call top_stage,macros,$(TOP_OUT)/floorplan.odb))
$(eval $(call top_stage,pins,$(TOP_OUT)/macros.odb))
$(eval $(call top_stage,power,$(TOP_OUT)/pins.odb))
$(eval $(call top_stage,place,$(TOP_OUT)/power.odb))

synth-top: $(TOP_NETLIST)
estimate-top: $(TOP_OUT)/estimate/rob_port.lef
floorplan-top: $(TOP_OUT)/floorplan.odb
macros-top: $(TOP_OUT)/macros.odb
pins-top: $(TOP_OUT)/pins.odb
power-top: $(TOP_OUT)/power.odb
place-top: $(TOP_OUT)/place.odb
top: place-top image-top

# PICTURE
$(TOP_OUT)/placed.png: $(TOP_OUT)/place.odb $(TOP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_OUT)/logs/image.log 2>&1

image-top: $(TOP_OUT)/placed.png

# EARLY SIGN-OFF
early-top: $(TOP_OUT)/place.odb
	signoff run signoff/rob_top.toml --early $(TOP_OUT)/place.def

early-top-netlist: $(TOP_NETLIST)
	signoff run signoff/rob_top.toml --early $(TOP_NETLIST)

clean-top:
	rm -rf $(TOP_OUT)
