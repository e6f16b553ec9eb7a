# Spoils a copy of a routed database for the clock report: the clk_ring port is cut from its net,
# so the ring clock reaches no register.
read_db $::env(ODB)
set port [[ord::get_db_block] findBTerm clk_ring]
puts "spoil: clk_ring cut from net [[$port getNet] getName]"
$port disconnect
write_db $::env(OUT)
