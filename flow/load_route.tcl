# Libraries at the slow and fast corners, database and constraints for the stages from the clock tree on

set platform $::env(FLOW_PLATFORM)
set design_from $::env(FLOW_INPUT)

source $platform/liberty_suppressions.tcl

# Hold is repaired at the fast corner and setup at the slow one, so both are loaded. The SRAMs
# have one typical view, which serves both corners under the SDC's 10% derates.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # The kit has a later SIMPLE RVT FF file beside the one that the other groups match.
            set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_db $design_from

set dont_use_file [open $platform/dont_use.txt]
set_dont_use [get_lib_cells [split [string trim [read $dont_use_file]]]]
close $dont_use_file

# A name in the SDC that matches nothing stops the stage.
set ::sdc_misses {}
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} { lappend ::sdc_misses $message }
        ::sta::sta_warn_unchecked $id $message
    }
}
proc read_flow_sdc {} {
    set ::sdc_misses {}
    read_sdc $::env(FLOW_SDC)
    if {[llength $::sdc_misses]} {
        error "the SDC names [llength $::sdc_misses] object(s) that do not exist: [join $::sdc_misses {; }]"
    }
}

# Once the tree is built, the port budgets follow its mean arrival at the registers, and the
# SDC picks the register nearest that mean when it is read. Sign-off reads it on extracted
# parasitics. Read before any parasitics, it picked another register, and in run 10 our reports
# read the md_ port paths up to 26 ps better than sign-off. So the stages that repair timing
# after the tree (cts, grt, eco) load the SDC without the tree, give the nets their parasitics
# with the clocks propagated, and then read it again with read_flow_sdc_on_tree. Stages that
# only route (drt, finish) set FLOW_CLOCK_TREE_BUILT and read it once.
if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)] && $::env(FLOW_CLOCK_TREE_BUILT) eq "1"} {
    set ::clock_tree_built 1
}
read_flow_sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# The second reading, with the tree built and the stage's parasitics in place. A port delay
# that was set with a reference register cannot be replaced, so the first reading must have
# been without the tree.
proc read_flow_sdc_on_tree {} {
    if {[info exists ::clock_tree_built]} {
        error "read_flow_sdc_on_tree: the SDC was already read with the tree built (FLOW_CLOCK_TREE_BUILT)"
    }
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    set chosen [array get ::clock_arrival::chosen]
    if {![llength $chosen]} {
        error "read_flow_sdc_on_tree: the SDC picked no reference register"
    }
    foreach {name pin} $chosen {
        puts "port budgets: reference [lindex [split $name ,] 1] for [lindex [split $name ,] 0]"
    }
}

# Parasitics
source $platform/setRC.tcl
source flow/layer_rc.tcl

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
