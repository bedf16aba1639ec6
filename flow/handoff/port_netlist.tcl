source flow/rob_port/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $out/final.odb

# The power-aware netlist leaves out the taps and fillers, as the final netlist does, because they have
# supply pins only.
write_verilog -include_pwr_gnd -remove_cells [concat $tap_cell $fill_cells] build/handoff/rob_port/rob_port.pg.v
