include = "signoff/chirp_acq.toml"

# The ECO stage on the routed database of the flow, judged with -D results=build/flow/eco/results. It
# refeeds and resizes clock leaf and macro clock buffers, buffers data nets near the slew limit, adds
# antenna diodes, and routes its nets, the trunks and the signal nets beside trunk pins again. Logic,
# ports, pins and outline stay as the flow built them.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the ECO changes only clock leaf and macro clock feeds, buffer sizes, slew buffers and diodes on the routed layout"

# The stage adds few cells and removes none (run f6z7: 6 cells added, 16 resized, the antenna diodes not
# counted by sign-off). It routes again the trunks that the change alters or that break the trunk rule (580
# of 953 on f6z7), the signal nets that those trunks meet (917), and the nets that its later passes alter;
# the router moves the wires of some more in the signal, antenna and diode passes, 2,078 nets rerouted on
# f6z7 in all (9,262 on f6y, whose stage routed every trunk again). The other nets keep their wires.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200

# the committed clock-trunk report against the one that make clock-trunk writes from the same layout
[[rebuilt]]
committed = "doc/clock_trunk.rpt"
built = "build/flow/eco/reports/clock_trunk.rpt"
