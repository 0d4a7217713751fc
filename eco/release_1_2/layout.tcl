# Release 1.2 respin of the top

# CONTROL[2] turns on clear on read of CRC_FAILURES and DISCARDED, and the ID reads 0x7DEC0102.
# The change is built from release 1.1's spares and metal alone. The base decodes a write to each
# error counter from valid & write, in three forms: the strobe itself (_00440_), its inverse (net2029)
# and the patch of release 1.1's raw write pin (eco11_write_x11). Each counter gate that takes one of
# them takes valid & (write | clear_on_read), or its inverse, instead. scripts/eco_cones.py lists these
# pins from the netlist.
set respin_spares_used {}
set respin_rewired {}

proc respin_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "respin: no instance $name in the base"
    }
    return $inst
}

proc respin_pin_net {inst pin} {
    set net [[respin_inst $inst] findITerm $pin]
    set net [$net getNet]
    if {$net eq "NULL"} {
        error "respin: $inst/$pin is open in the base"
    }
    return $net
}

# Move one pin to a net, checking the net it leaves and the fanout limit of the one it joins
proc respin_connect {inst pin net {expected ""}} {
    global respin_rewired patch_max_fanout
    set iterm [[respin_inst $inst] findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    if {$expected ne "" && $old_name ne $expected} {
        error "respin: $inst/$pin is on $old_name, not $expected"
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    set loads [llength [lsearch -all -inline -not [lmap other [$net getITerms] { $other isInputSignal }] 0]]
    if {$loads > $patch_max_fanout} {
        error "respin: [$net getName] would drive $loads loads"
    }
    if {![string match spare_* $inst]} {
        lappend respin_rewired $inst/$pin $old_name [$net getName]
    }
}

# Take the nearest unused spare of a kind to a point in um, and free its inputs from their ties
proc respin_spare {kind x y} {
    global respin_spares_used
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(c\[0-9\]+)_$kind\[0-9\]+\$" $name match cluster]} continue
        if {[lsearch -exact $respin_spares_used $name] >= 0} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_cluster $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "respin: no spare $kind left"
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            if {![string match spare_*_low [$net getName]]} {
                error "respin: [$best getName] is in use"
            }
            $iterm disconnect
        }
    }
    lappend respin_spares_used [$best getName] $best_cluster
    puts [format "respin: %s from %s, %.0f um from its loads" [$best getName] $best_cluster $best_distance]
    return [$best getName]
}

# Give a spare's output a new net
proc respin_output {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [[respin_inst $inst] findITerm $pin] connect $net
    return $net
}

# Centre of some instances, in um
proc respin_centre {names} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
        lassign [[respin_inst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# Base nets of the access, the CONTROL write decode and the read data
set valid [respin_pin_net "u_ring_node.reg_valid\$_DFF_PP0_" Q]
set write [respin_pin_net "u_ring_node.reg_write\$_DFFE_PP_" Q]
set write_data [respin_pin_net "u_ring_node.reg_wdata\[2\]\$_DFFE_PP_" Q]
set control_write [respin_pin_net _23910_ Y]
set control_address [respin_pin_net _13115_ X]

# Register CONTROL[2] in a spare flip-flop, loaded through a spare mux on a write of CONTROL
set flop [respin_spare dff {*}[respin_centre {u_regs.input_hold$_DFFE_PP0P_ u_ring_node.answer_data[2]$_DFFE_PP_}]]
lassign [[respin_inst $flop] getLocation] flop_x flop_y
set flop_x [expr {$flop_x / double($dbu)}]
set flop_y [expr {$flop_y / double($dbu)}]
set clear_on_read [respin_output $flop Q eco12_clear_on_read]
set load [respin_spare mux2 $flop_x $flop_y]
set load_net [respin_output $load X eco12_clear_on_read_next]
respin_connect $load A0 $clear_on_read
respin_connect $load A1 $write_data
respin_connect $load S $control_write
respin_connect $flop D $load_net

# Clock it from the nearest leaf of the core clock tree with room under the fanout limit
proc respin_nearest_net {pattern pin x y} {
    global patch_max_fanout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || $loads >= $patch_max_fanout} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "respin: no net $pattern with room for $pin"
    }
    puts [format "respin: %s from %s, driver %.0f um away" $pin [$best getName] $best_distance]
    return $best
}

