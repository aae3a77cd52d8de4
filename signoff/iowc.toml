# Top level sign-off
include = "signoff/iowc.limits.toml"
design = "designs/iowc.json"

# Allow the flat top four times the tools' usual time
patience = 4

[files]
synth = "build/iowc/synth/iowc.v"
odb = "build/iowc/final/iowc.odb"
gds = "build/iowc/final/iowc.gds"

# Bank memories, simulated inside the bank's RTL
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Fabric receive buffer and ordering queues
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]


[[mode]]
name = "func"
sdc = ["constraints/iowc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iowc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iowc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/iowc/mbist.sdc"]

# Drivers and loads of the top's ports; the budgets stand in the limits
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan pins in functional and MBIST modes, timed as bank ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# Flags between the core, fabric and TAP clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_request", "u_core_registers.acknowledge", "u_mbist_control.done", "u_mbist_control.select_acknowledge", "u_mbist_control.busy", "u_tap.arm", "u_tap.select_toggle"]
reason = "AHB request and acknowledge of the four-phase handshake, and the MBIST arm, select, busy and done flags, each through a two-stage synchronizer"

# Words that those flags qualify
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_write_data*", "u_ahb_slave.core_index", "u_ahb_slave.core_write"]
to = ["u_core_registers.counter_low", "u_core_registers.counter_high", "u_core_registers.read_data", "u_core_registers.read_unique"]
reason = "the AHB slave holds the access until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_data"]
to = ["u_ahb_slave.hrdata"]
reason = "read data is held until the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_tap.select"]
to = ["u_mbist_control.select_taken"]
reason = "the result select is taken only in the cycle after its synchronized select toggle changes, and the TAP needs eleven tck cycles to shift in the next select"

# MBIST results are only flagged valid, so the check takes them on their reason
[[crossing]]
scheme = "other"
from = ["g_bank[*].u_interface.mbist_fail_seen", "u_fab_rxd*.u_collar.mbist_fail", "u_ordq0.u_collar.mbist_fail", "u_ordq1.u_collar.mbist_fail", "u_mbist_control.cycles", "u_mbist_control.result"]
to = ["u_tap.data_shift"]
reason = "MBIST results stand still once done is set, and the TAP reads them after it sees done"

