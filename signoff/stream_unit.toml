# ============================================================================
# stream_unit.toml  Sign-off configuration of the streaming unit
# ============================================================================

include = "signoff/stream_unit.limits.toml"
design  = "designs/stream_unit.json"

[files]
synth = "build/stream_unit/synth/synth.v"
def   = "build/stream_unit/6_final.def"
gds   = "build/stream_unit/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stream_unit/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stream_unit/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The crossbar wire and arbitration sit in the top's cycle: the unit keeps
# 200 ps from an input pin to its register and 150 ps from its register to an
# output pin (Baseband Accelerator Tile: Constraints).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.78725]
output_ns = [0.0, 0.83725]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 9.77]
output_ns = [0.0, 9.82]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"
