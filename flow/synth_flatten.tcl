# Kept modules flattened into the top after mapping, with the names of a flat synthesis

foreach lib [glob $::env(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
    yosys read_liberty -lib $lib
}
foreach macro $::env(FLOW_MACROS) {
    yosys read_liberty -lib $::env(FLOW_PLATFORM)/lib/NLDM/$macro.lib
}
yosys read_verilog $::env(FLOW_INPUT)
yosys hierarchy -check -top $::env(FLOW_DESIGN)
yosys setattr -mod -unset keep_hierarchy
# Dots, as in the flat netlist, so that constraints and reports name the same registers
yosys scratchpad -set flatten.separator .
yosys flatten
# Units mapped apart keep logic whose outputs no other unit reads: 234 registers (the bank
# read's unused column bits and the reserved request bits) and about 1,100 gates in run 8.
yosys opt_clean
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_OUTPUT)
