# Netlist view of metal revision 1
read_db $::env(M1_NETLIST_DB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(M1_NETLIST)
puts "netlist: wrote $::env(M1_NETLIST) from $::env(M1_NETLIST_DB)"
