include = "signoff/demod.limits.toml"

# The RTL comparison's SAT sweep needs about 140 s on this netlist and was cut off at the default time-out,
# which left register bits that it proves to random cycles. Three times every time-out lets it finish.
patience = 3
design = "design.json"

# The worst legal schedule's run reports its vector time beside the workload's, and is held to the same rate.
[[goal]]
figure = "bench_max_vector_cycles"
max = 144

# The workload's power holds release 1.4's bar, spare cells included, and the port registers keep 0.1 ns of
# the sign-off's 0.5 ns for the top level.
[[goal]]
figure = "power_mw"
max = 11.80

[[goal]]
figure = "port_skew_ns"
max = 0.40

[files]
synth = "build/flow/synth/demod.v"
def = "build/flow/final/demod.def"
gds = "build/flow/final/demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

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

# The interrupt leaves like an APB output, a register on pclk with 10 ns of the period for the top.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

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
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_apb_cdc.ack", "u_apb_cdc.clk_ready"]
reason = "four-phase request and acknowledge, and the clk domain's reset state, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq_pending"]
reason = "the interrupt flag crosses into pclk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata"]
to = ["u_apb_cdc.csr_req_write", "u_apb_cdc.csr_req_addr", "u_apb_cdc.csr_req_wdata"]
reason = "loaded only when a request starts and never reset, so they hold from before the request rises until the next request; captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.rsp_rdata", "u_apb_cdc.rsp_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "loaded with the acknowledge and never reset, so they hold until the next request's response; taken once the synchronized acknowledge is seen"

# PLANTED FAULTS
# Each patch makes the flow write one damaged file, the final netlist or the placed database, and the command
# runs one of the project's own checks on it in a folder of its own. The copy that a fault is planted in lacks
# most large built files, so -o keeps make from rebuilding the layout behind the damaged file.
[[fault]]
patch = "signoff/faults/scan_flop_bypassed.patch"
build = "make netlist -o build/flow/final/demod.def"
command = "make scan-sim -o build/flow/final/demod.v CHECKS=build/faults/scan_sim"
says = "scan cells shift, the netlist has"
needs = ["build/flow/final/demod.odb", "build/flow/final/demod.v"]

[[fault]]
patch = "signoff/faults/tvalid_without_reset.patch"
build = "make netlist -o build/flow/final/demod.def"
command = "make four-state -o build/flow/final/demod.v CHECKS=build/faults/four_state"
says = "unknown output"
needs = ["build/flow/final/demod.odb", "build/flow/final/demod.v"]

[[fault]]
patch = "signoff/faults/hop_valid_north.patch"
build = "make place THREADS=4 -o build/flow/layout/7_stitch.odb"
command = "make check THREADS=4 -o build/flow/layout/8_placed.odb"
says = "hop_valid is on the other edge"
needs = ["build/flow/layout/7_stitch.odb", "build/flow/layout/8_placed.odb"]

[[fault]]
patch = "signoff/faults/spare_input_open.patch"
build = "make place THREADS=4 -o build/flow/layout/7_stitch.odb"
command = "make check THREADS=4 -o build/flow/layout/8_placed.odb"
says = "is not tied low by its cluster"
needs = ["build/flow/layout/7_stitch.odb", "build/flow/layout/8_placed.odb"]

# The power bench is compiled and run twice, with and without the fault, which takes about 25 minutes.
[[fault]]
patch = "signoff/faults/root_gate_held_open.patch"
build = "make netlist -o build/flow/final/demod.def"
command = "make power-ratio -o build/flow/final/demod.v CHECKS=build/faults/power_ratio"
says = "power ratio fail"
needs = ["build/flow/final/demod.odb", "build/flow/final/demod.v"]
release = true

# The clock report reads the routed block as it stands, so a wrong plan value is enough to fail it.
[[fault]]
patch = "signoff/faults/sram_clock_plan.patch"
command = "make clock-check"
says = "TT0 clock arrives"
needs = ["build/flow/final/demod.odb", "build/flow/layout/eco_slow.spef", "build/flow/layout/eco_fast.spef"]

# HAND-OFF VIEWS
# The committed abstract and timing models are those of this block.
[[rebuilt]]
committed = "views/demod.lef"
built = "build/views/demod.lef"

[[rebuilt]]
committed = "views/demod_*.lib"
built = "build/views/demod_*.lib"

# A pin of the built abstract is moved off its place in the routed DEF. The views check reads only built
# files, so it runs on the damaged copy as it stands.
[[fault]]
patch = "signoff/faults/views_moved_pin.patch"
command = "make check-views"
says = "FAIL lef pins"
needs = ["build/flow/final/demod.def", "build/views/demod.lef", "build/views/demod_slow.lib",
    "build/views/demod_fast.lib"]
