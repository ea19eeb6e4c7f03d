# ============================================================================
# scu_eco.toml  sign-off of the top level after the library update ECO
# ============================================================================
include = ["signoff/scu.limits.toml", "signoff/scu.bumps.toml"]
design  = "design.json"
patience = 4

[vars]
eco_dir      = "build/scu_eco"
frozen_dir   = "build/scu"
slice_dir    = "build/scu_slice_eco"
slice_report = "build/signoff/scu_slice_eco/report.json"
kit_dir      = "build/kit_update"

[files]
synth = "$frozen_dir/synth.v"
odb   = "$eco_dir/final.odb"
gds   = "$eco_dir/final.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Every corner is extracted with the updated rules, whose wire capacitance
# is 12% higher on M1 to M3 and 8% higher on M4 to M7.
[[corner]]
name = "SS"
rcx  = "$kit_dir/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit_dir/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit_dir/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO replaces the withdrawn cells and repairs timing on the routed top,
# so cells, placement and wires change.  The logic is held by the
# equivalence check against the synthesised netlist.  The withdrawn cells
# are counted by the project's own check (make eco-kit-count), since no key
# here bounds cells by master.
[frozen]
start = "$frozen_dir/final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The slice after its own ECO, whose run is named scu_slice_eco.
[[macro]]
name   = "scu_slice"
lef    = "$slice_dir/abstract/scu_slice.lef"
gds    = "$slice_dir/final.gds"
lib    = { slow = "$slice_dir/abstract/scu_slice_slow.lib", typical = "$slice_dir/abstract/scu_slice_typical.lib", fast = "$slice_dir/abstract/scu_slice_fast.lib" }
report = "$slice_report"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.acknowledge", "u_regs.u_core.core_ready", "core_live", "u_regs.u_port.request"]
reason = "register handshake levels and the clk_core live level, each through a two-stage scu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.read_hold"]
to     = ["u_regs.u_port.reg_rdata"]
reason = "read data held in clk_core until the acknowledge level, synchronized into clk_reg, loads it"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port.held_wdata", "u_regs.u_port.held_word", "u_regs.u_port.held_write"]
reason = "address, write flag and data held in clk_reg for the whole access and used in clk_core only on the synchronized request level"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through scu_reset_sync"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so the two low address bits are not decoded, and every writable register bit (CONTROL.HOLD, the W1C bits of STATUS and REG_STATUS) lies in bits 1 to 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by the physical flow"
