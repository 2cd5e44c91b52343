# ------------------------------------------------------------------------------
# pdn.tcl
# Rails, straps, macro hookup and the M8/M9 mesh
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps sit between the M5 pairs, clear of the stacks' M7 pads. The six
# Q macros draw about 7 mW each in 80 um of the south wall, and with the M5
# to M8 stacks as their only way up the rail there dropped 6.6% (run
# full_pass_first). M6 to M7 to M8 gives them a path of many cuts.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.656 -pitch 5.4 -offset 1.6

# M8 straps lie in the gap between M6 straps (VSS is 10.8 um, two M6 pitches,
# above VDD), so the M6 pad of an M5 to M8 stack never lands on the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm, and
# V8 arrays at the default pitch fail the wire check.
# Over the macro walls M6 is the only free horizontal layer. A stack as tall
# as the 1.6 um M8 strap left no M6 track in its rows at each M5 strap, and
# global route overflowed by 130 there (run global_route_first), so each
# stack keeps three rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro supplies are horizontal M4 stripes. Each macro gets M5 straps of its
# own at half the core pitch, tied to the M6 straps above. With the core
# straps alone, pdngen left 273 crossings at the macro edges without a via.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
