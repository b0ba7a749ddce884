# ----------------------------------------------------------------------------
# dfp4_sram.toml : sign-off of the SRAM stage on the four-bank base at 13.0 ns
# ----------------------------------------------------------------------------

# Supply feed points at the met5 strap ends, checked against the layout by
# make dfp4-final
include = ["signoff/dfp4.limits.toml", "signoff/dfp4.supplies.toml"]
design  = "designs/dfp4.json"

[vars]
stage = "build/dfp4/stage/base/flow/results/sky130hd/dfp/stage"

[files]
synth = "build/dfp4/synth/dfp.v"
def   = "$stage/6_final.def"
gds   = "$stage/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dfp_func.sdc", "constraints/sram/dfp_sram_derate.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfp_shift.sdc", "constraints/sram/dfp_sram_derate.sdc"]

# Frozen since the released database. The tree takes new clock buffers for
# the moved read-data registers, each fed from its SRAM's clock path, so its
# cells and sinks are not frozen here.
[frozen]
start = "build/dfp4/flow/results/sky130hd/dfp/base/6_final.def"
keep  = ["logic", "ports", "pins", "outline"]

# Stage budget
# Cells added or moved against the released database, with the earlier
# rounds: at most 3% of the chain's logic cells (STAGE budget line of the
# stage's log)
[[goal]]
figure = "eco_cells_spent"
value  = "cells_added + cells_moved"
max    = 1727

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfp4/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The project's views of the macro, by corner role
[macro.lib]
slow    = "views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"
typical = "views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"
fast    = "views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/din0[*]", "*.u_macro/wmask0[*]", "*.u_macro/csb0", "*.u_macro/csb1", "*.u_macro/web0"]
reason = "the SRAM view limits input slew to 0.04 ns, which no cell meets; these pins are held to the SDC's 1.0 ns instead"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other; transparent only in shift"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so address bits 1:0 are ignored; a transfer starts on apb_psel, and apb_penable adds nothing the bridge needs"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.reg_req", "u_regs.reg_ack"]
reason = "return-to-zero request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_bridge.u_preset_sync.first_stage", "u_apb_bridge.u_preset_sync.second_stage"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb_bridge.u_main_alive.first_stage", "u_apb_bridge.u_main_alive.sync_out", "u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "main reset pin: its clk synchronizer u_reset_sync, and u_main_alive, a pclk reset synchronizer cleared by rst_n whose output u_main_ready synchronizes again for the bridge's state machine; u_main_alive.sync_out also enters the D input of apb_pslverr unsynchronized, a port register that the master samples a full pclk cycle later, for an access whose outcome interface specification section 8.1 leaves free"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.reg_rdata", "u_regs.reg_error"]
to     = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "read data and error held in clk registers until the request falls; pclk samples them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "address, write data and write flag held in pclk registers for the whole transfer; clk uses them only after the synchronized request"

# Equivalence with the RTL
[[retimed]]
registers = ["u_depth.*"]
reason    = "synthesis merges and renames registers of the CORDIC and candidate pipeline that are equal from reset on; the equivalence proof of the placed netlist against the RTL (make equiv) covers them"
