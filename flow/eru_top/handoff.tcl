# eru_top hand-off views, one step or corner a session

source flow/eru_top/setup.tcl

set step $::env(HANDOFF_STEP)
if {$step ni {abstract pins extract liberty clocks}} {
    error "handoff: no step $step"
}
set output $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DB)
read_db $database
set block [ord::get_db_block]

# Outline
# The die is the L's polygon, cut into rectangles in slabs between the heights of its
# corners. Each edge is named by the side it faces.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set following [concat [lrange $points 1 end] [lrange $points 0 0]]
set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach first $points second $following {
        lassign $first x1 y1
        lassign $second x2 y2
        if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} { lappend crossings $x1 }
    }
    foreach {left right} [lsort -integer $crossings] { lappend outline [list $left $low $right $high] }
}

proc inside_outline {x y} {
    foreach box $::outline {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

# Edges as {x1 y1 x2 y2 name}, x1 <= x2 and y1 <= y2
set edges {}
foreach first $points second $following {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2 && $y1 == $y2} continue
    set xa [expr {min($x1, $x2)}]
    set xb [expr {max($x1, $x2)}]
    set ya [expr {min($y1, $y2)}]
    set yb [expr {max($y1, $y2)}]
    if {$x1 == $x2} {
        set facing [expr {[inside_outline [expr {$x1 - 1}] [expr {($ya + $yb) / 2}]] ? "east" : "west"}]
        set name [format "%s, x = %.3f, y %.3f to %.3f" $facing [um $x1] [um $ya] [um $yb]]
        set outer [expr {$x1 == [$die xMin] || $x1 == [$die xMax]}]
    } else {
        set facing [expr {[inside_outline [expr {($xa + $xb) / 2}] [expr {$y1 - 1}]] ? "north" : "south"}]
        set name [format "%s, y = %.3f, x %.3f to %.3f" $facing [um $y1] [um $xa] [um $xb]]
        set outer [expr {$y1 == [$die yMin] || $y1 == [$die yMax]}]
    }
    # Pins on the notch's edges stop notch_inset inside the L (pins.tcl).
    set reach 0
    if {!$outer} {
        append name " (notch)"
        set reach [dbu $::notch_inset]
    }
    lappend edges [list $xa $ya $xb $yb $name $reach]
}

# The edge that a box lies on, or an empty string
proc box_edge {box} {
    lassign $box x1 y1 x2 y2
    foreach edge $::edges {
        lassign $edge xa ya xb yb name reach
        if {$xa == $xb && min(abs($x1 - $xa), abs($x2 - $xa)) <= $reach && $y1 < $yb && $y2 > $ya} { return $name }
        if {$ya == $yb && min(abs($y1 - $ya), abs($y2 - $ya)) <= $reach && $x1 < $xb && $x2 > $xa} { return $name }
    }
    return ""
}

# Numbers as the LEF writes them, to the database unit
proc lef_number {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    expr {$text eq "" || $text eq "-" ? "0" : $text}
}

# Abstract
# write_abstract_lef takes the die's bounding box: SIZE is the box, and every layer is
# obstructed over the notch, where the router tile stands. Obstructions are therefore
# clipped to the L. LEF has no other way to give an outline than the OVERLAP layer,
# which the ASAP7 technology LEF leaves out, so SIZE stays the box.
if {$step eq "abstract"} {
    set scale [$block getDbUnitsPerMicron]
    set boxes [lmap box $outline { lmap value $box { expr {double($value) / $scale} } }]
    set whole $output.box
    write_abstract_lef $whole
    set in [open $whole]
    set lines [split [read $in] \n]
    close $in
    file delete $whole

    set result {}
    set in_obstruction 0
    set layer ""
    set shapes [dict create]
    set before 0
    set after 0
    foreach line $lines {
        if {!$in_obstruction} {
            if {[string trim $line] eq "OBS"} {
                set in_obstruction 1
                continue
            }
            lappend result $line
            if {[string match "# generated-by:*" $line]} {
                lappend result "# Obstructions clipped to the die's L outline by flow/eru_top/handoff.tcl;\
                    SIZE is its bounding box."
            }
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "END" && [llength $words] == 1} {
            if {[dict size $shapes]} {
                lappend result "  OBS"
                dict for {name rectangles} $shapes {
                    lappend result "    LAYER $name ;"
                    foreach rectangle $rectangles { lappend result "     RECT  $rectangle ;" }
                }
                lappend result "  END"
            }
            set in_obstruction 0
        } elseif {[lindex $words 0] eq "LAYER" && [llength $words] == 3} {
            set layer [lindex $words 1]
        } elseif {[lindex $words 0] eq "RECT" && [llength $words] == 6 && $layer ne ""} {
            lassign [lrange $words 1 4] x1 y1 x2 y2
            set pieces 0
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                set cx1 [expr {max($x1, $bx1)}]
                set cy1 [expr {max($y1, $by1)}]
                set cx2 [expr {min($x2, $bx2)}]
                set cy2 [expr {min($y2, $by2)}]
                if {$cx2 - $cx1 < 0.0005 || $cy2 - $cy1 < 0.0005} continue
                dict lappend shapes $layer [join [lmap value [list $cx1 $cy1 $cx2 $cy2] { lef_number $value }]]
                incr pieces
            }
            incr before
            incr after $pieces
        } else {
            error "handoff abstract: obstruction line not understood: $line"
        }
    }

    # Pins
    # Every signal pin must lie inside the L and touch one of its edges.
    set pins 0
    set faults {}
    set name ""
    set supply 0
    foreach line $result {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set name [lindex $words 1]
            set supply 0
            incr pins
        } elseif {[lindex $words 0] eq "USE" && $name ne ""} {
            set supply [expr {[lindex $words 1] in {POWER GROUND}}]
        } elseif {[lindex $words 0] eq "RECT" && $name ne "" && !$supply} {
            set box [lmap value [lrange $words 1 4] { expr {round($value * $scale)} }]
            lassign $box x1 y1 x2 y2
            if {![inside_outline $x1 $y1] || ![inside_outline $x2 $y2]} {
                lappend faults "$name lies outside the L"
            } elseif {[box_edge $box] eq ""} {
                lappend faults "$name is on no edge"
            }
        } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $name} {
            set name ""
        }
    }
    set ports [llength [$block getBTerms]]
    if {$pins != $ports} { lappend faults "$pins pins for $ports ports" }
    if {[llength $faults]} {
        error "handoff abstract: [llength $faults] pin faults, first [lrange $faults 0 9]"
    }
    set out [open $output w]
    puts -nonewline $out [join $result \n]
    close $out
    utl::report "Abstract: $pins pins, obstruction shapes from $before to $after"
}

