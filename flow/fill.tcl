# Filler cells
source flow/closure.tcl
load_closure_stage trimmed

# Fill the rows with fillers of every threshold flavour
# Each flavour has its own implant, so a gap beside an SLVT cell takes an SLVT filler. Decap cells are left out
# after routing, because their first-metal shapes can break spacing to the routed wires.
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies placed

# Report and save
estimate_parasitics -placement
report_closure filled
write_stage filled
