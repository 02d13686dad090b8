# release 2.0 times its functional mode with the constraints as patched by eco/2.0/constraints.patch
[[mode]]
name = "func"
sdc = ["build/v2/constraints/dddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dddc_shift.sdc"]