# Pin table
# Ports by edge and bus, with their layers and the range of their bits
if {$step eq "pins"} {
    set table [dict create]
    set supply {}
    set faults {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            lappend supply $name
            continue
        }
        set pin [lindex [$port getBPins] 0]
        set shape [lindex [$pin getBoxes] 0]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set edge [box_edge $box]
        if {$edge eq ""} {
            lappend faults $name
            continue
        }
        set bus $name
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> bus bit
        set key [list $edge $bus]
        dict lappend table $key [list $bit [[$shape getTechLayer] getName]]
    }
    if {[llength $faults]} {
        error "handoff pins: [llength $faults] ports on no edge, first [lrange $faults 0 9]"
    }
    set out [open $output w]
    puts $out "# Generated by make handoff (flow/eru_top/handoff.tcl, pins) from $database"
    puts $out [format "         %-24s %5s  %-8s %s" port count layers bits]
    foreach edge $edges {
        set total 0
        set rows {}
        dict for {key bits} $table {
            lassign $key side bus
            if {$side ne [lindex $edge 4]} continue
            set layers [lsort -unique [lmap bit $bits { lindex $bit 1 }]]
            set indices [lsort -integer [lmap bit $bits { expr {[lindex $bit 0] eq "" ? [continue] : [lindex $bit 0]} }]]
            set ranges {}
            foreach index $indices {
                if {[llength $ranges] && [lindex $ranges end 1] == $index - 1} {
                    lset ranges end 1 $index
                } else {
                    lappend ranges [list $index $index]
                }
            }
            set range [join [lmap pair $ranges { string cat "\[" [join $pair :] "\]" }]]
            lappend rows [format "%-24s %5d  %-8s %s" $bus [llength $bits] [join $layers ,] $range]
            incr total [llength $bits]
        }
        puts $out "[lindex $edge 4]: $total pins"
        foreach row [lsort $rows] { puts $out "         $row" }
    }
    puts $out "supply: [lsort $supply]"
    close $out
}

