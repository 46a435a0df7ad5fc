# ============================================================================
# csu.toml : sign-off configuration of the charge spreader
# ============================================================================

include = "signoff/csu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/csu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/csu/base/6_final.odb"
gds   = "build/flow/results/asap7/csu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
