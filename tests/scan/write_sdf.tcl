# ------------------------------------------------------------------------------
# write_sdf.tcl
# Netlist, shift-mode SDF and scan hold slacks
# ------------------------------------------------------------------------------

source flow/platform.tcl

set design_file $::env(SCAN_DESIGN)
if {[string match *.odb $design_file]} {
    read_db $design_file
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $design_file
    link_design $design
}

# ------------------------------------------------------------------------------
# Fast corner, shift mode
# ------------------------------------------------------------------------------

# FF is the hold corner of sign-off, and hold is what a slow shift clock
# leaves at risk.
foreach lib $liberty_files {
    read_liberty [string map {_SS_ _FF_} $lib]
}
read_spef $::env(SCAN_SPEF)

set ::clock_tree_built 1
read_sdc $flow_sdc

# Only test_mode is set. A constant on scan_en disables the rising CLK to
# GCLK arc of ICGx4 in OpenSTA and leaves every gated register untimed, and
# the delays written to the SDF are the same with or without it.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Netlist and SDF
# ------------------------------------------------------------------------------

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
write_sdf -divider . -digits 3 -no_timestamp $::env(SCAN_SDF)

# ------------------------------------------------------------------------------
# Macro input bus bits
# ------------------------------------------------------------------------------

# Icarus 13 puts the delay of a wire to a bit of a vector port in front of
# the first load in its driver's fanout, which is mostly another load, so
# the delay lands on the wrong pin or the next wire cannot be inserted. Each
# bit of a macro input bus is therefore led through a zero-delay
# scan_port_bit cell named after the bit, and scan_annotate.c puts the
# wire's delay on the input of that cell.
set stream [open $::env(SCAN_NETLIST)]
set netlist [read $stream]
close $stream

proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

proc bare_name {name} {
    return [string trim [string map {\\ ""} $name]]
}

set edits {}
set port_bits 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [bare_name [$inst getName]]

    # Input buses and their nets
    set widths [dict create]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || ![regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> port bit]} {
            continue
        }
        if {![dict exists $widths $port] || [dict get $widths $port] <= $bit} {
            dict set widths $port [expr {$bit + 1}]
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets $port $bit [$net getName]
        }
    }
    if {[dict size $nets] == 0} {
        continue
    }

    set start [string first " [$master getName] [verilog_name $name] (" $netlist]
    if {$start < 0} {
        error "no instance statement for $name in the netlist"
    }
    set end [expr {[string first ");\n" $netlist $start] + 2}]
    set statement [string range $netlist $start $end]
    set leads ""
    foreach port [dict keys $nets] {
        if {[string first "\\$name.$port\[" $netlist] >= 0} {
            error "$name.$port\[ is already a name in the netlist"
        }
        set pattern [string map [list PORT $port] {\.PORT\(\{([^\}]*)\}\)}]
        if {![regexp $pattern $statement connection elements]} {
            error "no concatenation on $name/$port in the netlist"
        }
        set elements [split $elements ,]
        set width [dict get $widths $port]
        if {[llength $elements] != $width} {
            error "$name/$port has [llength $elements] bits in the netlist, $width in the database"
        }

        # Bits, most significant first
        set connected {}
        for {set position 0} {$position < $width} {incr position} {
            set source [string trim [lindex $elements $position]]
            if {[string index $source 0] eq "\\"} {
                append source " "
            }
            set bit [expr {$width - 1 - $position}]
            if {![dict exists $nets $port $bit]} {
                lappend connected $source
                continue
            }
            if {[bare_name $source] ne [bare_name [dict get $nets $port $bit]]} {
                error "$name/$port\[$bit\] is on $source in the netlist, [dict get $nets $port $bit] in the database"
            }
            set wire [verilog_name "$name.$port\[$bit\].bit"]
            append leads " wire $wire;\n"
            append leads " scan_port_bit [verilog_name "$name.$port\[$bit\]"] (.A($source),\n    .Y($wire));\n"
            lappend connected $wire
            incr port_bits
        }
        set statement [string map [list $connection ".${port}(\{[join $connected ",\n    "]\})"] $statement]
    }
    lappend edits [string range $netlist $start $end] "\n$leads$statement"
}
set netlist [string map $edits $netlist]
puts "netlist: $port_bits macro input bus bits led through scan_port_bit"

# ------------------------------------------------------------------------------
# Input bits with several loads
# ------------------------------------------------------------------------------

# Icarus 13 gives every connection to a bit of a vector port its own part
# select, and vpi_handle_multi only searches the one it meets first, so all
# other loads of that bit cannot be annotated. Each such bit is led to its
# loads through one scalar wire, and the SDF still names it as the port bit.
set edits {}
set assignments {}
set split_bits 0
foreach {declaration port} [regexp -all -inline -line {^\s*input\s+\[\d+:\d+\]\s+(\w+);} $netlist] {
    set loads [dict create]
    foreach {connection bit} [regexp -all -inline "\\(${port}\\\[(\\d+)\\\]\\)" $netlist] {
        dict incr loads $bit
    }
    set wires {}
    foreach bit [lsort -integer [dict keys $loads]] {
        if {[dict get $loads $bit] < 2} {
            continue
        }
        set wire ${port}_bit_$bit
        if {[regexp "\\m$wire\\M" $netlist]} {
            error "$wire is already a name in the netlist"
        }
        lappend edits "(${port}\[$bit\])" "($wire)"
        append wires "\n wire $wire;"
        append assignments " assign $wire = ${port}\[$bit\];\n"
        incr split_bits
    }
    if {$wires ne ""} {
        lappend edits $declaration "$declaration$wires"
    }
}

set end [string last "endmodule" $netlist]
set netlist "[string map $edits [string range $netlist 0 $end-1]]$assignments[string range $netlist $end end]"
set stream [open $::env(SCAN_NETLIST) w]
puts -nonewline $stream $netlist
puts $stream "\nmodule scan_port_bit (A,\n    Y);\n input A;\n output Y;\n\n assign Y = A;\nendmodule"
close $stream
puts "netlist: $split_bits input bits with several loads led through a wire"

# ------------------------------------------------------------------------------
# Hold at the scan inputs
# ------------------------------------------------------------------------------

report_checks -path_delay min -to [get_pins */SI] -group_path_count 10 -format end

set stream [open $::env(SCAN_HOLD) w]
foreach pin [get_pins */SI] {
    puts $stream "[get_full_name $pin] [get_property $pin slack_min]"
}
close $stream
