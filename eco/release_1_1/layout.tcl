# Release 1.1 patch of the top

# The error counters stop at 0xFFFFFFFF, and the ID reads 0x7DEC0101.
# Each bit of a counter takes D | hold, where hold = full & !(write to the counter): when the counter
# is full and not cleared, the next value is full whatever the old logic gives, and otherwise the old
# logic is right. The ID's bit 0 is 1 when the ring node samples a read of address 0.

proc patch_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name in the base"
    }
    return $inst
}

proc patch_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin is open in the base"
    }
    return $net
}

# Add a cell with its pins on the given nets, creating the output net
proc patch_cell {name master pins output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "patch: cannot create $name"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $output] connect $net
    return $net
}

# Put a new cell between the old next-state logic and a register's D pin
proc patch_d_pin {name flop hold} {
    set iterm [[patch_inst $flop] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    set net [patch_cell $name sg13g2_or2_1 [list A $old B $hold] X]
    $iterm connect $net
}

# Decode the core-side access from the ring node's registers
set access u_ring_node
set valid [patch_pin_net [patch_inst "$access.reg_valid\$_DFF_PP0_"] Q]
set write [patch_pin_net [patch_inst "$access.reg_write\$_DFFE_PP_"] Q]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [patch_pin_net [patch_inst "$access.reg_addr\[$bit\]\$_DFFE_PP_"] Q]
}
set high_zero [patch_cell eco11_addr_high_zero sg13g2_nor4_1 \
    [list A $address(7) B $address(6) C $address(5) D $address(4)] Y]
set write_x11 [patch_cell eco11_write_x11 sg13g2_and4_1 \
    [list A $valid B $write C $address(2) D $address(1)] X]
set low_06 [patch_cell eco11_addr_low_06 sg13g2_nor2_1 [list A $address(3) B $address(0)] Y]
set low_07 [patch_cell eco11_addr_low_07 sg13g2_nor2b_1 [list A $address(3) B_N $address(0)] Y]

# Hold each error counter at its maximum unless it is written
foreach {counter low} [list crc_failures $low_06 discarded $low_07] {
    set write_n [patch_cell eco11_${counter}_write_n sg13g2_nand3_1 \
        [list A $high_zero B $write_x11 C $low] Y]
    set groups {}
    for {set group 0} {$group < 8} {incr group} {
        set pins {}
        foreach pin {A B C D} offset {0 1 2 3} {
            set bit [expr {4 * $group + $offset}]
            lappend pins $pin [patch_pin_net [patch_inst "u_regs.$counter\[$bit\]\$_DFFE_PP0P_"] Q]
        }
        lappend groups [patch_cell eco11_${counter}_group$group sg13g2_nand4_1 $pins Y]
    }
    set half0 [patch_cell eco11_${counter}_half0 sg13g2_nor4_1 \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]] Y]
    set half1 [patch_cell eco11_${counter}_half1 sg13g2_nor4_1 \
        [list A [lindex $groups 4] B [lindex $groups 5] C [lindex $groups 6] D [lindex $groups 7]] Y]
    set hold [patch_cell eco11_${counter}_hold sg13g2_and3_1 [list A $half0 B $half1 C $write_n] X]

    # Drive eight D pins from each buffer, the fanout limit of the cells
    for {set branch 0} {$branch < 4} {incr branch} {
        set branch_net($branch) [patch_cell eco11_${counter}_hold$branch sg13g2_buf_2 [list A $hold] X]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        patch_d_pin eco11_${counter}_d$bit "u_regs.$counter\[$bit\]\$_DFFE_PP0P_" $branch_net([expr {$bit / 8}])
    }
}

# Read the new ID revision
set low_zero [patch_cell eco11_addr_low_zero sg13g2_nor4_1 \
    [list A $address(3) B $address(2) C $address(1) D $address(0)] Y]
set id_read [patch_cell eco11_id_read sg13g2_and3_1 [list A $valid B $high_zero C $low_zero] X]
patch_d_pin eco11_id_d0 "$access.answer_data\[0\]\$_DFFE_PP_" $id_read
