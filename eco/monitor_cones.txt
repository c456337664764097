u_slip_monitor\..*
