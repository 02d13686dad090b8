# the constraints of releases 1.0 to 1.2, as laid out and signed off
[[mode]]
name = "func"
sdc = ["constraints/dddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dddc_shift.sdc"]
