# Trial rewire: revision bit 0 onto its tiehi, and the SPI frame flag and MISO gate from one spare group

source [file dirname [info script]]/trial_setup.tcl

read_db $::env(TRIAL_START)
set block [ord::get_db_block]
set before [layout_state]
set touched {}
set rewired {}

proc move {iterm net} {
    set old [$iterm getNet]
    set old_name -
    if {$old ne "NULL"} {
        $iterm disconnect
        set old_name [$old getName]
        dict set ::touched $old_name 1
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    lappend ::rewired [list [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
        [plain_name $old_name] [plain_name [$net getName]]]
}

proc new_net {name {type SIGNAL}} {
    if {[$::block findNet [db_name $name]] ne "NULL"} {
        error "rewire: net $name exists already"
    }
    set net [odb::dbNet_create $::block [db_name $name]]
    $net setSigType $type
    return $net
}

proc room {net} {
    return [expr {$::fanout_limit - [llength [loads_of $net]]}]
}

# Revision bit 0
# The bit's net keeps its loads and name and takes the tiehi as its driver, so ID[7:0] reads 0x13.
set tielo {}
foreach inst [$block getInsts] {
    if {[regexp {u_regs\.u_revision0\.g_(one|zero)\.u_cell$} [$inst getName]]} {
        lappend tielo $inst
    }
}
if {[llength $tielo] != 1} {
    error "rewire: [llength $tielo] tie cells of revision bit 0 in the database, 1 expected"
}
set tiehi [find_cell eco2_revision0_other]
if {[[$tielo getMaster] getName] ne "sg13g2_tielo" || [[$tiehi getMaster] getName] ne "sg13g2_tiehi"} {
    error "rewire: revision bit 0 is not a tielo beside a spare tiehi"
}
if {[[pin $tiehi L_HI] getNet] ne "NULL"} {
    error "rewire: eco2_revision0_other is in use already"
}
set revision_net [net_of $tielo L_LO]
set revision_loads [llength [loads_of $revision_net]]
[pin $tielo L_LO] disconnect
lappend rewired [list [plain_name [$tielo getName]]/L_LO [plain_name [$revision_net getName]] -]
move [pin $tiehi L_HI] $revision_net
note "revision bit 0: [plain_name [$revision_net getName]] with $revision_loads loads moves from the tielo to the tiehi"

# Spare group
set previous [find_cell {u_core.u_spi_slave.shift_out[31]$_DFF_PN0_}]
set best {}
foreach inst [$block getInsts] {
    if {[regexp {^eco2_spare(\d+)_flop$} [$inst getName] - number]} {
        set off [expr {abs([distance $inst $previous] - $group_distance)}]
        if {$best eq {} || $off < [lindex $best 1]} {
            set best [list [scan $number %d] $off]
        }
    }
}
if {$best eq {}} {
    error "rewire: no spare group in the database"
}
set trial_group [lindex $best 0]
note "spare group $trial_group"

# Spare cells
# Each input of a cell taken into use must still be on the group's tie cells.
set flop [spare flop]
set constant [spare inv0]
set nand [spare nand0]
set inverter [spare inv1]
set split [spare split]
foreach inst [list $flop $constant $nand $inverter $split] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match eco2_spare*_tie* [[$iterm getNet] getName]]} {
            error "rewire: [$inst getName]/[[$iterm getMTerm] getName] is not on a tie net"
        }
    }
}

# Chain hop
# The flag flop follows shift_out[31] in its chain, on the same clock root, so no lockup latch is needed.
set spi_root [find_cell u_core.u_clk_rst.u_spi_mux.u_cell]
set previous_q [net_of $previous Q]
set hop {}
foreach iterm [loads_of $previous_q] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend hop $iterm
    }
}
if {[llength $hop] != 1} {
    error "rewire: [llength $hop] scan data pins on [$previous_q getName], 1 expected"
}
set next [[lindex $hop 0] getInst]
foreach inst [list $previous $next] {
    if {[tree_root [net_of $inst CLK]] ne $spi_root} {
        error "rewire: [$inst getName] is not clocked from the clk_spi root"
    }
}
note "chain hop [plain_name [$previous getName]] to [plain_name [$next getName]]"

