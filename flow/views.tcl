# Libraries of one corner, the database and its parasitics, for the hand-off views

set platform $::env(FLOW_PLATFORM)
set corner $::env(VIEWS_CORNER)
set tag [string toupper $corner]

source $platform/liberty_suppressions.tcl

set cell_libraries {}

# One corner a session: with several loaded, write_timing_model gives every view the slow
# delays. Standard cells come first, so the session's units are ps and fF.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        # The kit keeps an old SIMPLE_RVT_FF name as a link to the new file, so links are
        # resolved before counting.
        set found {}
        foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*] {
            if {[file type $file] eq "link"} {
                set file [file join [file dirname $file] [file readlink $file]]
            }
            lappend found [file normalize $file]
        }
        set found [lsort -unique $found]
        if {[llength $found] != 1} {
            error "expected one $group $flavour $tag Liberty file, found [llength $found]"
        }
        read_liberty [lindex $found 0]
        lappend cell_libraries [lindex $found 0]
    }
}

# The SRAMs have one typical view, which every corner uses under the SDC's 10% derates.
foreach macro {fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(VIEWS_DB)

# Parasitics
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
    report_parasitic_annotation
    puts "views: parasitics from $::env(VIEWS_SPEF), the one SPEF for every corner"
} else {
    source $platform/setRC.tcl
    if {[file exists flow/layer_rc.tcl]} {
        source flow/layer_rc.tcl
    }
    estimate_parasitics -placement
    puts "views: no SPEF given, parasitics estimated from placement"
}

# A name in the SDC that matches nothing stops the session.
set ::sdc_misses {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::sdc_misses $message }
    ::sta::sta_warn_unchecked $id $message
}
proc read_views_sdc {file} {
    set ::sdc_misses {}
    read_sdc $file
    if {[llength $::sdc_misses]} {
        error "$file names [llength $::sdc_misses] object(s) that do not exist: [join $::sdc_misses {; }]"
    }
}

# Clocks are propagated on a database with its clock tree, and ideal before it.
if {$::env(VIEWS_CLOCKS) ni {propagated ideal}} {
    error "VIEWS_CLOCKS is '$::env(VIEWS_CLOCKS)', not propagated or ideal"
}
set propagated [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