# Extraction
# The SPEF is OpenROAD's extraction (flow/lib/extract.tcl), as the repair stage's final
# timing and sign-off read the layout. The layout tool's own extraction refuses a layout
# with shorts or opens, and the hand-off then stops here rather than hand on a part of
# the parasitics.
if {$step eq "extract"} {
    # M8 and M9 as the route stage sets them
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    if {[catch {extract_parasitics -for_timing -ext_model_file $extraction_rules} message]} {
        error "handoff extract: extraction refuses $database ($message), so no SPEF is written"
    }
    set def [file rootname $output].def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $output
    set ::env(EXTRACT_LEFS) $::macro_lef
    exec $::env(EXTRACT_TOOL) -no_init -no_splash -exit flow/lib/extract.tcl >@stdout 2>@1
    file delete $def
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        incr wired
    }
    set written 0
    set in [open $output]
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} { incr written }
    }
    close $in
    if {$written < $wired} {
        file delete $output
        error "handoff extract: $written nets in the SPEF for $wired routed nets"
    }
    utl::report "Extraction: $written nets written, $wired routed"
}

# One corner
# The corner's cell views and the slice's own view of that corner (SLICE_LIB), the SDC
# without set_driving_cell, and the SPEF, read before the SDC too, so that the port
# delays count from the mean arrival on extracted clock wires. Without a SPEF the wires
# are placement estimates.
proc load_corner {corner spef} {
    read_corner_views [list $corner]
    if {$spef ne ""} { read_spef $spef }
    read_built_constraints
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

if {$step eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    set func_sdc $::env(HANDOFF_SDC)
    load_corner $corner $::env(HANDOFF_SPEF)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name eru_top_$corner -cell_name eru_top $output
    set in [open $output]
    set text [read $in]
    close $in
    if {![regexp {cell\s*\(\s*"?eru_top"?\s*\)} $text] || ![string match *max_clock_tree_path* $text]} {
        file delete $output
        error "handoff liberty: $output has no eru_top cell with a clock tree path"
    }
}

# Clock report
# Rising-edge arrival at register clock pins, counted from the clock pin since the SDC
# has no driving cell. Each slice's flops stand at its pin's arrival plus the insertion
# delay of its view at the pin's slew.
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    list $early $late [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} { lappend pins $pin }
    }
    return $pins
}

# Clock pins of the registers behind the inputs and in front of the outputs
proc port_register_pins {inputs outputs} {
    set cells [dict create]
    foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                      [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    set pins {}
    foreach name [dict keys $cells] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}

# Min and max clock tree path of the slice's view, rising, at a slew
proc view_insertion {file slew} {
    set in [open $file]
    set text [read $in]
    close $in
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "handoff clocks: no $kind in $file"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "handoff clocks: no template $template in $file"
        }
        set index [split $index ,]
        set values [split $values ,]
        set last [expr {[llength $index] - 1}]
        set at $last
        for {set i 1} {$i <= $last} {incr i} {
            if {[lindex $index $i] >= $slew} { set at $i; break }
        }
        set x0 [lindex $index $at-1]
        set x1 [lindex $index $at]
        set y0 [lindex $values $at-1]
        set y1 [lindex $values $at]
        lappend times [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
    }
    return $times
}

