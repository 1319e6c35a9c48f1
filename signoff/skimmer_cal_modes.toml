# Modes of releases 1.0 to 1.2, which share the top's constraints in constraints/
[[mode]]
name = "func"
sdc = ["constraints/skimmer_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skimmer_cal_shift.sdc"]
