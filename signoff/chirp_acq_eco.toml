include = "signoff/chirp_acq.toml"

# The ECO stage on the routed database of the flow, judged with -D results=build/flow/eco/results. It
# refeeds and resizes clock leaf buffers, buffers data nets near the slew limit, adds antenna diodes and
# routes its nets and the trunks again. Logic, ports, pins and outline stay as the flow built them.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO changes only clock leaf feeds, buffer sizes, slew buffers and diodes on the routed layout"

# The stage adds few cells and removes none. Every one of the 953 trunks is routed again by design, and
# the signal and leaf nets that it did not alter keep their wires.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1050
