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
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The chain from the PLL settings into unit 0 is a scan path. It is live only
# in shift mode, where both ends are clocked by test_clk; scan_en holds it off
# in the functional mode
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.core_request_q", "u_apb.ref_request_q", "u_apb_core.ack_q", "u_pll_ctrl.ack_q", "u_apb.u_core_reset_sync.stage2", "u_pll.lock"]
reason = "request and acknowledge levels of the register handshakes, the bridge's view of the core reset that the core port waits on, and the PLL lock, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset_apb_sync.stage1", "u_clock_reset.u_core_reset_apb_sync.stage2", "u_clock_reset.u_core_reset_sync.stage1", "u_clock_reset.u_core_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_clock_reset.u_apb_reset_sync.stage1", "u_clock_reset.u_apb_reset_sync.stage2", "u_clock_reset.u_ref_reset_sync.stage1", "u_clock_reset.u_ref_reset_sync.stage2"]
reason = "APB reset, asserted asynchronously and released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.apb_running_q", "u_pll.lock"]
reason = "the reference domain leaves reset once the APB domain runs, and the core once lock is seen, each through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_addr"]
reason = "an APB access is held while its request toggle crosses; the core and reference registers take it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_pll_ctrl.settings_q", "u_apb_core.rsp_err_q", "u_apb_core.rsp_rdata_q"]
reason = "read data and errors are held while the acknowledge toggle crosses; the APB side takes them on the synchronized toggle"

# ----------------------------------------------------------------------------
# Registers that synthesis merged
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["u_sched.*"]
reason    = "synthesis merges and re-encodes registers in the scheduler (144 RTL registers have no partner), which the register pairing cannot follow; the tool layer's equivalence proof (make equiv-bba_tile) shows the synthesized top equal to the RTL, and the equivalence check the final netlist equal to the synthesized one"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_unit*/scan_in[0]" = 0 }
ports  = ["scan_out*"]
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
