# Scan by odb: flop swap in the floorplan stage, chains by location after a first placement

# Plain flop masters and their scan twins. Both have QN alone, so a swap keeps the polarity.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Swaps every flop for its scan twin with the scan enable on SE, and puts the enable on
# the SE pin of every clock gate so that shift clocks every flop. SI stays open until
# the chains are stitched. A flop without a twin stops the run.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$inst findITerm SE]
            $pin disconnect
            $pin connect $enable
            incr gates
            continue
        }
        if {![regexp {^(DFF|DHL|DLL)} $master]} continue
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "swap_scan_flops: [$inst getName] is a $master, which has no scan twin"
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
    utl::report "Scan: $swapped flops swapped, $gates clock gates enabled by $enable_port"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Orders the scan flops in a serpentine over bands of rows, then cuts that order into
# equal chains, so that each chain covers one compact stretch of the core. Chain i runs
# from scan_in[i] to scan_out[i]; the tie that held scan_out[i] low is removed. Writes
# the order, one chain a line, to the given file.
proc stitch_scan_chains {in_bus out_bus chains longest band report} {
    set block [ord::get_db_block]
    set band [expr {round($band * [$block getDbUnitsPerMicron])}]
    set placed {}
    foreach flop [scan_flops] {
        set x [[$flop getBBox] xCenter]
        set y [[$flop getBBox] yCenter]
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key $flop]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
    set count [llength $order]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $longest} {
        error "stitch_scan_chains: $count flops need chains of $length, over $longest"
    }

    set file [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set previous [port_net "$in_bus\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
        }
        set port [$block findBTerm "$out_bus\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL"} { remove_tie_net $tied }
        puts $file "$chain [llength $members] [lmap flop $members { $flop getName }]"
    }
    close $file
    utl::report "Scan: $count flops in $chains chains of at most $length"
}

# Removes a net that nothing reads any more, with the buffers and ties that drove it.
proc remove_tie_net {net} {
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} return
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set before {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend before [$input getNet] }
        }
        odb::dbInst_destroy $inst
        foreach other $before { remove_tie_net $other }
    }
    odb::dbNet_destroy $net
}
