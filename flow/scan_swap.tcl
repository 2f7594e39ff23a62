# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/settings.tcl

open_stage 2_power_grid ss
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "scan_en has no net"
}

# Swap every flop for its scan twin, keeping name and connections
# The kit's scan_replace crashes on these cells, so the swap is done
# directly in the database. No scan flop has an asynchronous reset.
# The spare flops stay off the chains.
array set twin $scan_swap
set swapped 0
set faults 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|DHL|DLL|SDF)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix] || ![info exists twin($base)]} {
        if {![string match SDF* [$master getName]]} {
            puts "no scan twin for [$inst getName] ([$master getName])"
            incr faults
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin($base)_$suffix] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {$faults > 0} {
    fail "$faults sequential cells cannot join a scan chain"
}
puts "scan flops: $swapped swapped"

connect_supplies
save_stage 3_scan_swap
