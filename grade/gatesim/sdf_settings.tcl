# Delay-file settings of the grade's layouts

# Read the grade's sign-off constraints, not its layout constraints
# The layout constraints assign the 3 ns read allowance to every SRAM read arc, a budget that the delay file
# would carry into the simulation as the read delay. The sign-off constraints differ from the releases' only in
# the clk period and the reset ports' limit, so the delays match those that the releases' files were written with.
set func_sdc constraints/aclr_sem_83mhz.func.sdc
