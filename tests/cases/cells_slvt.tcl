# ==============================================================================
# cells_slvt.tcl : every RVT cell swapped to its SLVT twin
# ==============================================================================

read_db $::env(CASE_DB)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "cells_slvt: $swapped cells swapped to SLVT"

write_db $::env(CASE_OUT)
