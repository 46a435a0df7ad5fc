# ============================================================================
# csu.common.toml : sign-off settings shared by every release of csu
# ============================================================================

# Modes, ports, scan, structure, crossings, power and banks, included by
# csu.toml (releases 1.0 and 1.1) and csu_revision.toml (release 1.2).
# The including file sets design, [vars] and [files].

include = "signoff/csu.limits.toml"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/csu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port is driven by a four-drive buffer and loads 4 fF, as the
# constraints set them.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift the functional ports keep their budgets of mode func.
[[timing.port]]
name      = "atom_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "mesh_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# The scan ports face a tester: 400 ps at speed, 4 ns at the shift clock.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the test enables of the clock gates are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset is not decoded"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset pin is sampled by the two-flop synchronizer of its own domain"


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "$workload"
from_ns  = "$from"
to_ns    = "$to"

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Power and drop read a copy of the kit's view without its placeholder
# internal power; the limits count 1.5 mW for each bank instead.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib   = { typical = "build/flow/lib/fakeregfile_128x64.lib" }
