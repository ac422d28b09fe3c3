# Placed database whose spares were disturbed three ways, for check_spares: one resized, one
# removed, and one whose dont_touch was cleared

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set resized [$block findInst spare_g000_nand2_0]
set removed [$block findInst spare_g001_inv_0]
set loosened [$block findInst spare_g002_xor2_0]
if {$resized eq "NULL" || $removed eq "NULL" || $loosened eq "NULL"} {
    error "the database lacks the spares that this case disturbs"
}

# A resize to the planned master would disturb nothing
if {[[$resized getMaster] getName] eq "NAND2x2_ASAP7_75t_L"} {
    error "spare_g000_nand2_0 is planned as NAND2x2_ASAP7_75t_L, so it cannot be resized to it"
}
$resized setDoNotTouch 0
if {![$resized swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]]} { error "swapMaster failed" }
$resized setDoNotTouch 1
set tie_net [$block findNet spare_g001_lo]
$tie_net setDoNotTouch 0
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
$tie_net setDoNotTouch 1
$loosened setDoNotTouch 0

puts "spares_disturbed: spare_g000_nand2_0 resized, spare_g001_inv_0 removed, spare_g002_xor2_0 no longer dont_touch"
write_db $::env(FLOW_OUTPUT)
