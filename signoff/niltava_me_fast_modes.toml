# niltava_me, fast grade: the design description and the modes, with clk at 833 ps in func.
# The description is design.json with that period, which make writes into the fast build (scripts/level_design.py),
# and the functional SDC takes the period from CORE_PERIOD_PS. Shared by the fast closed and recovered databases.
design = "build/niltava_me_fast/design.json"

[[mode]]
name = "func"
sdc = ["constraints/niltava_me_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/niltava_me_shift.sdc"]
