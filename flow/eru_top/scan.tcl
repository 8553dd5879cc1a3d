# eru_top scan: flop swap with the asynchronous stages left out, and chains by clock

# Every flop but those with an asynchronous clear becomes its scan twin. The cleared ones
# (reset stages, synchronizers and the bus state of the AHB-Lite block) have no scan twin
# in the library and stay out of the chains. So do the synchronizers without a clear (the
# error bits into the AHB-Lite block), since a chain must not end on a first stage.
proc swap_top_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$inst findITerm SE]
            $pin disconnect
            $pin connect $enable
            continue
        }
        if {[string match DFFASRHQN* $master]} {
            incr kept
            continue
        }
        if {![regexp {^(DFF|DHL|DLL)} $master]} continue
        if {[regexp {_sync\.(meta|q)(\$|$)} [$inst getName]]} {
            incr kept
            continue
        }
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "swap_top_scan_flops: [$inst getName] is a $master, which has no scan twin"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    utl::report "Scan: $swapped flops swapped, $kept with an asynchronous clear or in a synchronizer left out"
    return [list $swapped $kept]
}

# The clock port behind a flop's clock pin, through buffers and clock gates
proc clock_port_of {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set pin [$source findITerm CLK]
        if {$pin eq "NULL"} { set pin [$source findITerm A] }
        if {$pin eq "NULL"} { return "" }
    }
    return ""
}

# The top's own chains. Flops are grouped by clock, so that no chain changes clock and
# none needs a lockup latch, and each clock gets chains in proportion to its flops.
# Within a clock the flops are ordered along the L, from the hub's west end to the
# corner and then up the vertical arm, in bins of band um with alternate bins run the
# other way, and cut into equal chains. Chain numbers start at first.
proc stitch_top_chains {in_bus out_bus first chains longest band corner_x report} {
    set block [ord::get_db_block]
    set band [dbu $band]
    set corner_x [dbu $corner_x]
    set domains {}
    foreach flop [scan_flops] {
        set clock [clock_port_of $flop]
        if {$clock eq ""} {
            error "stitch_top_chains: no clock port found behind [$flop getName]"
        }
        set x [[$flop getBBox] xCenter]
        set y [[$flop getBBox] yCenter]
        set along [expr {$x < $corner_x ? $x : $corner_x + $y}]
        set across [expr {$x < $corner_x ? $y : $x}]
        set bin [expr {$along / $band}]
        dict lappend domains $clock [list $bin [expr {$bin % 2 ? -$across : $across}] $flop]
    }

    set total [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]
    set plan {}
    set left $chains
    foreach clock [lsort [dict keys $domains]] {
        set count [llength [dict get $domains $clock]]
        set share [expr {max(1, int(ceil(double($count) / $longest)))}]
        lappend plan $clock $share
        incr left -$share
    }
    if {$left < 0} {
        error "stitch_top_chains: $total flops in [dict size $domains] clocks need more than $chains chains of $longest"
    }
    # Spare chains go to the clock with the longest chains
    while {$left > 0} {
        set worst ""
        set length 0
        dict for {clock share} $plan {
            set each [expr {double([llength [dict get $domains $clock]]) / $share}]
            if {$each > $length} { set length $each; set worst $clock }
        }
        dict incr plan $worst
        incr left -1
    }

    set file [open $report w]
    set chain $first
    dict for {clock share} $plan {
        set placed [dict get $domains $clock]
        set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
        set count [llength $order]
        for {set part 0} {$part < $share} {incr part} {
            set members [lrange $order [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
            connect_chain $in_bus $out_bus $chain $members
            puts $file "$chain [llength $members] [lmap flop $members { $flop getName }]"
            utl::report "Scan: chain $chain on $clock, [llength $members] flops"
            incr chain
        }
    }
    close $file
    utl::report "Scan: $total top flops in [expr {$chain - $first}] chains"
}

# Trunk nets are held from repair at this point, and a chain may start from one
proc connect_held {pin net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin connect $net
    $net setDoNotTouch $held
}

# A scan input's net, behind its port buffer where it has one
proc scan_in_net {name} {
    set net [port_net $name]
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
    return $net
}

proc connect_chain {in_bus out_bus chain members} {
    set block [ord::get_db_block]
    set previous [scan_in_net "$in_bus\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] disconnect
        connect_held [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    drive_scan_out $out_bus $chain $previous
}

# Puts a net on scan_out[chain] in place of the tie that held it low
# The port keeps the buffer that buffer_ports gave it: the chain's net goes to the
# buffer's input and only the tie behind it is removed.
proc drive_scan_out {out_bus chain net} {
    set port [[ord::get_db_block] findBTerm "$out_bus\[$chain\]"]
    set tied [$port getNet]
    set buffer NULL
    if {$tied ne "NULL"} {
        foreach pin [$tied getITerms] {
            if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set buffer [$pin getInst]
            }
        }
    }
    if {$buffer ne "NULL"} {
        set input [$buffer findITerm A]
        set tie [$input getNet]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $input disconnect
        connect_held $input $net
        $buffer setDoNotTouch $kept
        if {$tie ne "NULL"} { remove_tie_net $tie }
        return
    }
    $port disconnect
    connect_held $port $net
    if {$tied ne "NULL"} { remove_tie_net $tied }
}

# The slices' chains run through each arm in the netlist, and the last slice of an arm
# drives the top's outputs: chain i of slice last goes to scan_out[offset + i].
proc stitch_slice_chains {out_bus slice offset chains report} {
    set block [ord::get_db_block]
    set file [open $report a]
    for {set index 0} {$index < $chains} {incr index} {
        set pin [$slice findITerm "scan_out\[$index\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$slice getName]_scan_out_$index"]
            $pin connect $net
        }
        drive_scan_out $out_bus [expr {$offset + $index}] $net
        puts $file "[expr {$offset + $index}] slices through [$slice getName] scan_out\[$index\]"
    }
    close $file
}
