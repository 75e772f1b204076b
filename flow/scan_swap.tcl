# Scan flop swap: plain flops become scan flops ahead of the power grid

source [file dirname [info script]]/setup.tcl

load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Flops that stay off the chains: the shift phase counter and the reset synchronizers
set unscanned {*u_clk_rst.phase* *u_clk_rst.u_rst_*.stage*}
set plain_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_master [$db findMaster sg13g2_sdfrbpq_1]

# Core side of the scan_en pad
proc pad_output {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "scan_swap: no input pad on $port"
}
set scan_enable [pad_output scan_en]

# Swap
# Each flop is rebuilt under its own name with the scan master. Its scan data input loops back
# from its own output until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $plain_masters} {
        continue
    }
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $unscanned {string match $pattern $name}] 1] >= 0} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to [$scan_master getName], $kept left off the chains"

save_stage scan_swap
