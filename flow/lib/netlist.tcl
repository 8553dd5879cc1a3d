# Netlist of a layout database (NETLIST_DB) as Verilog (NETLIST_OUT), without the cells
# that carry no logic

source flow/lib/asap7.tcl

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(NETLIST_OUT)
