# ------------------------------------------------------------------------------
# scan_trace.tcl
# Clock domains and synchronizer stages of flops
# ------------------------------------------------------------------------------

# Clock domain of a net, found by walking back through buffers, inverters
# and clock gates to the domain's clock mux or clock port.
proc clock_domain {net} {
    global domain_of_net
    set start $net
    for {set step 0} {$step < 64} {incr step} {
        if {[info exists domain_of_net($net)]} {
            return [set domain_of_net($start) $domain_of_net($net)]
        }
        foreach bterm [$net getBTerms] {
            if {[regexp {^clk_(core|fab|llr)$} [$bterm getName] -> domain]} {
                return [set domain_of_net($start) $domain]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {(^|\.)u_clock_(core|fab|llr)\.} [$inst getName] -> prefix domain]} {
            return [set domain_of_net($start) $domain]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock domain for net [$start getName]"
}

# Driver of a net behind buffers and inverters: an instance or a port name.
proc source_of {net} {
    for {set step 0} {$step < 16} {incr step} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# A first stage of a synchronizer is fed straight from a reset pin or from a
# flop of another domain, or carries the sync_bit name.
proc is_first_stage {inst domain} {
    if {[string match *stage1* [$inst getName]]} {
        return 1
    }
    set origin [source_of [[$inst findITerm D] getNet]]
    if {[lindex $origin 0] eq "port" && [string match rst_* [lindex $origin 1]]} {
        return 1
    }
    if {[lindex $origin 0] eq "inst"} {
        set driver [lindex $origin 1]
        if {[regexp {^(SDFH|DFFHQN)} [[$driver getMaster] getName]]
            && [clock_domain [[$driver findITerm CLK] getNet]] ne $domain} {
            return 1
        }
    }
    return 0
}
