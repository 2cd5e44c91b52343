# ------------------------------------------------------------------------------
# port_slack.tcl
# Worst slack of every port, one mode at one corner
# ------------------------------------------------------------------------------

source flow/platform.tcl

set mode   $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

read_db $::env(TARGET_DB)
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_spef $::env(TARGET_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# One line a port: name, direction, then for setup and for hold the worst
# slack and the register at the other end
set out [open $::env(PORT_OUT) w]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set line [list [get_full_name $port] $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        set worst INF
        set other -
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack eq "INF" || $slack >= 1e29} {
                continue
            }
            if {$worst eq "INF" || $slack < $worst} {
                set worst [format %.1f $slack]
                set end [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
                set other [get_full_name $end]
            }
        }
        lappend line $worst $other
    }
    puts $out [join $line "\t"]
}
close $out
puts "port slack written: $mode $corner"
