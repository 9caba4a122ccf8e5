source [file join [file dirname [info script]] settings.tcl]

load_stage 2_pdn
set block [ord::get_db_block]

# sort the flops before any change
set swaps {}
set kept {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set clock [clock_root [$inst findITerm CLK]]
    set twin [scan_twin $master]
    if {$twin eq ""} {
        lappend kept [list [$inst getName] $master "no scan cell"]
    } elseif {$clock ni {clk pclk}} {
        lappend kept [list [$inst getName] $master "clock from '$clock'"]
    } elseif {[is_sync_first_stage $inst $clock]} {
        lappend kept [list [$inst getName] $master "synchronizer first stage"]
    } else {
        lappend swaps [list $inst {*}$twin]
    }
}

# Each flop is made again under its own name, because the scan cell has more pins than the
# plain one and the database swaps only between equal pin lists.
set inverters 0
foreach swap $swaps {
    lassign $swap inst twin needs_inverter
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        if {$pin eq "Q"} {
            # the scan cell has only QN: invert it back onto the Q net
            regexp {_ASAP7_75t_(R|L|SL)$} $twin -> vt
            set inverted [odb::dbNet_create $block ${name}_qn]
            [$flop findITerm QN] connect $inverted
            set inverter [odb::dbInst_create $block \
                [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${name}_qinv]
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect $net
            incr inverters
        } else {
            [$flop findITerm $pin] connect $net
        }
    }
}

global_connect

puts "scan flops: [llength $swaps], Q outputs restored by inverters: $inverters"
puts "flops left out of scan: [llength $kept]"
set report [open [file join $results scan_kept.txt] w]
foreach row $kept {
    puts $report [join $row "  "]
}
close $report

save_stage 3_scan_swap
