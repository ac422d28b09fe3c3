# Connectivity and placement of a netlist or database, as text for flow/functional_eco_patch.py

set platform $::env(FLOW_PLATFORM)
set design_from $::env(ECO_DUMP_INPUT)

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
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ECO_DUMP_OUTPUT) w]

# Masters and their signal pins
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        puts $out "master [$master getName] [$master getType]"
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $out "mterm [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
        }
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

# Instances, with each signal pin's net (- for none)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    puts $out [format "inst %s %s %.3f %.3f %d %s" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$inst isDoNotTouch] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $out "pin [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}

# Nets that carry a clock or a supply, and the wired ones
foreach net [$block getNets] {
    set wired [expr {[$net getWire] ne "NULL"}]
    puts $out "net [$net getName] [$net getSigType] $wired [$net isDoNotTouch]"
}
close $out
