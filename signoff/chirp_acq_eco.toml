include = "signoff/chirp_acq.toml"

# The ECO stage on the routed database of the flow, judged with -D results=build/flow/eco/results. It
# refeeds and resizes clock leaf and macro clock buffers, buffers data nets near the slew limit, adds
# antenna diodes, and routes its nets, the trunks and the signal nets beside trunk pins again. Logic,
# ports, pins and outline stay as the flow built them.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO changes only clock leaf and macro clock feeds, buffer sizes, slew buffers and diodes on the routed layout"

# The stage adds few cells and removes none (run f6t: one slew buffer added, the 28 antenna diodes not
# counted by sign-off, 13 cells resized). Every one of the 953 trunks is routed again by design, and so
# are the signal nets with metal within 0.6 um of a trunk pin (8,525 on run f6e's layout), which make room
# for the trunks' via stacks (9,219 nets rerouted on f6t). The other nets that it did not alter keep their
# wires.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10500

# the committed clock-trunk report against the one that make clock-trunk writes from the same layout
[[rebuilt]]
committed = "doc/clock_trunk.rpt"
built = "build/flow/eco/reports/clock_trunk.rpt"
