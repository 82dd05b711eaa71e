include = "signoff/demod.limits.toml"
name = "demod-irq"

# Release 1.4: release 1.3's routed block with the interrupt added by a script on its database. The
# changed RTL, testbench and constraints are a patch that make applies to a copy in build/eco/src.
patience = 3
design = "build/eco/design.json"

[[goal]]
figure = "bench_max_vector_cycles"
max = 144

# The change may cost the workload 0.07 mW over release 1.3's 11.729 mW.
[[goal]]
figure = "power_mw"
max = 11.80

[[goal]]
figure = "port_skew_ns"
max = 0.40

# No released cell moves, and the change adds at most twice the plan's estimate of its cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 160

[files]
synth = "build/eco/src/build/flow/synth/demod.v"
def = "build/eco/src/build/flow/final/demod.def"
gds = "build/eco/src/build/flow/final/demod.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/demod_shift.sdc"]

# The core is about 3 mm2 with its fill cells, where the kit's extra rules alone would take over an hour.
# They are left out, as a release run over 10,000 cells does.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The chain ends stay wired in functional operation, so the SDC gives them half of their clock's period, as
# the shift mode does.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The registers are word-wide, so the specification ignores the byte offset.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "word-aligned register map; the specification ignores apb_paddr bits 1:0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_clk.meta", "u_rst_sync_clk.held"]
modes = ["func"]
reason = "the clk domain reset is asserted at once and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_pclk.meta", "u_rst_sync_pclk.held"]
modes = ["func"]
reason = "the pclk domain reset is asserted at once and released through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_clk.held"]
modes = ["func"]
reason = "the synchronized clk reset clears the pclk synchronizer that tells the APB side the engine is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_apb_cdc.ack", "u_apb_cdc.clk_ready"]
reason = "four-phase request and acknowledge, and the clk domain's reset state, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata"]
reason = "held from before the request rises until its acknowledge, and captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.rsp_rdata", "u_apb_cdc.rsp_error"]
reason = "held while the acknowledge is high, and taken once the synchronized acknowledge is seen"

# The interrupt leaves like an APB output, a register on pclk with 10 ns of the period for the top.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq_pending"]
reason = "the interrupt flag crosses into pclk through two flops"

# FROZEN
# Every released cell keeps its place, and every clock tree cell its place and sinks. Fill is not counted.
[frozen]
start = "build/flow/final/demod.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "irq",                        # the new pin, on the west edge among the APB pins
    "presetn",                    # its neighbour on the west edge is now irq, in place of apb_pslverr
    "u_csr.irq_enable*",          # the new flip-flops are new sinks of existing clock leaves
    "u_csr.write_irq_enable*",
    "u_csr.frame_done*",
    "u_csr.irq_pending*",
    "u_irq_sync.*",
]
reason = "irq is the one new pin, and presetn's new neighbour; the ten new flip-flops are new clock sinks"

# HAND-OFF VIEWS
# The committed abstract and timing models are release 1.4's, written from the changed block.
[[rebuilt]]
committed = "views/demod.lef"
built = "build/eco/src/build/views/demod.lef"

[[rebuilt]]
committed = "views/demod_*.lib"
built = "build/eco/src/build/views/demod_*.lib"
