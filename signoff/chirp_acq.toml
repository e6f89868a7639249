include = ["signoff/chirp_acq.limits.toml", "signoff/chirp_acq_block.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/chirp_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chirp_acq.sdc"]
