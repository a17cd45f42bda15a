read_db $::env(SPARE_CUT_INPUT)
set inst [[ord::get_db_block] findInst spare_00_NAND2x1_0]
if {$inst eq "NULL"} {
    error "no spare_00_NAND2x1_0"
}
[$inst findITerm A] disconnect
puts "disconnected spare_00_NAND2x1_0/A"
write_db $::env(SPARE_CUT_OUTPUT)
