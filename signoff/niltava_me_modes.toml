# niltava_me, base grade: the design description and the modes, with clk at the functional SDC's own 889 ps.
# Shared by the released and compact outlines and by their closed and recovered databases.
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/niltava_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niltava_me_shift.sdc"]
