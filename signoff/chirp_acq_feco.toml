include = ["signoff/chirp_acq.limits.toml", "signoff/chirp_acq_block.toml"]

# The functional ECO on the ECO stage's final database, judged with -D results=build/flow/feco/results. Its
# design is the frozen RTL and constraints with the patches in eco/ applied to a copy (make feco-sources),
# and files.synth is the synthesis of that copy.
design = "build/feco_src/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["build/feco_src/constraints/chirp_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["build/feco_src/constraints/chirp_acq.sdc"]

# One AND gate joins the settings hold gate's enable and the register reset, and only the three nets that it
# touches are routed, and then the two trunks from the clock ports, which the router damages when it reads
# them back. Every other cell, wire, port and pin and the clock tree stay as the ECO stage left them.
[frozen]
start = "build/flow/eco/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change adds one gate between the hold gate's enable and its driver, beside the gate, routes its three nets and routes the clock port trunks again alone"

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# committed hand-off views against the ones that make handoff writes from the routed database
[[rebuilt]]
committed = "signoff/views/chirp_acq.lef"
built = "$results/chirp_acq.lef"

[[rebuilt]]
committed = "signoff/views/chirp_acq_slow.lib"
built = "$results/chirp_acq_slow.lib"

[[rebuilt]]
committed = "signoff/views/chirp_acq_typ.lib"
built = "$results/chirp_acq_typ.lib"

[[rebuilt]]
committed = "signoff/views/chirp_acq_fast.lib"
built = "$results/chirp_acq_fast.lib"


# the committed clock-trunk report against the one that make clock-trunk writes from the same layout
[[rebuilt]]
committed = "doc/clock_trunk.rpt"
built = "build/flow/feco/reports/clock_trunk.rpt"
