# Router settings for plain timing

# Time by the tables and the derates alone, as sign-off and the chip top's timer do
set_signoff_aim -off
