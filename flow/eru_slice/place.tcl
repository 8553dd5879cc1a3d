# eru_slice placement: chains, port buffers, global placement, repair and legal places

source flow/eru_slice/setup.tcl

read_stage 2_pdn
read_constraints

# Scan chains
# A quick placement by wire length gives the flops places to order the chains by.
global_placement -density $place_density
stitch_scan_chains scan_in scan_out $scan_chains $scan_chain_limit $scan_band $stage_dir/scan_chains.txt

# Port buffers
# buffer_ports leaves out the ports under case analysis, so the scan enable gets its
# buffer by hand; repair_design -case_ports then builds its tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]]} {
        insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# Global placement
global_placement -timing_driven -density $place_density

# Repair and detailed placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage
write_flow_checks
save_stage 3_place
