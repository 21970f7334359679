# ------------------------------------------------------------------
# shift.sdc   revision B scan shift mode constraints
# ------------------------------------------------------------------

# Shift keeps the base budgets of the shared file. Revision B's budgets
# bind in function mode only, and in shift the sign-off limits' catch-all
# entry holds every port, the LLR ports included, to 3.3 ns.
set snowfinch_mode shift
source constraints/snowfinch_det.sdc
