# The specification's grade: clk at 10 ns.
include = "signoff/hummock.limits.toml"
design = "design.json"

[files]
synth = "build/hummock/synth.v"
def = "build/hummock/final.def"
gds = "build/hummock/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The layout is built from the flow platform's views, whose technology LEF names its via rules apart from the
# kit's, and whose bond pad sits on every signal pad.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Each mode names its grade, because the layout flow exports GRADE=111 to every command that make runs.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "100" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { GRADE = "100" }

[[timing.macro_pin]]
name = ["u_pad_ret_*/pad", "u_pad_spi_miso/pad"]
reason = "The board load of 5 pF lies above the output pads' Liberty limits of 2.1 pF and 1.2 ns, though inside their tables (16 mA pad: 3.4 ns, about 2.1 ns transition at 5 pF)."

# The ready register's clock comes through delay cells on a branch of its own (the specification, section Release
# 2.0 timing changes).
[[timing.offset]]
name = ["u_core.u_ret_port.u_ret_tx.ready_q*"]
reason = "The ret_ready round trip (forwarded clock out, 4.0 ns outside, input pad) does not shrink with the period and fails setup at 9.0 ns by about 0.7 ns with the register on the common tree. Its clock is delayed by about 1.5 ns at the slow corner, never below 0.97 ns, which the project's clock check reads from this list; the capture edge and the grant rule are unchanged."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another, added by the stitching."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops and chain stitching are added by the layout flow after synthesis."

# Power at the workload, a goal of this grade's configuration (the plan, section Release 2.0).
[[goal]]
figure = "power_mw"
max = 106

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_a_valid", "link_a_data", "link_b_valid", "link_b_data", "link_shot", "link_facet", "ret_ready", "spi_mosi"]
modes = ["shift"]
reason = "In scan test the tester changes the functional inputs only while scan_en is high, when every scan flop takes its scan input, and holds them and rst_n through the capture cycle. The test reset muxes take rst_n straight to the registers' resets. The shift constraints bound these inputs like asynchronous ones, and the scan shift check shifts with them changing at random."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.rd_gray", "u_core.u_link_fifo.wr_gray", "u_core.u_link_rx.drop_full_a_gray", "u_core.u_link_rx.drop_full_b_gray", "u_core.u_link_rx.drop_reset_a_gray", "u_core.u_link_rx.drop_reset_b_gray", "u_core.u_reg_file.status", "u_core.u_spi.read_seen", "u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle", "u_core.u_clk_rst.dp_accepting", "u_core.u_clk_rst.core_in_reset"]
reason = "FIFO pointers and per-lane drop counters are Gray-coded and move one bit a cycle; status bits, the core-in-reset flag and the accepting flag are levels; the SPI request and answer toggles change once a frame."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["bist"]
reason = "The memory test mode holds the BIST ports selected by case analysis, and the search then meets rst_n on the datapath flops, which stay in reset for the whole test; the reset synchronizers are judged in func."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.u_clk_rst.link_request", "u_core.u_clk_rst.dp_rst_q", "u_core.u_clk_rst.u_link_rst_sync.stage2"]
reason = "The chip reset and the registered reset requests of one domain assert the other domains' resets asynchronously and are released through each domain's reset synchronizer. The memory test keeps the functional resets, so it is judged alike."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.g_entry*"]
reason = "A FIFO word is read only once the synchronized Gray write pointer shows it written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_addr_hold", "u_core.u_spi.write_data_hold", "u_core.u_spi.read_addr_hold", "u_core.u_spi.answer_data"]
reason = "Held from before the request or answer toggle until the next frame, and taken only after that toggle has passed its synchronizer."
