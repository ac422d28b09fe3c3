# Copy of the LEF abstract with md_res_valid moved from the east edge to the north edge, for check_abstract

set in [open $::env(FLOW_INPUT)]
set text [read $in]
close $in

# Same M4 shape turned upright, 0.084 deep from the north edge at x = 200 um
set pattern {(PIN md_res_valid\n(?:[^\n]*\n)*?\s*LAYER M4 ;\n\s*)RECT\s+[^;]+;}
if {[regsub $pattern $text {\1RECT  200.000 161.916 200.024 162.000 ;} text] != 1} {
    error "$::env(FLOW_INPUT) has no M4 shape for md_res_valid"
}

set out [open $::env(FLOW_OUTPUT) w]
puts -nonewline $out $text
close $out
