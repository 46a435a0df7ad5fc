# ============================================================================
# csu.toml : sign-off configuration of the charge spreader, release 1.1
# ============================================================================

include = "signoff/csu.common.toml"
design  = "design.json"
patience = 3

# The idle run's power comes from the same analysis:
#   signoff run signoff/csu.toml --only power -D workload=test=idle \
#     -D from=idle_start_ns -D to=idle_end_ns --out build/signoff/idle
[vars]
variant  = "main"
stage    = "7_eco"
workload = "test=workload"
from     = "workload_start_ns"
to       = "workload_end_ns"

[files]
synth = "build/flow/results/asap7/csu/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/csu/$variant/$stage.odb"
gds   = "build/flow/results/asap7/csu/$variant/$stage.gds"
