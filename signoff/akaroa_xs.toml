include = "signoff/akaroa_xs.limits.toml"
design = "designs/akaroa_xs.json"

[files]
synth = "build/akaroa_xs/synth.v"
odb = "build/akaroa_xs/final.odb"
gds = "build/akaroa_xs/final.gds"

# The bench's twelve runs hold no stop behind a draining run with a closed slice to queue, which the
# top case refall has. It runs here too, so that the mutant check sees the queue.
[[extra_bench]]
top = "akaroa_xs_tb"
files = ["tb/akaroa_tb_pkg.sv", "tb/akaroa_xs_tb.sv"]
plusargs = ["+test=refall +seed=23"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement; scan_en is low in normal operation"

[[mode]]
name = "func"
sdc = ["constraints/akaroa_xs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/akaroa_xs.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "akaroa_tile"
lef = "build/akaroa_tile/akaroa_tile.lef"
gds = "build/akaroa_tile/final.gds"
lib = { slow = "build/akaroa_tile/akaroa_tile_slow.lib", typical = "build/akaroa_tile/akaroa_tile_typ.lib", fast = "build/akaroa_tile/akaroa_tile_fast.lib" }
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "hit_u_tdata[18]", "hit_u_tdata[19]", "hit_u_tdata[20]", "hit_v_tdata[18]", "hit_v_tdata[19]", "hit_v_tdata[20]"]
reason = "registers are word-aligned, so the two low address bits are not decoded; an access starts on psel in either APB phase and is held by pready, so penable is not needed; U and V planes have 256 channels, so the channel's top bit (18) is zero, and their segments carry no tick, so tick bits 19 and 20 are read only on the collection plane (interface specification)"

[[allow]]
what = "constant_output"
names = ["rec_tlast"]
reason = "every record beat is a whole record, so TLAST is high on every beat (interface specification)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts on a scan chain where it passes from the clk tree to the pclk flops behind the test clock mux; open while the launching clock is low, reset tied high, and only shifting data while scan_en is high"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg", "u_resets.u_clk_reset_sync.stage2_reg"]
reason = "the APB request and its acknowledge, and the clk domain's reset state read by the APB slave, each through two stages"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-stage reset synchronizers of their domains"

[[crossing]]
scheme = "qualified"
from = ["request_address[*]_reg", "request_data[*]_reg", "request_write_reg"]
reason = "held by the APB slave from the request's rise until its acknowledge, and taken in clk only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg", "response_error_reg"]
reason = "held in clk from the acknowledge's rise until the request falls, and taken in pclk only after the acknowledge's synchronizer"
