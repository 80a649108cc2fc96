# expect: skew .* to g_port.1..u_dest_queue.u_queue_ram.u_sram/clk
# the clock wire of port 1's SRAM is rerouted as a 170 um loop down to the south edge and back on M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [$block findInst {g_port\[1\].u_dest_queue.u_queue_ram.u_sram}]
set load [$sram findITerm clk]
set net [$load getNet]
set driver [$net getFirstOutput]
lassign [$driver getAvgXY] -> x0 y0
lassign [$load getAvgXY] -> x1 y1
set turn [expr {[[$block getDieArea] yMin] + 2 * $dbu}]

if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x0 $y0
$encoder addITerm $driver
$encoder addPoint $x0 $turn
$encoder addPoint $x1 $turn
$encoder addPoint $x1 $y1
$encoder addITerm $load
$encoder end
