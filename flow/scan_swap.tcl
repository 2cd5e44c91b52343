# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops, test enables to scan_en
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# scan_en net
# ------------------------------------------------------------------------------

set scan_en_term [$block findBTerm scan_en]
set scan_en [$scan_en_term getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, so the instance is
# built again under its own name (swapMaster wants equal pin lists). SI is
# tied to the flop's own QN until the chains are stitched after global
# placement, so the placer sees no false pull.
set swapped 0
set unchanged {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} {
            lappend unchanged "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    set qn [dict get $nets QN]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block ${name}_qn]
        [$scan_inst findITerm QN] connect $qn
    }
    [$scan_inst findITerm SI] connect $qn
    incr swapped
}
if {[llength $unchanged]} {
    puts "Flops without a scan twin:"
    puts [join $unchanged "\n"]
    error "[llength $unchanged] flops cannot join a chain"
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Logic mapping can turn an inferred enable into a constant 1. Such a gate
# passes every edge, and OpenSTA would leave its flops untimed, so its flops
# go back on its input clock and the gate is removed.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $clock
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    incr bypassed
}

# Gates from synthesis have SE tied low, gates from the RTL already have it
# on scan_en. Both end on scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
        $se disconnect
        $se connect $scan_en
    }
    incr gates
}

# Tie cells left without a load
set removed_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0)} {
            set net [$iterm getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed_ties
            break
        }
    }
}

# New instances need their supplies.
global_connect

puts "scan flops $swapped, clock gates on scan_en $gates, gates removed $bypassed, tie cells removed $removed_ties"
set report [open $report_dir/4_scan_swap.txt w]
puts $report "scan_flops           $swapped"
puts $report "clock_gates          $gates"
puts $report "constant_gates       $bypassed"
puts $report "tie_cells_removed    $removed_ties"
close $report

write_db $build_dir/4_scan.odb
