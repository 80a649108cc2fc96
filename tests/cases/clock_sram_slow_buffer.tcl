# expect: skew .* to g_port.1..u_dest_queue.u_queue_ram.u_sram/clk
# the buffer of port 1's SRAM clock becomes a hold delay cell, which keeps its pins and wires
set block [ord::get_db_block]
set sram [$block findInst {g_port\[1\].u_dest_queue.u_queue_ram.u_sram}]
set driver [[[$sram findITerm clk] getNet] getFirstOutput]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$delay_cell eq "NULL"} { error "case: no HB4xp67_ASAP7_75t_L in the database" }
[$driver getInst] swapMaster $delay_cell
