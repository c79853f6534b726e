# Top level: what both revisions share

# The timing audit of the whole top takes close to the hour that a tool gets by default: alone it
# ended within it, and in a make signoff with other work on the machine it ran out of it (sdc,
# exceptions, clocks and constrained then fail). Three times every time-out.
patience = 3

# register port address bits below the 32-bit word
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "csr_addr is a byte address of 32-bit registers, whose bits 1:0 the block ignores (interface, register port)"

# scan chains stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0, "u_tile0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains by location; tile 0's scan inputs then come from the top's own segments"

# register block crossings between csr_clk and clk, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_port.request"]
reason = "four-phase request from the register port, two flops in u_csr.u_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.acknowledge"]
reason = "four-phase acknowledge from the core, two flops in u_csr.u_port.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.running"]
reason = "core-ready flag, two flops in u_csr.u_port.u_core_ready_sync that the raw rst_n clears"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.command_*", "u_csr.u_port.map_key", "u_csr.u_port.map_value", "u_csr.u_port.ucode_data"]
reason = "command and staging registers, held while the request is high and taken by the core once u_request_sync shows it"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.payload", "u_csr.u_core.result_status"]
reason = "access result, held while the acknowledge is high and taken by the port once u_acknowledge_sync shows it with the core-ready flag set"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw core reset into the core reset synchronizer, the four tile reset synchronizers and the clear of the core-ready flag synchronizer"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
modes = ["func"]
reason = "raw register-port reset into u_csr.u_port.u_reset_sync"

[[mode]]
name = "func"
sdc = ["constraints/ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "ppe_tile"
lef = "build/top-$rev/views/ppe_tile.lef"
lib = { slow = "build/top-$rev/views/ppe_tile_ss.lib", typical = "build/top-$rev/views/ppe_tile_tt.lib", fast = "build/top-$rev/views/ppe_tile_ff.lib" }
gds = "build/tile-$rev/layout/results/6_final.gds"

# The bump feed points of signoff/ppe_power.toml are written by make top-power-sources from the
# placed top's M9 straps; the committed copy must equal the one of the layout under sign-off.
[[rebuilt]]
committed = "signoff/ppe_power.toml"
built = "build/top-$rev/power_sources.toml"