# count, min, mean, max of the midway arrivals, earliest early and latest late
proc arrival_summary {arrivals} {
    if {![llength $arrivals]} { error "handoff clocks: a group of sinks has no clock arrival" }
    set middles [lmap arrival $arrivals { lindex $arrival 2 }]
    list [llength $arrivals] [tcl::mathfunc::min {*}$middles] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [tcl::mathfunc::max {*}$middles] \
        [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]] \
        [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
}

proc pin_arrivals {pins clock} {
    set arrivals {}
    foreach pin $pins {
        set arrival [rise_arrival $pin $clock]
        if {![llength $arrival]} { error "handoff clocks: $clock does not reach [get_full_name $pin]" }
        lappend arrivals $arrival
    }
    return $arrivals
}

if {$step eq "clocks"} {
    set corner $::env(HANDOFF_CORNER)
    set func_sdc $::env(HANDOFF_SDC)
    set spef $::env(HANDOFF_SPEF)
    load_corner $corner $spef

    set core_inputs {cmd*_valid cmd*_data[*] nreq_credit[*] nrsp_valid[*] nrsp_data[*]}
    set core_outputs {cmd*_ready ret*_valid ret*_data[*] nreq_valid[*] nreq_op[*] nreq_data[*] nrsp_credit[*] link_rst_n}
    set fabric_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
    set fabric_outputs {ahb_hreadyout ahb_hrdata[*] ahb_hresp}

    set groups {}
    lappend groups [list clk registers [pin_arrivals [register_clock_pins clk] clk]]
    lappend groups [list clk "port registers" [pin_arrivals [port_register_pins $core_inputs $core_outputs] clk]]

    set slice_rows {}
    set pins {}
    set flops {}
    foreach inst [slices_in_order] {
        set pin [get_pins [$inst getName]/$slice_clock_pin]
        set arrival [rise_arrival $pin clk]
        if {![llength $arrival]} { error "handoff clocks: clk does not reach [$inst getName]" }
        set slew [get_property $pin slew_max]
        lassign [view_insertion $macro_liberty $slew] early late
        set middle [expr {($early + $late) / 2.0}]
        lappend pins $arrival
        lappend flops [list [expr {[lindex $arrival 0] + $early}] [expr {[lindex $arrival 1] + $late}] \
            [expr {[lindex $arrival 2] + $middle}]]
        lappend slice_rows [format "%-22s %8.1f %7.1f %9.1f %8.1f" [string map {\\ ""} [$inst getName]] \
            [lindex $arrival 2] $slew $middle [expr {[lindex $arrival 2] + $middle}]]
    }
    lappend groups [list clk "slice clock pins" $pins]
    lappend groups [list clk "slice flops" $flops]
    lappend groups [list hclk registers [pin_arrivals [register_clock_pins hclk] hclk]]
    lappend groups [list hclk "port registers" [pin_arrivals [port_register_pins $fabric_inputs $fabric_outputs] hclk]]

    set wires [expr {$spef eq "" ? "placement estimates" : "extracted ($spef)"}]
    set out [open $output w]
    puts $out "# Generated by make handoff (flow/eru_top/handoff.tcl, clocks) from $database"
    puts $out "# Corner $corner, wires $wires, SDC $func_sdc"
    puts $out "# Rising edge in ps from the clock pin; min, mean and max of the arrival midway between"
    puts $out "# early and late, then the earliest early and latest late arrival (derates included)."
    puts $out [format "%-5s %-18s %6s %8s %8s %8s %9s %8s" clock sinks count min mean max earliest latest]
    foreach group $groups {
        lassign $group clock name arrivals
        puts $out [format "%-5s %-18s %6d %8.1f %8.1f %8.1f %9.1f %8.1f" $clock $name {*}[arrival_summary $arrivals]]
    }
    puts $out [format "Mean arrival of clk that the port budgets count from: %.1f ps" [mean_clock_arrival clk]]
    puts $out ""
    puts $out [format "%-22s %8s %7s %9s %8s" slice pin slew insertion flops]
    foreach row $slice_rows { puts $out $row }
    close $out
}
