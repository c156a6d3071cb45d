# ============================================================================
# metrics_slvt_swap.tcl : tile copy with every third cell made SLVT
# ============================================================================
# Each swap keeps the cell and its drive and changes only the flavour, so the
# share rises to about a third.

read_db $::env(CHECKPOINT)
read_lef $::env(SLVT_LEF)

set block   [ord::get_db_block]
set count   0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} continue
    if {[incr count] % 3 == 0 && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
