# ------------------------------------------------------------------------------
# hyalite_rmw.toml
# Sign-off configuration of the merger block
# ------------------------------------------------------------------------------

include  = "signoff/hyalite_rmw.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/hyalite_rmw/1_synth.v"
odb   = "build/hyalite_rmw/6_final.odb"
gds   = "build/hyalite_rmw/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hyalite_rmw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hyalite_rmw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
to     = ["u_reset_core.g_pin[*].u_pin_sync.stage1",
          "u_reset_fab.g_pin[*].u_pin_sync.stage1",
          "u_reset_llr.g_pin[*].u_pin_sync.stage1"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken into the core, fabric and LLR domains by a sync_bit in the reset_control of that domain"

[[crossing]]
scheme = "reset"
from   = ["rst_llr_n"]
to     = ["u_reset_llr.g_pin[*].u_pin_sync.stage1"]
modes  = ["func"]
reason = "asynchronous reset pin of the LLR domain alone, taken in by a sync_bit of its reset_control"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_stream.g_sync[*].u_*_pointer_sync.data_in",
          "u_ingress.u_owed.g_sync[*].u_*_pointer_sync.data_in",
          "u_ingress.u_retire.g_sync[*].u_*_pointer_sync.data_in",
          "u_loader.u_beats.g_sync[*].u_*_pointer_sync.data_in",
          "u_tracker.u_completion.u_fifo.g_sync[*].u_*_pointer_sync.data_in"]
reason = "Gray-coded async_fifo pointers, every bit into a two-flop sync_bit of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "fab_ready", "llr_ready", "llr_flush_done"]
reason = "registered ready levels of the reset sequences and of the LLR flush, each into a sync_bit of the domain that waits for it"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_stream.storage",
          "u_loader.u_beats.storage",
          "u_tracker.u_completion.u_fifo.storage"]
reason = "async_fifo words, loaded on the read side only while read_valid shows that the synchronized write pointer has passed the word, which is held until the read pointer returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_owed.storage"]
to     = ["owed_tag"]
reason = "owed_tag samples the word under the read pointer on every core cycle, and the owed list takes it only in the cycle after owed_valid, when that word was already stable"

# Reserved completion bits
[[allow]]
what   = "constant_output"
names  = ["cpl_tdata[19]", "cpl_tdata[24]", "cpl_tdata[25]", "cpl_tdata[26]",
          "cpl_tdata[27]", "cpl_tdata[28]", "cpl_tdata[29]", "cpl_tdata[30]",
          "cpl_tdata[31]"]
reason = "bit 19 and bits 31 to 24 of a completion are always 0 (Hyalite-RMW Interface, section 8), so synthesis ties them off"

# ------------------------------------------------------------------------------
# Functional ports in shift mode
# ------------------------------------------------------------------------------

# In shift mode every domain runs on clk_scan, and the functional ports are
# timed against it with the same budget as the scan ports.
[[timing.port]]
name      = ["fab_in_*", "cpl_*", "llr_*", "prg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Faults of the own target scripts
# ------------------------------------------------------------------------------

# Clock insertion and skew. The fault touches clk_llr alone, so only the
# clk_llr targets decide; clk_core's misses stay judged by make targets.
[[fault]]
name    = "slow_llr_branch"
build   = "openroad -no_init -exit tests/faults/slow_llr_branch.tcl"
command = "python3 scripts/targets/targets.py --only clock_insertion --judge clk_llr_insertion,clk_llr_skew --db build/hyalite_rmw/6_final.odb --spef build/hyalite_rmw/6_final.spef --threads 4"
says    = "clk_llr_skew"
needs   = ["build/hyalite_rmw/6_final.odb", "build/hyalite_rmw/6_final.spef"]

# Offset table. The fault touches the clock of u_decoder.u_q5 alone, so only
# that row decides; the other rows' caps stay judged by make signoff.
[[fault]]
name    = "late_macro_clock"
build   = "openroad -no_init -exit tests/faults/late_macro_clock.tcl"
command = "make offset-table OFFSET_TABLE=build/hyalite_rmw/reports/offset_table.rst OFFSET_JUDGE=u_decoder.u_q5.u_macro/rclk NUM_THREADS=4"
says    = "FAIL  u_decoder.u_q5.u_macro/rclk"
needs   = ["build/hyalite_rmw/6_final.odb", "build/hyalite_rmw/6_final.spef"]

# Hold-buffer share
[[fault]]
name    = "extra_hold_buffers"
build   = "openroad -no_init -exit tests/faults/extra_hold_buffers.tcl"
command = "python3 scripts/targets/targets.py --only hold_share --db build/hyalite_rmw/6_final.odb --threads 4"
says    = "hold_buffer_share"
needs   = ["build/hyalite_rmw/6_final.odb"]

# SLVT share
[[fault]]
name    = "slvt_everywhere"
build   = "openroad -no_init -exit tests/faults/slvt_everywhere.tcl"
command = "python3 scripts/targets/targets.py --only slvt_share --db build/hyalite_rmw/6_final.odb --threads 4"
says    = "slvt_cell_share"
needs   = ["build/hyalite_rmw/6_final.odb"]

# Floorplan outline
[[fault]]
name    = "wide_die"
build   = "openroad -no_init -exit tests/faults/wide_die.tcl"
command = "python3 scripts/targets/targets.py --only floorplan_outline --threads 4"
says    = "die_aspect_width_to_height"
needs   = ["build/hyalite_rmw/2_floorplan.odb"]

# Scan shift, on the placed database, where a zero-delay shift is valid
[[fault]]
name    = "falling_edge_scan_flop"
build   = "openroad -no_init -exit tests/faults/falling_edge_scan_flop.tcl"
command = "tests/scan/run_scan.sh build/hyalite_rmw/5_place.odb build/hyalite_rmw/reports/5_scan_chains.txt"
says    = "SCAN FAIL"
needs   = ["build/hyalite_rmw/5_place.odb"]

# Scan enables
[[fault]]
name    = "scan_enable_from_data"
build   = "openroad -no_init -exit tests/faults/scan_enable_from_data.tcl"
command = "make scan-enable-check"
says    = "SCAN ENABLE FAIL"
needs   = ["build/hyalite_rmw/6_final.odb"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Committed views

[[rebuilt]]
committed = "views/hyalite_rmw.lef"
built     = "build/hyalite_rmw/views/hyalite_rmw.lef"

[[rebuilt]]
committed = "views/hyalite_rmw_*.lib"
built     = "build/hyalite_rmw/views/hyalite_rmw_*.lib"
