# Chains 0 to 14 take the clk_smp flops and chain 15 the clk_cfg flops. Each
# domain is cut into strips of equal flop count from west to east, and a chain
# runs through its strip south to north and back in turn.
set block [ord::get_db_block]

# The clock's source port and the clock gates on the way to it.
proc clock_path {net} {
    set gates {}
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gates] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input A
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set input CLK
            lappend gates [$cell getName]
        }
        set term [$cell findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return [list "" $gates]
}

set domains [dict create clk_smp {} clk_cfg {}]
set gates [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_path [[$inst findITerm CLK] getNet]] source path
    if {![dict exists $domains $source]} { error "scan: [$inst getName] has no known clock ($source)" }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $x $y $inst]
    dict set gates [$inst getName] $path
}

# RESET VALUES
# A chain that ends on a flop without a reset value (the SRAM read capture
# registers) leaves its scan_out unknown after reset. The timer's constant
# propagation is stepped through the flops one clock cycle at a time, with both
# reset pins and the scan controls held low, for eight cycles. A flop counts as
# set by reset once its D input is constant and every clock gate before it has
# a constant 1 on its enable.
set held {}
foreach port {rst_smp_n rst_cfg_n scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
    lappend held [get_ports $port]
}
set reset_known [dict create]
for {set cycle 0} {$cycle < 8} {incr cycle} {
    set settled {}
    dict for {name path} $gates {
        if {[dict exists $reset_known $name]} continue
        set value [sta::pin_sim_logic_value [get_pins $name/D]]
        if {$value ni {0 1}} continue
        set open 1
        foreach gate $path {
            if {[sta::pin_sim_logic_value [get_pins $gate/ENA]] ne "1"} { set open 0 }
        }
        if {$open} { lappend settled $name $value }
    }
    foreach {name value} $settled {
        dict set reset_known $name $value
        set_case_analysis [expr {1 - $value}] [get_pins $name/QN]
        lappend held [get_pins $name/QN]
    }
}
foreach pin $held { unset_case_analysis $pin }
puts "scan: [dict size $reset_known] flops set by reset within 8 cycles"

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

# A chain ends on the last flop of its strip that reset sets, moved to the end.
# The first stages of the synchronizers are set by reset too, but a chain must
# never end on one of them.
proc stitch {block flops index} {
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        set name [[lindex $flops $last] getName]
        if {[dict exists $::reset_known $name] && ![string match *meta_stage* $name]} break
    }
    if {$last < 0} { error "scan: chain $index has no flop that reset sets" }
    set flops [concat [lreplace $flops $last $last] [lrange $flops $last $last]]
    puts "scan: chain $index ends on $name"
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
