# Scan stitching by location: eight chains from scan_in[i] to scan_out[i]
#
# Chains 0 to 6 take the clk registers, cut by x into seven stripes of equal count. Inside a
# stripe the registers are taken one clock-gate domain at a time, from south to north, and
# each domain runs up its left half and down its right half. Consecutive registers then share
# a gated clock, and mostly a leaf buffer, so that few hops need hold buffers after the tree.
# Chain 7 takes the ring_clk registers the same way.
# SDFH has only QN, so each hop inverts. No chain ends on a synchronizer's first stage.
# The tie cells that held SI low until now are removed.

source flow/load.tcl
set block [ord::get_db_block]

# Clock port behind a register's clock pin: through the clock gates back to a port
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver $it }
        }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
        set iterm [$gate findITerm CLK]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by clock
set by_clock [dict create clk {} ring_clk {}]
# Spare flops (flow/spares.tcl) stay off the chains: their CLK, SI and SE are on their group's tie.
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_g* [$inst getName]]} { incr spare_flops; continue }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $by_clock $port]} {
        error "register [$inst getName] is clocked from '$port', neither clk nor ring_clk"
    }
    lassign [centre $inst] x y
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend by_clock $port [list $inst $x $y [$clock_net getName]]
}
puts "scan stitch: [llength [dict get $by_clock clk]] clk registers, [llength [dict get $by_clock ring_clk]] ring_clk registers, $spare_flops spare flops left off the chains"

# One chain from a list of {inst x y}: up the left half, down the right half
proc snake {entries} {
    set sorted [lsort -integer -index 1 $entries]
    set half [expr {[llength $sorted] / 2}]
    set left [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set right [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    return [lmap entry [concat $left $right] {lindex $entry 0}]
}

# One chain by clock-gate domain: domains by the y of their centre, each as a snake
proc by_domain {entries} {
    set domains [dict create]
    foreach entry $entries {
        dict lappend domains [lindex $entry 3] $entry
    }
    set order {}
    dict for {net members} $domains {
        set sum 0
        foreach entry $members { incr sum [lindex $entry 2] }
        lappend order [list $net [expr {$sum / [llength $members]}]]
    }
    set chain {}
    foreach domain [lsort -integer -index 1 $order] {
        lappend chain {*}[snake [dict get $domains [lindex $domain 0]]]
    }
    return $chain
}

proc synchronizer_first_stage {inst} {
    return [string match "*_sync.stage1*" [$inst getName]]
}

set chains {}
set clk_regs [lsort -integer -index 1 [dict get $by_clock clk]]
set per_chain [expr {int(ceil([llength $clk_regs] / 7.0))}]
for {set c 0} {$c < 7} {incr c} {
    lappend chains [by_domain [lrange $clk_regs [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]]
}
lappend chains [by_domain [dict get $by_clock ring_clk]]

# Hops between clock-gate domains
set crossings 0
foreach chain $chains {
    set previous ""
    foreach inst $chain {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $net ne $previous} { incr crossings }
        set previous $net
    }
}
puts "scan stitch: $crossings hops change clock-gate domain"

# A chain must not end on a synchronizer's first stage: move the last one that is not forward.
set fixed {}
foreach chain $chains {
    if {[synchronizer_first_stage [lindex $chain end]]} {
        for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
            if {![synchronizer_first_stage [lindex $chain $k]]} break
        }
        if {$k < 0} { error "a chain holds only synchronizer first stages" }
        set last [lindex $chain $k]
        set chain [concat [lreplace $chain $k $k] [list $last]]
    }
    lappend fixed $chain
}
set chains $fixed

# Free each SI from its tie, and remove ties left without loads
proc free_si {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    set loads 0
    set ties {}
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { lappend ties [$it getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            if {![string match TIELO* [[$tie getMaster] getName]]} {
                error "SI net [$net getName] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# The net that a flop's QN drives, made if the output was unconnected
proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $qn connect $net
    }
    return $net
}

set report [open $::env(FLOW_OUTPUT).chains w]
for {set c 0} {$c < 8} {incr c} {
    set chain [lindex $chains $c]
    # Chain input: the scan_in port's own net, which has no loads yet
    set in_net [[$block findBTerm "scan_in\[$c\]"] getNet]
    if {$in_net eq "NULL"} { error "scan_in\[$c\] has no net" }
    set previous $in_net
    foreach inst $chain {
        set si [$inst findITerm SI]
        free_si $si
        $si connect $previous
        set previous [output_net $inst]
    }
    # Chain output: the buffer in front of scan_out[c] takes the last QN in place of its tie
    set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set driver ""
    foreach it [$out_net getITerms] {
        if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$c\] is not driven by a port buffer"
    }
    set buffer_in [$driver findITerm A]
    set tie_net [$buffer_in getNet]
    $buffer_in disconnect
    if {$tie_net ne "NULL"} {
        set left 0
        foreach it [$tie_net getITerms] { if {![$it isOutputSignal]} { incr left } }
        if {$left == 0} {
            foreach it [$tie_net getITerms] { odb::dbInst_destroy [$it getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    $buffer_in connect $previous
    set clock [expr {$c < 7 ? "clk" : "ring_clk"}]
    puts "scan stitch: chain $c on $clock, [llength $chain] registers, ends on [[lindex $chain end] getName]"
    puts $report "chain $c $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
}
close $report

# Every SI is now on a chain, and no tie is left on one
set loose 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_g* [$inst getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { incr loose; continue }
    foreach it [$net getITerms] {
        if {[$it isOutputSignal] && [string match TIE* [[[$it getInst] getMaster] getName]]} { incr loose }
    }
}
if {$loose} { error "$loose scan inputs are not on a chain" }

detailed_placement
check_placement -verbose
global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
