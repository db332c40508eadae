# usage: TOP_ODB=build/rps_top/final.odb PROBE_ODB=OUT.odb openroad -exit scripts/keepout_probe.tcl
# Writes a copy of the top with one M2 wire across the sensor keep-out, on
# which check_top_floorplan.tcl must fail its keep-out signal wire item.

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set keepout [lindex [$block getBlockages] 0]
set box [$keepout getBBox]
set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

set net [odb::dbNet_create $block probe_keepout]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr { [$box xMin] - 1000 }] $y
$encoder addPoint [expr { [$box xMax] + 1000 }] $y
$encoder end

write_db $::env(PROBE_ODB)
