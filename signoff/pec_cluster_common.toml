# the kit's typical views, and views scaled from them for SS and FF (specification, Timing budgets)
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/sram_views/fakeram_256x128_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128_fast.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/sram_views/fakeram_256x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL declares the ports and ties scan_out low"

# drivers and loads that the integration sees, and the scan and shift-mode budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage1", "u_reset_clk.stage2", "u_reset_pclk.stage1", "u_reset_pclk.stage2"]
reason = "the compute reset asserts at once and releases through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_clk.stage1", "u_preset_clk.stage2", "u_preset_pclk.stage1", "u_preset_pclk.stage2"]
reason = "the APB reset asserts at once and releases through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_request.req_q", "u_apb.u_response.ack_q"]
reason = "request and acknowledge of the four-phase handshake between the APB slave and the compute-domain registers; either reset sets the acknowledge at once, and each synchronizer starts from the level that its line holds in reset, so a request from before a reset is never served and an acknowledge from before it never completes an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.running_q", "u_rowctl0.playing_q", "u_rowctl1.playing_q"]
reason = "STATUS register bits, each synchronized alone into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.target_q", "u_apb.write_q", "u_apb.row_q", "u_apb.index_q", "u_apb.wdata_q"]
reason = "request fields, loaded from the bus only as the request rises and never reset, so they hold while the request or its acknowledge is up and through either reset; the compute side reads them only when the synchronized request fires"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_q"]
reason = "read data, loaded only when the synchronized request fires and never reset, so it holds while the acknowledge is up and through either reset; the APB side takes it only when the synchronized acknowledge completes the access"

[[allow]]
what = "constant_output"
names = ["net_out_data[64]", "net_out_data[65]", "net_out_data[66]", "net_out_data[67]", "net_out_data[68]", "net_out_data[69]", "net_out_data[70]", "net_out_data[71]", "net_out_data[72]", "net_out_data[73]", "net_out_data[74]", "net_out_data[75]", "net_out_data[76]", "net_out_data[77]", "net_out_data[78]", "net_out_data[79]", "net_out_data[80]", "net_out_data[81]", "net_out_data[82]", "net_out_data[83]", "net_out_data[84]", "net_out_data[85]", "net_out_data[86]", "net_out_data[87]", "net_out_data[88]", "net_out_data[89]", "net_out_data[90]", "net_out_data[91]", "net_out_data[92]", "net_out_data[93]", "net_out_data[94]", "net_out_data[95]", "net_out_data[120]", "net_out_data[121]", "net_out_data[122]", "net_out_data[123]"]
reason = "bits 123:120 and 95:64 of every response beat are zero, since no response field uses them (interface, Responses)"

[[allow]]
what = "unread_input"
names = ["net_in_data[122]", "net_in_data[123]"]
reason = "bits 123:122 of a command beat carry no field in any command (interface, Responses)"

# the outline stated at RTL freeze (specification, Floorplan): 371.520 x 204.120 um
[[goal]]
figure = "die_width_um"
min = 371.519
max = 371.521

[[goal]]
figure = "die_height_um"
min = 204.119
max = 204.121

# the bench's long-kernel case must catch a played-cycle count that carries late and a row command
# that lands while a kernel plays
[[fault]]
name = "played_cycles_carry"
patch = "tests/cases/bench_played_cycles_carry.patch"
fails = "bench:run/test=apb,seed=6,long_kernel"

[[fault]]
name = "index_write_no_wait"
patch = "tests/cases/bench_index_write_no_wait.patch"
fails = "bench:run/test=apb,seed=6,long_kernel"

[[fault]]
name = "apb_reset_replay"
patch = "tests/cases/apb_reset_replay.patch"
fails = "bench:run/test=resets,cases=isa_mimd,simd_stall,mailbox_mimd,seed=4"

# the locked bench holds revision 2 of the APB slave (interface, Revisions) and must fail on revision 1
[[fault]]
name = "apb_revision1"
patch = "tests/cases/apb_revision1.patch"
fails = "bench:run/test=apb,seed=6,long_kernel"
