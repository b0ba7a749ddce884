# ----------------------------------------------------------------------------
# dfp_rev11.toml : sign-off configuration of revision 1.1 at 12.5 ns
# ----------------------------------------------------------------------------

# Same limits and supply feed points as the base
include = ["signoff/dfp.limits.toml", "signoff/dfp.supplies.toml"]
design  = "designs/dfp_rev11.json"

[vars]
rev = "build/rev11/flow/results/sky130hd/dfp/rev11"

# The revision's RTL synthesized on its own, against which the patched
# layout is proved
[files]
synth = "build/rev11/synth/dfp.v"
def   = "$rev/6_final.def"
gds   = "$rev/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dfp_func.sdc"]
vars = { CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/dfp_shift.sdc"]

# Metal only: the timing ECO database with its cells, ports, pins, outline
# and clock tree as they are, and nothing changed on met4, via4 or met5
[frozen]
start  = "build/eco/flow/results/sky130hd/dfp/eco/6_final.def"
keep   = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["met4", "via4", "met5"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
