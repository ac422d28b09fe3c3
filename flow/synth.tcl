# Stock synthesis, with a delay target for ABC and every flip-flop named after its own register bit

# The stock speed script gives ABC no delay target, so it mapped the lane adders as ripple
# chains that met the whole period but left nothing for the synthesis gate. Our script is the
# same sequence with the target passed to the mapper and the sizing steps (ABC_DELAY_TARGET).
# The stock script's 'renames -wire' names a multi-bit flip-flop after the first word that it
# drives, so we split cells and nets first, so that each flop takes its own bit's name.
set ::abc_delay_script [file join [file dirname [file normalize [info script]]] abc_delay.script]

proc renames {args} {
    global abc_args
    set script [lsearch -exact $abc_args -script]
    lset abc_args [expr {$script + 1}] $::abc_delay_script
    set target [lsearch -exact $abc_args -D]
    if {$target < 0} {
        lappend abc_args -D $::env(ABC_DELAY_TARGET)
    } else {
        lset abc_args [expr {$target + 1}] $::env(ABC_DELAY_TARGET)
    }

    yosys splitcells
    yosys splitnets
    yosys rename {*}$args
}

# Units mapped by ABC each on its own
# ABC relaxes every path to the longest one that it is given, so a block can map its large
# units apart, each against its own critical path. SYNTH_UNITS lists them as module and
# instance pairs, empty for one flat ABC run, and a block that leaves it unset stops here
# rather than get a flat netlist unasked. The slang frontend names a unit's module
# <module>$<top>.<instance>, built here because make would expand the $.
# flow/synth_flatten.tcl flattens the units after mapping.
if {![info exists ::env(SYNTH_UNITS)]} {
    error "SYNTH_UNITS is not set: list the block's units, or set it empty for one flat ABC run"
}
set units $::env(SYNTH_UNITS)
if {[llength $units] % 2} {
    error "SYNTH_UNITS must hold module and instance pairs: $units"
}
set ::env(SYNTH_KEEP_MODULES) [lmap {module instance} $units {
    string cat $module {$} $::env(DESIGN_NAME) . $instance
}]

source $::env(SCRIPTS_DIR)/synth.tcl
