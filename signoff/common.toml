# modes, memories, scan, port drivers, crossings and allowed structures, the same for every level and release

[[mode]]
name = "func"
sdc = ["constraints/rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rtu_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and their lockup latches are stitched after global placement; functional use holds scan_en low"

# the clock and reset pins are driven like every other port of the block
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "fabric_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_L"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_ahb_regs.acknowledge", "u_ahb_regs.cfg_valid", "u_ahb_regs.core_up", "u_tap.bist_start", "u_bist.done"]
reason = "handshake and status bits between the core, fabric and TAP domains, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.send_value", "u_ahb_regs.send_select"]
reason = "the configuration word and its register select are held from the rise of request until the acknowledge returns, and the core loads them only on a new synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bist.cycles", "u_bist.fail"]
reason = "the BIST results change only on the edge on which done rises, after done has been low for a whole March, and are kept through a start request and a core reset, which clear done alone; the TAP reads them only while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_regs.phase_valid", "u_ahb_regs.ready_q", "u_ahb_regs.error_q"]
modes = ["func", "bist"]
reason = "the AHB data-phase registers take the pin's reset directly, asserted asynchronously so that hreadyout is high while the pin is low, and released with the pin so that a transfer in the first cycle after release is held and served; the bus releases its reset synchronously to fabric_clk, and the pin's path is bounded by one fabric period"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "bist"]
reason = "the core and fabric resets are asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives the resets directly and changes them only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP takes trst_n as its asynchronous reset, which must work with tck stopped; the cluster holds it low in functional use and releases it with tck stopped"

# cells that the netlist holds on purpose

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves every transfer as a single word, so AHB-Lite's burst, protection and sequential information change nothing"
