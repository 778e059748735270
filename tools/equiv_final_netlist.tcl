read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# the scan outputs are new in the layout and are not compared
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_DIR)/in/netlist.v
