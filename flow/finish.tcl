# Final views and extracted timing
source flow/closure.tcl
load_closure_stage filled

# Write the database, DEF and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
puts "Wrote $out/final.odb, final.def and final.v"

# Extract the routed wires and report both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
report_closure final
