# a start that differs from release 1.1 by one cell's size, for the ECO's start guard
set input $::env(ECO_RESIZE_INPUT)
set output $::env(ECO_RESIZE_OUTPUT)
read_db $input
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        $inst swapMaster $master
        puts "resized [$inst getName] to [$master getName]"
        break
    }
}
write_db $output