# Resets in functional and MBIST modes
[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn", "tap_trst_n", "u_core_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through its two-stage synchronizer; the core's reset state is also synchronized into the fabric and TAP clocks"

# Resets in scan modes
[[crossing]]
scheme = "other"
from = ["rst_n", "ahb_hresetn", "tap_trst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes each reset pin straight to its registers, so that the tester controls it"

# Lockup latch from a chain's fabric-clock part into a bank's scan input
[[crossing]]
scheme = "other"
from = ["scan_lockup_fabric_*"]
to = ["scan_lockup_in_*"]
modes = ["func", "mbist"]
reason = "the pair of lockup latches carries only scan data, which the bank's first scan flop takes only while scan_en is 1, and func and mbist hold scan_en at 0"

# Scan flops, chains, lockup latches and the test-mode gates of the scan outputs come after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops before placement and stitches 32 chains through the banks after global placement, so each bank's scan inputs come from lockup latches that the synthesized netlist does not have"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a chain's data for half a cycle where the chain enters or leaves a bank or changes clock tree"

# AHB inputs that the register slave does not read
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]",
  "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]",
  "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the slave decodes a 4 KiB window that hsel selects, tells a transfer from IDLE and BUSY by htrans[1] alone, and keeps one writable bit (read_unique, bit 0 of its control register), since a write of any value clears a counter"

# Bank views at the top, written by make iowc_bank-abstract (from the routed bank for make signoff)
[[macro]]
name = "iowc_bank"
lef = "build/iowc_bank/abstract/iowc_bank.lef"
gds = "build/iowc_bank/final/iowc_bank.gds"
lib = { slow = "build/iowc_bank/abstract/iowc_bank_slow.lib", typical = "build/iowc_bank/abstract/iowc_bank_typical.lib", fast = "build/iowc_bank/abstract/iowc_bank_fast.lib" }

# Supply sources under the bumps, written by flow/iowc/pdn.tcl to build/iowc/reports/bump_sources.toml
# for the die of 508.032 x 389.34 um (bumps at 50 um pitch, VDD and VSS in a checkerboard); copy it again when the die or the mesh changes
[power]
sources.VDD = [
  ["M9", 27.454, 38.670],
  ["M9", 27.454, 42.670],
  ["M9", 27.454, 46.670],
  ["M9", 27.454, 50.670],
  ["M9", 27.454, 138.670],
  ["M9", 27.454, 142.670],
  ["M9", 27.454, 146.670],
  ["M9", 27.454, 150.670],
  ["M9", 27.454, 238.670],
  ["M9", 27.454, 242.670],
  ["M9", 27.454, 246.670],
  ["M9", 27.454, 250.670],
  ["M9", 27.454, 338.670],
  ["M9", 27.454, 342.670],
  ["M9", 27.454, 346.670],
  ["M9", 27.454, 350.670],
  ["M9", 77.454, 88.670],
  ["M9", 77.454, 92.670],
  ["M9", 77.454, 96.670],
  ["M9", 77.454, 100.670],
  ["M9", 77.454, 188.670],
  ["M9", 77.454, 192.670],
  ["M9", 77.454, 196.670],
  ["M9", 77.454, 200.670],
  ["M9", 77.454, 288.670],
  ["M9", 77.454, 292.670],
  ["M9", 77.454, 296.670],
  ["M9", 77.454, 300.670],
  ["M9", 127.454, 38.670],
  ["M9", 127.454, 42.670],
  ["M9", 127.454, 46.670],
  ["M9", 127.454, 50.670],
  ["M9", 127.454, 138.670],
  ["M9", 127.454, 142.670],
  ["M9", 127.454, 146.670],
  ["M9", 127.454, 150.670],
  ["M9", 127.454, 238.670],
  ["M9", 127.454, 242.670],
  ["M9", 127.454, 246.670],
  ["M9", 127.454, 250.670],
  ["M9", 127.454, 338.670],
  ["M9", 127.454, 342.670],
  ["M9", 127.454, 346.670],
  ["M9", 127.454, 350.670],
  ["M9", 177.454, 88.670],
  ["M9", 177.454, 92.670],
  ["M9", 177.454, 96.670],
  ["M9", 177.454, 100.670],
  ["M9", 177.454, 188.670],
  ["M9", 177.454, 192.670],
  ["M9", 177.454, 196.670],
  ["M9", 177.454, 200.670],
  ["M9", 177.454, 288.670],
  ["M9", 177.454, 292.670],
  ["M9", 177.454, 296.670],
  ["M9", 177.454, 300.670],
  ["M9", 227.454, 38.670],
  ["M9", 227.454, 42.670],
  ["M9", 227.454, 46.670],
  ["M9", 227.454, 50.670],
  ["M9", 227.454, 138.670],
  ["M9", 227.454, 142.670],
  ["M9", 227.454, 146.670],
  ["M9", 227.454, 150.670],
  ["M9", 227.454, 238.670],
  ["M9", 227.454, 242.670],
  ["M9", 227.454, 246.670],
  ["M9", 227.454, 250.670],
  ["M9", 227.454, 338.670],
  ["M9", 227.454, 342.670],
  ["M9", 227.454, 346.670],
  ["M9", 227.454, 350.670],
  ["M9", 277.454, 88.670],
  ["M9", 277.454, 92.670],
  ["M9", 277.454, 96.670],
  ["M9", 277.454, 100.670],
  ["M9", 277.454, 188.670],
  ["M9", 277.454, 192.670],
  ["M9", 277.454, 196.670],
  ["M9", 277.454, 200.670],
  ["M9", 277.454, 288.670],
  ["M9", 277.454, 292.670],
  ["M9", 277.454, 296.670],
  ["M9", 277.454, 300.670],
  ["M9", 327.454, 38.670],
  ["M9", 327.454, 42.670],
  ["M9", 327.454, 46.670],
  ["M9", 327.454, 50.670],
  ["M9", 327.454, 138.670],
  ["M9", 327.454, 142.670],
  ["M9", 327.454, 146.670],
  ["M9", 327.454, 150.670],
  ["M9", 327.454, 238.670],
  ["M9", 327.454, 242.670],
  ["M9", 327.454, 246.670],
  ["M9", 327.454, 250.670],
  ["M9", 327.454, 338.670],
  ["M9", 327.454, 342.670],
  ["M9", 327.454, 346.670],
  ["M9", 327.454, 350.670],
  ["M9", 377.454, 88.670],
  ["M9", 377.454, 92.670],
  ["M9", 377.454, 96.670],
  ["M9", 377.454, 100.670],
  ["M9", 377.454, 188.670],
  ["M9", 377.454, 192.670],
  ["M9", 377.454, 196.670],
  ["M9", 377.454, 200.670],
  ["M9", 377.454, 288.670],
  ["M9", 377.454, 292.670],
  ["M9", 377.454, 296.670],
  ["M9", 377.454, 300.670],
  ["M9", 427.454, 38.670],
  ["M9", 427.454, 42.670],
  ["M9", 427.454, 46.670],
  ["M9", 427.454, 50.670],
  ["M9", 427.454, 138.670],
  ["M9", 427.454, 142.670],
  ["M9", 427.454, 146.670],
  ["M9", 427.454, 150.670],
  ["M9", 427.454, 238.670],
  ["M9", 427.454, 242.670],
  ["M9", 427.454, 246.670],
  ["M9", 427.454, 250.670],
  ["M9", 427.454, 338.670],
  ["M9", 427.454, 342.670],
  ["M9", 427.454, 346.670],
  ["M9", 427.454, 350.670],
  ["M9", 477.454, 88.670],
  ["M9", 477.454, 92.670],
  ["M9", 477.454, 96.670],
  ["M9", 477.454, 100.670],
  ["M9", 477.454, 188.670],
  ["M9", 477.454, 192.670],
  ["M9", 477.454, 196.670],
  ["M9", 477.454, 200.670],
  ["M9", 477.454, 288.670],
  ["M9", 477.454, 292.670],
  ["M9", 477.454, 296.670],
  ["M9", 477.454, 300.670]
]
sources.VSS = [
  ["M9", 30.579, 88.670],
  ["M9", 30.579, 92.670],
  ["M9", 30.579, 96.670],
  ["M9", 30.579, 100.670],
  ["M9", 30.579, 188.670],
  ["M9", 30.579, 192.670],
  ["M9", 30.579, 196.670],
  ["M9", 30.579, 200.670],
  ["M9", 30.579, 288.670],
  ["M9", 30.579, 292.670],
  ["M9", 30.579, 296.670],
  ["M9", 30.579, 300.670],
  ["M9", 80.579, 38.670],
  ["M9", 80.579, 42.670],
  ["M9", 80.579, 46.670],
  ["M9", 80.579, 50.670],
  ["M9", 80.579, 138.670],
  ["M9", 80.579, 142.670],
  ["M9", 80.579, 146.670],
  ["M9", 80.579, 150.670],
  ["M9", 80.579, 238.670],
  ["M9", 80.579, 242.670],
  ["M9", 80.579, 246.670],
  ["M9", 80.579, 250.670],
  ["M9", 80.579, 338.670],
  ["M9", 80.579, 342.670],
  ["M9", 80.579, 346.670],
  ["M9", 80.579, 350.670],
  ["M9", 130.579, 88.670],
  ["M9", 130.579, 92.670],
  ["M9", 130.579, 96.670],
  ["M9", 130.579, 100.670],
  ["M9", 130.579, 188.670],
  ["M9", 130.579, 192.670],
  ["M9", 130.579, 196.670],
  ["M9", 130.579, 200.670],
  ["M9", 130.579, 288.670],
  ["M9", 130.579, 292.670],
  ["M9", 130.579, 296.670],
  ["M9", 130.579, 300.670],
  ["M9", 180.579, 38.670],
  ["M9", 180.579, 42.670],
  ["M9", 180.579, 46.670],
  ["M9", 180.579, 50.670],
  ["M9", 180.579, 138.670],
  ["M9", 180.579, 142.670],
  ["M9", 180.579, 146.670],
  ["M9", 180.579, 150.670],
  ["M9", 180.579, 238.670],
  ["M9", 180.579, 242.670],
  ["M9", 180.579, 246.670],
  ["M9", 180.579, 250.670],
  ["M9", 180.579, 338.670],
  ["M9", 180.579, 342.670],
  ["M9", 180.579, 346.670],
  ["M9", 180.579, 350.670],
  ["M9", 230.579, 88.670],
  ["M9", 230.579, 92.670],
  ["M9", 230.579, 96.670],
  ["M9", 230.579, 100.670],
  ["M9", 230.579, 188.670],
  ["M9", 230.579, 192.670],
  ["M9", 230.579, 196.670],
  ["M9", 230.579, 200.670],
  ["M9", 230.579, 288.670],
  ["M9", 230.579, 292.670],
  ["M9", 230.579, 296.670],
  ["M9", 230.579, 300.670],
  ["M9", 280.579, 38.670],
  ["M9", 280.579, 42.670],
  ["M9", 280.579, 46.670],
  ["M9", 280.579, 50.670],
  ["M9", 280.579, 138.670],
  ["M9", 280.579, 142.670],
  ["M9", 280.579, 146.670],
  ["M9", 280.579, 150.670],
  ["M9", 280.579, 238.670],
  ["M9", 280.579, 242.670],
  ["M9", 280.579, 246.670],
  ["M9", 280.579, 250.670],
  ["M9", 280.579, 338.670],
  ["M9", 280.579, 342.670],
  ["M9", 280.579, 346.670],
  ["M9", 280.579, 350.670],
  ["M9", 330.579, 88.670],
  ["M9", 330.579, 92.670],
  ["M9", 330.579, 96.670],
  ["M9", 330.579, 100.670],
  ["M9", 330.579, 188.670],
  ["M9", 330.579, 192.670],
  ["M9", 330.579, 196.670],
  ["M9", 330.579, 200.670],
  ["M9", 330.579, 288.670],
  ["M9", 330.579, 292.670],
  ["M9", 330.579, 296.670],
  ["M9", 330.579, 300.670],
  ["M9", 380.579, 38.670],
  ["M9", 380.579, 42.670],
  ["M9", 380.579, 46.670],
  ["M9", 380.579, 50.670],
  ["M9", 380.579, 138.670],
  ["M9", 380.579, 142.670],
  ["M9", 380.579, 146.670],
  ["M9", 380.579, 150.670],
  ["M9", 380.579, 238.670],
  ["M9", 380.579, 242.670],
  ["M9", 380.579, 246.670],
  ["M9", 380.579, 250.670],
  ["M9", 380.579, 338.670],
  ["M9", 380.579, 342.670],
  ["M9", 380.579, 346.670],
  ["M9", 380.579, 350.670],
  ["M9", 430.579, 88.670],
  ["M9", 430.579, 92.670],
  ["M9", 430.579, 96.670],
  ["M9", 430.579, 100.670],
  ["M9", 430.579, 188.670],
  ["M9", 430.579, 192.670],
  ["M9", 430.579, 196.670],
  ["M9", 430.579, 200.670],
  ["M9", 430.579, 288.670],
  ["M9", 430.579, 292.670],
  ["M9", 430.579, 296.670],
  ["M9", 430.579, 300.670],
  ["M9", 480.579, 38.670],
  ["M9", 480.579, 42.670],
  ["M9", 480.579, 46.670],
  ["M9", 480.579, 50.670],
  ["M9", 480.579, 138.670],
  ["M9", 480.579, 142.670],
  ["M9", 480.579, 146.670],
  ["M9", 480.579, 150.670],
  ["M9", 480.579, 238.670],
  ["M9", 480.579, 242.670],
  ["M9", 480.579, 246.670],
  ["M9", 480.579, 250.670],
  ["M9", 480.579, 338.670],
  ["M9", 480.579, 342.670],
  ["M9", 480.579, 346.670],
  ["M9", 480.579, 350.670]
]