respin_connect $flop CLK [respin_nearest_net clknet_leaf_*_core_clk CLK $flop_x $flop_y]

# Reset it with the register block, from a reset net of u_regs with room
set reset_nets {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net ne "NULL"} {
            dict set reset_nets [$net getName] 1
        }
    }
}
set reset_net ""
foreach name [lsort [dict keys $reset_nets]] {
    set net [$block findNet $name]
    set loads [llength [lsearch -all -inline -not [lmap other [$net getITerms] { $other isInputSignal }] 0]]
    if {$loads >= $patch_max_fanout} continue
    lassign [[lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }] 0] getLocation] x y
    set distance [expr {abs($x / double($dbu) - $flop_x) + abs($y / double($dbu) - $flop_y)}]
    if {$reset_net eq "" || $distance < $reset_distance} {
        set reset_net $net
        set reset_distance $distance
    }
}
if {$reset_net eq ""} {
    error "respin: no reset net of u_regs with room"
}
respin_connect $flop RESET_B $reset_net

# Make the clearing strobe, valid & (write | clear_on_read), and its inverse
set strobe_gate [respin_spare oai21 {*}[respin_centre {_17305_ _21486_ _21476_ _21721_ eco11_write_x11}]]
lassign [[respin_inst $strobe_gate] getLocation] gate_x gate_y
set strobe_n [respin_output $strobe_gate Y eco12_clear_strobe_n]
respin_connect $strobe_gate A1 $write
respin_connect $strobe_gate A2 $clear_on_read
respin_connect $strobe_gate B1 $valid
set strobe_inverter [respin_spare inv [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
set strobe [respin_output $strobe_inverter Y eco12_clear_strobe]
respin_connect $strobe_inverter A $strobe_n

# Give the counters' write decodes the clearing strobe
respin_connect _17305_ B $strobe _00440_
respin_connect _21486_ B $strobe _00440_
respin_connect eco11_write_x11 B $strobe [$write getName]
respin_connect _21476_ B $strobe_n net2029
respin_connect _21538_ A $strobe_n net2029
respin_connect _21721_ B $strobe_n net2029

# Read CONTROL[2] back: answer bit 2 takes clear_on_read in a read of CONTROL
set read_gate [respin_spare nand3 {*}[respin_centre {u_ring_node.answer_data[2]$_DFFE_PP_ _13115_}]]
lassign [[respin_inst $read_gate] getLocation] gate_x gate_y
set read_n [respin_output $read_gate Y eco12_control_read_n]
respin_connect $read_gate A $valid
respin_connect $read_gate B $control_address
respin_connect $read_gate C $clear_on_read
set answer_gate [respin_spare nand2 [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
set answer [respin_output $answer_gate Y eco12_answer_data2]
respin_connect $answer_gate A [respin_pin_net _18348_ Y]
respin_connect $answer_gate B $read_n
respin_connect "u_ring_node.answer_data\[2\]\$_DFFE_PP_" D $answer _06522_

# Move the ID's revision from bit 0 to bit 1
# Release 1.1's OR gate on answer bit 0 goes over to bit 1, where the same read of address 0 sets it.
set answer_0 [respin_pin_net eco11_id_d0 A]
set answer_1 [respin_pin_net "u_ring_node.answer_data\[1\]\$_DFFE_PP_" D]
respin_connect "u_ring_node.answer_data\[0\]\$_DFFE_PP_" D $answer_0 eco11_id_d0_out
respin_connect eco11_id_d0 A $answer_1 [$answer_0 getName]
respin_connect "u_ring_node.answer_data\[1\]\$_DFFE_PP_" D [respin_pin_net eco11_id_d0 X] [$answer_1 getName]
