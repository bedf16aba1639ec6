# Estimates the wires from the placement or from the global routes kept in the database, extracts them and
# reads them back as the final reports do, or reads a SPEF file as it stands.
proc load_wires {wires folder name} {
    global cut_resistance platform
    switch -glob -- $wires {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        extract {
            dict for {layer ohms} $cut_resistance {
                [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            }
            define_process_corner -ext_model_index 0 rcx
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $folder/$name.spef
            read_spef $folder/$name.spef
        }
        *.spef {
            read_spef $wires
        }
        default {
            puts "Error: correlation wires $wires are neither placement, global_route, extract nor a SPEF file"
            exit 1
        }
    }
}
