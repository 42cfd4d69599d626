# ==============================================================================
# routed_m8.tcl : stray signal wires and a turned journal macro
# ==============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Signal wire from M7 up to M8, and an M1 wire away from every pin
set net     [odb::dbNet_create $block case_stray_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 30000 20000
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint 30000 30000
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint 50000 50000
$encoder addPoint 52000 50000
$encoder end

# Journal macro at R180
foreach inst [$block getInsts] {
    if {[string match *u_bank0_m0 [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

write_db $::env(CASE_OUT)
