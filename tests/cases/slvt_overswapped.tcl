# Placed database with RVT cells swapped to their SLVT twins until SLVT is 30% of the cells,
# for check_slvt

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells and the SLVT ones already there
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(ceil(0.30 * $cells)) - $slvt}]

set swapped 0
foreach inst [$block getInsts] {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "slvt_overswapped: $swapped RVT cells swapped to SLVT, $slvt SLVT before, of $cells cells"
if {$swapped < $wanted} {
    error "only $swapped RVT cells could be swapped, $wanted were needed for 30% SLVT"
}

write_db $::env(FLOW_OUTPUT)