# MISO branch
# The pad's input comes through buffers from one gate, which takes spi_cs_n and shift_out[31]. The
# AND goes on the shift_out[31] input, where the pad's timing in test mode leaves room.
set pad [find_cell u_pad_spi_miso.u_cell]
set gate [tree_root [net_of $pad c2p]]
if {![string match sg13g2_nor2b_* [[$gate getMaster] getName]] || [tree_root [net_of $gate B_N]] ne $previous} {
    error "rewire: the gate in front of spi_miso, [$gate getName], is not !spi_cs_n & shift_out\[31\]"
}
set branch [pin $gate B_N]
while {[[driver_of [$branch getNet]] getInst] ne $previous} {
    set inst [[driver_of [$branch getNet]] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "rewire: [$inst getName] on the shift_out\[31\] branch to the MISO gate is not a buffer"
    }
    set branch [pin $inst A]
}
note "MISO gate [$gate getName] ([[$gate getMaster] getName]), shift_out\[31\] branch at\
    [plain_name [[$branch getInst] getName]]/[[$branch getMTerm] getName]"

# Flag flop
set q_net [new_net u_core.u_spi_slave.frame_started]
[pin $flop Q] connect $q_net
move [pin $flop SCD] $previous_q
move [lindex $hop 0] $q_net

set d_net [new_net trial_frame_started_d]
[pin $constant Y] connect $d_net
move [pin $flop D] $d_net
note "[$flop getName] D from [$constant getName], whose input stays on its tie net"

# Clock
# A full leaf is split on the net above its driver, so the flag flop's clock passes as many buffers
# as the leaf's. No sink of the leaf moves: a sink moved onto the split buffer, which stands by the
# group and far from the leaf, would be clocked later than the input shift register's flop that
# feeds its D.
set leaf [net_of $previous CLK]
if {[room $leaf] > 0} {
    move [pin $flop CLK] $leaf
    note "clock leaf [$leaf getName] has room, split buffer unused"
} else {
    set leaf_driver [[driver_of $leaf] getInst]
    set above [net_of $leaf_driver A]
    if {[room $above] <= 0} {
        error "rewire: clock leaf [$leaf getName] and the net above it, [$above getName], are both full"
    }
    set split_net [new_net trial_clk_spi_split CLOCK]
    move [pin $split A] $above
    [pin $split X] connect $split_net
    move [pin $flop CLK] $split_net
    note "clock leaf [$leaf getName] is full: [$split getName] on [$above getName]\
        ([expr {$fanout_limit - [room $above]}] loads), a sibling of [$leaf_driver getName]"
}

# Reset and scan enable
# Each takes the net of shift_out[31] if it has room, or else the nearest leaf of the same tree that has.
proc leaf_with_room {own root pin} {
    if {[room $own] > 0} {
        return $own
    }
    set best {}
    foreach leaf [tree_leaves [output_net $root] $pin] {
        if {[room $leaf] <= 0} {
            continue
        }
        set far [distance [[driver_of $leaf] getInst] $::flop]
        if {$best eq {} || $far < [lindex $best 1]} {
            set best [list $leaf $far]
        }
    }
    if {$best eq {}} {
        error "rewire: no leaf with room below [$root getName] for $pin"
    }
    return [lindex $best 0]
}

set reset_root [find_cell u_core.u_clk_rst.u_rst_spi_mux.u_cell]
if {[tree_root [net_of $previous RESET_B]] ne $reset_root} {
    error "rewire: [$previous getName] is not reset by rst_spi_n"
}
set reset [leaf_with_room [net_of $previous RESET_B] $reset_root RESET_B]
move [pin $flop RESET_B] $reset

set enable_root [find_cell u_pad_scan_en.u_cell]
if {[tree_root [net_of $previous SCE]] ne $enable_root} {
    error "rewire: [$previous getName] takes its scan enable from another tree"
}
set enable [leaf_with_room [net_of $previous SCE] $enable_root SCE]
move [pin $flop SCE] $enable
note "reset leaf [$reset getName], scan enable leaf [$enable getName]"

# AND in front of the MISO gate
set nand_net [new_net trial_miso_nand]
move [pin $nand A] $previous_q
move [pin $nand B] $q_net
[pin $nand Y] connect $nand_net
set and_net [new_net trial_miso_data]
move [pin $inverter A] $nand_net
[pin $inverter Y] connect $and_net
move $branch $and_net

# Distances from the group
foreach {label inst} [list "shift_out\[31\]" $previous "next in chain" $next "clock leaf driver" \
    [[driver_of $leaf] getInst] "MISO branch" [$branch getInst]] {
    note [format "%s %.1f um from %s" [$flop getName] [distance $flop $inst] $label]
}

# Records
check_cells_kept $before
set out [open $step_dir/rewired.txt w]
foreach entry $rewired {
    puts $out [join $entry " "]
}
close $out
note "[llength $rewired] pins rewired, [dict size $touched] nets touched"
write_lines $step_dir/nets.txt [dict keys $touched]
check_group_gates
save_stage rewire
