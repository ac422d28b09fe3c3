# A clock gate that check-scan must refuse in the capture cycle: ENA and SE of lane 0's
# clock gate are both taken from scan_enable. The gate is open while the chains shift, so
# the trace and the shift pass. In the capture cycle scan_enable is low and test_mode alone
# must keep the gate open, so the flops behind it miss the capture edge.
#
#   FLOW_INPUT=in.odb FLOW_OUTPUT=out.odb openroad -no_init -exit tests/cases/scan_capture_gate.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# The database keeps the brackets of the name escaped
set gate [$block findInst {u_lane\[0\].u_gate.u_icg}]
if {$gate eq "NULL"} { error "no clock gate u_lane\[0\].u_gate.u_icg" }
set port [$block findBTerm scan_enable]
if {$port eq "NULL"} { error "no port scan_enable" }
set net [$port getNet]
foreach pin {ENA SE} {
    set term [$gate findITerm $pin]
    $term disconnect
    $term connect $net
}
puts "ENA and SE of [$gate getName] on [$net getName]"

write_db $::env(FLOW_OUTPUT)
