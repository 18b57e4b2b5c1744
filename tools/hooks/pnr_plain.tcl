# Router settings for plain timing

# Time by the tables alone, as the chip top's timer does. The final database keeps
# the sign-off aim of the flow, which would otherwise go into the hand-off views.
set_signoff_aim -off
