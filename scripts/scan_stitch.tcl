# Chains 0 to 14 take the clk_smp flops and chain 15 the clk_cfg flops. Each
# domain is cut into strips of equal flop count from west to east, and a chain
# runs through its strip south to north and back in turn.
set block [ord::get_db_block]

proc clock_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set term [$cell findITerm $input]
        if {$term eq "NULL"} { return "" }
        set net [$term getNet]
    }
    return ""
}

set domains [dict create clk_smp {} clk_cfg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} { error "scan: [$inst getName] has no known clock ($source)" }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $x $y $inst]
}

proc chains {flops count} {
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set result {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lsort -integer -index 1 [lrange $flops $first $last]]
        if {$chain % 2} { set strip [lreverse $strip] }
        lappend result [lmap flop $strip { lindex $flop 2 }]
    }
    return $result
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { return $net }
    # A port that the RTL ties off gets a net of its own.
    if {$net ne "NULL"} { $term disconnect }
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
    return $net
}

# A chain must not end on a synchronizer's first stage, so such a flop trades
# places with the one before it.
proc stitch {block flops index} {
    set end [lindex $flops end]
    if {[string match *meta_stage* [$end getName]]} {
        set flops [lreplace $flops end-1 end $end [lindex $flops end-1]]
    }
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $flops {
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tied
    }
    return [llength $flops]
}

set index 0
foreach flops [chains [dict get $domains clk_smp] 15] {
    set length [stitch $block $flops $index]
    puts "scan: chain $index on clk_smp, $length flops"
    incr index
}
set length [stitch $block [lindex [chains [dict get $domains clk_cfg] 1] 0] 15]
puts "scan: chain 15 on clk_cfg, $length flops"
