# Router settings after setup

# Time every step against the sign-off view of the constraints
set_signoff_aim
