source flow/rob_port/config.tcl

# Reads the previous stage's database with the slow-corner libraries and the functional constraints.
proc load_stage {database} {
    global tech_lef cell_lefs dont_use platform min_routing_layer max_routing_layer
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    if {[string match *.v $database]} {
        read_verilog $database
        link_design rob_port
    } else {
        read_db $database
        set_routing_layers -signal $min_routing_layer-$max_routing_layer
    }
    read_sdc constraints/rob_port.func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}
