# Release 1.1: release 1.0's routed top with the functional ECO of the seed-list overflow flags and the ID
# revision. The limits, bump points and checks are the top's own; the sources are the patched copy.
include = ["signoff/gemshorn.limits.toml", "signoff/gemshorn.power.toml", "signoff/gemshorn_release.common.toml",
           "signoff/gemshorn.common.toml"]
design = "eco/design.json"

[files]
synth = "build/gemshorn_eco/synth/gemshorn.v"
def = "build/gemshorn_eco/final.def"
gds = "build/gemshorn_eco/final.gds"

# The ECO starts from release 1.0's routed top and may add cells and wires only: ports, pin shapes and order,
# outline and every placed cell of the start stay as they are.
[frozen]
start = "build/gemshorn/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_46613_", "_46615_", "_46617_", "_46618_", "_46619_", "_46686_", "_46687_", "_46688_", "_46689_", "_46690_",
          "_46691_", "_46692_", "_46693_", "_46694_", "_46695_", "_46696_", "_46697_", "_46698_", "_46699_", "_46700_",
          "_46701_", "hold11353"]
reason = "the gates and the hold buffer that fed only the five read-data registers whose cones the ECO replaces; the ECO stage sweeps them once nothing reads them, and lists each one in its log"

# ECO targets, counted by the cell-change derivation before the ECO stage runs (run record of the ECO). Cells:
# the 143 cells of the changed cones and new registers, and up to two scan-link buffers for each of the 8 new
# registers. Nets: the 143 new nets, the 90 existing nets that feed the cones, for each new register its scan
# link, two buffer outputs, clock and scan-enable leaves, the 5 rewired endpoints, and for each of the 21 gates
# that only fed them in release 1.0 its own net and the net that loses it as a load.
[[goal]]
figure = "cells_added"
max = 159

[[goal]]
figure = "nets_rerouted"
max = 320
