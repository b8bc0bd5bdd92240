# BILBY-M2L sign-off settings of every level

# Scan: the flops are swapped after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the layout flow; scan_out is tied low in the RTL"

# Resets: asserted asynchronously and released through the two-stage reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode each reset synchronizer passes its reset input straight through, and the resets are held while the chains shift"

# Control bridge: request and acknowledge levels through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.request_level", "u_control_port.acknowledge_level"]
reason = "request level from cfg_clk into core_clk and acknowledge level back, each through m2l_sync"

# Control bridge: address, write flag and data held while the other side samples them
[[crossing]]
scheme = "qualified"
from = ["u_control_port.hold_address", "u_control_port.hold_write", "u_control_port.hold_wdata"]
gated_by = ["u_control_port.request_level"]
reason = "loaded when a request starts and held until its acknowledge; the core reads them only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.hold_rdata"]
gated_by = ["u_control_port.acknowledge_level"]
reason = "loaded with the access and held; the cfg side takes it into ctl_rdata only after the synchronized acknowledge level"

# Memories: kit macros with behavioural models of our own, since the kit ships none
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
