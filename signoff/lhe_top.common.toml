[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# The partition's SRAMs, which the top's simulation of its RTL needs
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# trst_n is released against tck with the TAP's budget; the specification's port limits do not name it.
[[timing.port]]
name = ["trst_n"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 16.0]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axil_n"]
reason = "board resets, asynchronous to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle", "u_tap.abort_toggle", "u_mbist.running", "u_mbist.done", "u_mbist.fail", "u_mbist.cycles"]
reason = "tck is asynchronous to core_clk; the TAP's start and abort toggles and the MBIST status cross through two-flop synchronizers, and the status is read only after done has settled"

[[crossing]]
scheme = "other"
from = ["u_reset.core_rst_n"]
to = ["u_tap.abort_toggle", "u_tap.start_toggle"]
reason = "the core reset clears the TAP's request toggles asynchronously, so that a toggle left over from before the reset is never taken for a request; their release is bounded by one core period in the constraints"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_domain_lockup_*"]
reason = "lockup latches hold the last bit of a chain half a cycle at its tail and where a chain changes from axil_clk to core_clk"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"
