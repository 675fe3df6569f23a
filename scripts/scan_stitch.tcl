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

# Each chain meets its ports through a buffer of its own, placed at the pin
# and legalized with the rest.
proc port_buffer {block name index} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "${name}_buffer_$index"]
    set pin [[$block findBTerm "$name\[$index\]"] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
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
    set buffer [port_buffer $block scan_in $index]
    [$buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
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
    set buffer [port_buffer $block scan_out $index]
    [$buffer findITerm A] connect $previous
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    set port_side [odb::dbNet_create $block "scan_out_buffered_$index"]
    $out connect $port_side
    [$buffer findITerm Y] connect $port_side
    # What drove the tied-off port is left without a load: remove it back to
    # its tie cell.
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        set driver [lindex [$tied getITerms] 0]
        set next "NULL"
        if {$driver ne "" && [$driver isOutputSignal]} {
            set cell [$driver getInst]
            set input [$cell findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $tied
        set tied $next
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
