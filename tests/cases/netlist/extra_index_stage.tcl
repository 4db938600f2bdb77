# One more register ahead of the flop of index bit 3 at stage group 5
set block [ord::get_db_block]
set db [ord::get_db]

# Find the flop behind the port, through any output buffers
set net [[$block findBTerm {sg5_wr_index[3]}] getNet]
set flop ""
while {$flop eq ""} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            set flop $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}

# Insert a flop and an inverter, which keeps the polarity, on its data input
set data [$flop findITerm D]
set upstream [$data getNet]
set stage [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] case_extra_stage]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] case_extra_stage_inverter]
set stage_out [odb::dbNet_create $block case_extra_stage_qn]
set inverted [odb::dbNet_create $block case_extra_stage_q]
[$stage findITerm D] connect $upstream
[$stage findITerm CLK] connect [[$flop findITerm CLK] getNet]
[$stage findITerm QN] connect $stage_out
[$inverter findITerm A] connect $stage_out
[$inverter findITerm Y] connect $inverted
$data disconnect
$data connect $inverted
puts "[$stage getName] added ahead of [$flop getName]"
