# Copy of a Liberty view without the setup and hold checks of md_req_valid, for check_timing_model

set in [open $::env(FLOW_INPUT)]
set text [read $in]
close $in

# Keep the pin, drop its timing groups
set start [string first "\n    pin(\"md_req_valid\") \{" $text]
if {$start < 0} {
    error "$::env(FLOW_INPUT) has no pin md_req_valid"
}
set end [string first "\n    \}" $text $start]
set group [string range $text $start $end]
set kept [regexp -all -inline {\n      (?:direction|capacitance) : [^\n]*} $group]
if {[llength $kept] != 2 || ![string match "*timing()*" $group]} {
    error "md_req_valid in $::env(FLOW_INPUT) is not a pin with timing groups"
}
set text [string replace $text $start $end "\n    pin(\"md_req_valid\") \{[join $kept {}]\n"]

set out [open $::env(FLOW_OUTPUT) w]
puts -nonewline $out $text
close $out
