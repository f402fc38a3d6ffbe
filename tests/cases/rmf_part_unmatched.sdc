# Partition constraints naming a port that does not exist

# The functional constraints plus one exception on a misspelt port, which
# the constraint check must refuse.
source constraints/rmf_part.func.sdc
set_false_path -from [get_ports wr_enable]
