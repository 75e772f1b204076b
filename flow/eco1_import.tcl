# ECO 1 import: the cones of the changed registers from the new netlist into release 1.0's routed
# database, the changed registers' data pins moved onto them, and the gates left without a load swept

source [file dirname [info script]]/eco1_setup.tcl

read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_state]
set touched {}
set fanout_limit 8

proc attach {iterm net} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$net getName] 1
    }
    return $net
}

proc find_cell {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "import: no cell $name in the database"
    }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "import: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc new_net {name} {
    set name [db_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Clock, reset or scan enable of a new register, taken from a kept register that shares it in the
# new netlist. The registers come with those of the same module first, and the first whose net
# has room under the fanout limit is taken.
proc shared_net {pin registers} {
    set fullest {}
    foreach name $registers {
        set inst [$::block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[find_pin $inst $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [llength [loads_of $net]]
        if {$loads < $::fanout_limit} {
            return $net
        }
        if {$fullest eq {} || $loads < [lindex $fullest 1]} {
            set fullest [list $net $loads]
        }
    }
    if {$fullest eq {}} {
        error "import: none of [llength $registers] registers that share $pin is in the database"
    }
    note "every net of $pin shared with [llength $registers] registers is at the fanout limit, took [[lindex $fullest 0] getName]"
    return [lindex $fullest 0]
}

proc target_net {kind args} {
    switch $kind {
        net {
            return [new_net [lindex $args 0]]
        }
        pin {
            lassign $args name pin
            set net [[find_pin [find_cell $name] $pin] getNet]
            if {$net eq "NULL"} {
                error "import: $name/$pin drives no net"
            }
            return $net
        }
        port {
            set port [$::block findBTerm [db_name [lindex $args 0]]]
            if {$port eq "NULL"} {
                error "import: no port [lindex $args 0]"
            }
            return [$port getNet]
        }
        like {
            return {}
        }
    }
    error "import: unknown target $kind"
}

# Patch
set added_registers {}
set sweep_nets {}
set reconnected {}
set in [open $step_dir/patch.txt]
while {[gets $in line] >= 0} {
    set words $line
    switch [lindex $words 0] {
        register -
        cell {
            lassign $words kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "import: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [db_name $name]]
            if {$inst eq "NULL"} {
                error "import: $name cannot be created"
            }
            if {$kind eq "register"} {
                lappend added_registers $name
            }
        }
        connect {
            lassign $words - name pin kind
            set iterm [find_pin [find_cell $name] $pin]
            if {$kind eq "like"} {
                set net [shared_net $pin [lrange $words 4 end]]
            } else {
                set net [target_net $kind {*}[lrange $words 4 end]]
            }
            attach $iterm $net
        }
        reconnect {
            lassign $words - name pin kind
            set iterm [find_pin [find_cell $name] $pin]
            set net [target_net $kind {*}[lrange $words 4 end]]
            set old [detach $iterm]
            attach $iterm $net
            lappend reconnected [list $name $pin [expr {$old eq "NULL" ? "-" : [plain_name [$old getName]]}] \
                [plain_name [$net getName]]]
            if {$old ne "NULL"} {
                lappend sweep_nets [$old getName]
            }
        }
        default {
            error "import: cannot read patch line: $line"
        }
    }
}
close $in
note "[llength $added_registers] registers added, [llength $reconnected] inputs reconnected"

# Sweep
# A gate whose outputs no longer reach a load goes, and the nets it read are looked at in turn.
# Registers, latches, clock gates, pads, SRAMs, clock tree cells and the physical cells stay, as
# does every cell that the patch added. A net that loses all its loads this way goes with its
# antenna diodes.
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[is_new $inst] || [is_physical $inst] || ![$inst isCore]} {
        return 0
    }
    if {[regexp {^sg13g2_(s?df|dl[lh]|\w*gcp|sighold)} $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [llength [loads_of $net]] > 0} {
                return 0
            }
        }
    }
    return 1
}

set ::new_register_set {}
foreach name $added_registers {
    dict set ::new_register_set [db_name $name] 1
}
set removed 0
set removed_nets 0
while {[llength $sweep_nets]} {
    set net [$block findNet [lindex $sweep_nets end]]
    set sweep_nets [lrange $sweep_nets 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![sweepable $inst]} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin_net
            } else {
                lappend sweep_nets [$pin_net getName]
                dict set ::touched [$pin_net getName] 1
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        if {[llength $outputs] != 1} {
            continue
        }
        set net [lindex $outputs 0]
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    incr removed_nets
}
note "$removed gates and $removed_nets nets swept"

# Records
set out [open $step_dir/new_registers.txt w]
foreach name $added_registers {
    puts $out $name
}
close $out
file delete $step_dir/changes.txt $step_dir/nets.txt
set out [open $step_dir/changes.txt w]
foreach entry $reconnected {
    lassign $entry name pin old new
    puts $out "reconnected $name $pin $old $new"
}
close $out
record_changes $before [cell_state]
set nets {}
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend nets $name
    }
}
record_nets $nets
note "[llength $nets] nets have new or lost pins"

check_group_gates
save_stage import
