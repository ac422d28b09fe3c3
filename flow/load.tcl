# Libraries, design and constraints for one of our own stages

set platform $::env(FLOW_PLATFORM)
set design_from $::env(FLOW_INPUT)

source $platform/liberty_suppressions.tcl

# Slow corner, every flavour
# Standard cells come first, so the session's units are ps and fF.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Physical views and netlist
if {[file extension $design_from] eq ".odb"} {
    read_db $design_from
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::env(FLOW_MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $design_from
    link_design $::env(FLOW_DESIGN)
}

set dont_use_file [open $platform/dont_use.txt]
set_dont_use [get_lib_cells [split [string trim [read $dont_use_file]]]]
close $dont_use_file

# Scan flops go in ahead of the SDC, because its exceptions hold on to the old flops' pins.
if {[info exists ::env(FLOW_SCAN_SWAP)] && $::env(FLOW_SCAN_SWAP) eq "1"} {
    source flow/scan_swap.tcl
}

# A name in the SDC that matches nothing stops the stage.
set ::sdc_misses {}
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} { lappend ::sdc_misses $message }
        ::sta::sta_warn_unchecked $id $message
    }
}
read_sdc $::env(FLOW_SDC)
if {[llength $::sdc_misses]} {
    error "the SDC names [llength $::sdc_misses] object(s) that do not exist: [join $::sdc_misses {; }]"
}

# Parasitics for placement, with our own fit to extraction over the platform's values
source $platform/setRC.tcl
source flow/layer_rc.tcl

# Every supply pin on a net of its kind
proc check_supply_pins {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
        }
    }
    if {$loose} {
        error "$loose supply pins are not on a supply net of their kind"
    }
}
