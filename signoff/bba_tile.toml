# ============================================================================
# bba_tile.toml  Sign-off configuration of the tile top level
# ============================================================================

include = ["signoff/bba_tile.limits.toml", "signoff/bba_tile.bumps.toml"]
design  = "designs/bba_tile.json"
patience = 4

[files]
synth = "build/bba_tile/synth/synth.v"
def   = "build/bba_tile/6_final.def"
gds   = "build/bba_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bba_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bba_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and blocks
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "bba_pll"
lef   = "views/pll/bba_pll.lef"
lib   = { slow = "views/pll/bba_pll_ss.lib", typical = "views/pll/bba_pll_tt.lib", fast = "views/pll/bba_pll_ff.lib" }
model = ["views/pll/bba_pll_model.sv"]

[[macro]]
name = "stream_unit"
lef  = "build/stream_unit/views/stream_unit.lef"
gds  = "build/stream_unit/6_final.gds"
lib  = { slow = "build/stream_unit/views/stream_unit_ss.lib", typical = "build/stream_unit/views/stream_unit_tt.lib", fast = "build/stream_unit/views/stream_unit_ff.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Every writable field of the register map lies in bits 15:0, and the one
# register with upper fields (DESC_ERROR) clears them on any write, so the
# upper half of the write data is never read (interface, APB Registers)
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field takes write data above bit 15"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*", "u_unit*/scan_in*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out and the units' scan inputs low"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The specification's budgets bind first. The scan ports carry no function in
# func and get half a period outside; in shift every port gets 3 ns of its
# 10 ns period outside. Ports are driven by a BUFx4 and load 10 fF.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10
