source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        [$block findBTerm $name] connect $net
    }
    return $net
}
set scan_enable [port_net $block scan_en]
set test_enable [port_net $block test_mode]

# FLOPS
# Every DFFHQN becomes the SDFH of its size and threshold. Both give QN, so the
# function in the functional mode is unchanged. The pin counts differ, so each
# flop is made anew under its own name. Scan inputs stay open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net } }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low; in test mode
# every gate must pass the clock.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net ne $test_enable} {
        foreach driver [$net getITerms] { if {[$driver isOutputSignal]} { dict set ties [[$driver getInst] getName] [$driver getInst] } }
        $enable disconnect
    }
    $enable connect $test_enable
    incr gates
}

# Tie cells that drove only test enables are left with no load.
set removed 0
dict for {name inst} $ties {
    set net "NULL"
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set net [$term getNet] } }
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan: $swapped flops swapped, $gates clock gates on test_mode, $removed tie cells removed"
save_stage
