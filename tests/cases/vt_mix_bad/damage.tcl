# ----------------------------------------------------------------------
# damage.tcl    Copy of the ECO database with its RVT cells at LVT
# ----------------------------------------------------------------------

read_db $::env(ECO_DB)
set db [ord::get_db]

foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

write_db $::env(DAMAGED_DB)
