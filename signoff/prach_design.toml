[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by placement after synthesis"

# shift mode keeps the functional budgets on the functional ports, and the
# test ports get the specification's 2.0 ns
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] decides whether a transfer is taken"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["core.control.running", "core.handshake.count_acknowledge", "core.handshake.root_acknowledge", "registers.count_request", "registers.enable", "registers.root_request", "sample.control.running", "stream[*].fifo.read_gray", "stream[*].fifo.write_gray"]
gated_by = ["hc_c.waiting", "hc_f.waiting", "hc_h.waiting", "hc_s.waiting", "hh_s.waiting"]
reason = "RUNNING, ENABLE and the handshake levels, and the FIFOs' Gray pointers, enter each domain through a two-flop synchronizer, whose clear the reset holds extend on the core side and for SAMPLE_RUNNING"

[[crossing]]
scheme = "synchroniser"
from = ["rh_c.settled", "rh_h.settled", "rs_c.settled", "rs_h.settled", "rs_s.settled"]
to = ["hc_c.watched_sync.stage1", "hc_f.watched_sync.stage1", "hc_h.watched_sync.stage1", "hc_s.watched_sync.stage1", "hh_s.watched_sync.stage1"]
reason = "each reset hold watches the settled flop of the same pin's synchronizer in the slower domain, high when both its logic stages are, through a two-flop synchronizer without a reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["rc_c.stage1", "rc_c.stage2", "rh_c.stage1", "rh_c.stage2", "rs_c.stage1", "rs_c.stage2"]
reason = "the core reset is synchronized into each of the three domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["sample_rst_n"]
to = ["rc_s.stage1", "rc_s.stage2", "rh_s.stage1", "rh_s.stage2", "rs_s.stage1", "rs_s.stage2"]
reason = "the sample reset is synchronized into each of the three domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["rc_h.stage1", "rc_h.stage2", "rh_h.stage1", "rh_h.stage2", "rs_h.stage1", "rs_h.stage2"]
reason = "the fabric reset is synchronized into each of the three domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n", "hresetn"]
reason = "the test-mode bypass in each reset synchronizer wrapper, which lets the pin drive the reset and the busy output in test; test_mode is held at 0 in func, so the synchronized reset alone reaches the registers there"

[[crossing]]
scheme = "qualified"
from = ["registers.cfg_*"]
reason = "configuration registers are static while ENABLE is set, and each domain copies them only on a rise of its synchronized ENABLE seen while idle"

[[crossing]]
scheme = "qualified"
from = ["registers.root_address", "registers.root_data_low", "registers.root_held_high"]
reason = "the root word and address are held while the request is high, and the core writes the replica store only on a rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core.handshake.occasions_held", "core.handshake.dropped_held"]
reason = "the holding registers are static while the counter acknowledge is high, and the hclk side copies them only when it sees the synchronized acknowledge high"

[[crossing]]
scheme = "other"
from = ["core.handshake.root_error"]
to = ["registers.root_error_sample"]
reason = "the error bit is set with the acknowledge and held while it is high; the hclk side samples it every cycle but uses the sample only once the acknowledge is seen high through two flip-flops, two edges after the bit settled"

[[crossing]]
scheme = "qualified"
from = ["stream[*].fifo.entries"]
reason = "FIFO words are read only below the write pointer as seen through the Gray pointer synchronizer, so an entry is static when the core reads it"
