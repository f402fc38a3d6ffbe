# Partition with one macro supply pin taken off its net

# Disconnect VDDARRAY! of one ping macro, which the supply check must
# refuse.
set block [ord::get_db_block]
set macro [$block findInst u_ping.u_bank1_ram0.u_macro]
[$macro findITerm VDDARRAY!] disconnect
