# ------------------------------------------------------------------------------
# elaborate.tcl
# RTL to a generic netlist that Icarus can read
# ------------------------------------------------------------------------------

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros  {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Kit cells and macros stay black boxes. Their Verilog models are added at
# compile time.
set libs [list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
    read_liberty -lib $lib
}

set slang_args [list --threads 4 --top hyalite_rmw --ignore-assertions]
foreach macro $macros {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(XCHECK_RTL)
hierarchy -check -top hyalite_rmw

# Every flop starts unknown
setattr -unset init

# Processes become flops and multiplexers, with no optimization that could
# turn an unknown into a constant.
yosys proc
memory -nomap
bwmuxmap
opt_clean

write_verilog -noattr $::env(XCHECK_OUT)
