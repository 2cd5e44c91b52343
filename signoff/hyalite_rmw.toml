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

