# Sign-off of the whole layout of the current source

include = "signoff/fxdm.limits.toml"
# The bench is the locked top-level testbench with tests/bench/fxdm_tb.patch,
# in a copy of the source that make bench-source writes.
design = "$flow/bench/source/design.json"
patience = 3

[vars]
flow = "build/fxdm"

[files]
synth = "$flow/synth/fxdm.v"
def = "$flow/final/fxdm_final.def"
gds = "$flow/final/fxdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

[sim]
models = ["sim/asap7_clock_register.sv"]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so the two low address bits are ignored, and no register has a writable field above bit 15"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkgen.u_core_mgmt_sync.g_reset.u_first", "u_clkgen.u_core_mgmt_sync.g_reset.u_second"]
reason = "the core reset reaches the register port through its own reset synchronizer on clk_mgmt, whose output the handshake takes through a second, plain synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.rst_core", "u_regs.ack_level", "u_regs.irq_level", "u_regs.req_level"]
reason = "clk_mgmt is asynchronous to the core clocks; the core reset state, the register handshake levels and the interrupt level each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_qtr"]
to = ["u_regs.reg_rdata"]
reason = "read data is held in a quarter-rate register from the access until the acknowledge falls, and clk_mgmt takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "address, write and data are held in clk_mgmt registers from the request until its acknowledge falls, and the quarter-rate side uses them only once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkgen.u_core_sync.g_reset.u_first", "u_clkgen.u_core_sync.g_reset.u_second"]
modes = ["shift"]
reason = "in shift mode the core reset synchronizer runs on clk_scan and still takes the asynchronous core reset"

[[mutants.keep]]
module = "fxdm_clock_register"
reason = "the divided clocks must rise in the simulation step of the core edge, which the cell's own model gives and a flop rewritten from the RTL does not"

# Targets of power, hold margin and size, as for release 1.2
[[goal]]
figure = "power_mw"
max = 100.8

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "synth_cells"
max = 96000
