# Registers whose logic ECO 1 changes, by their RTL names
u_lms0.host_pending changed
u_lms1.host_pending changed
u_lms0.swap_commanded changed
u_lms1.swap_commanded changed
u_lms0.host_waiting added
u_lms1.host_waiting added
u_lms0.command_waiting added
u_lms1.command_waiting added
