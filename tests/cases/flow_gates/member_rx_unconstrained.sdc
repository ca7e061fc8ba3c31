# The partition's constraints with the output delay of beat_valid taken away
source constraints/member_rx.func.sdc
unset_output_delay -clock core_clk [get_ports beat_valid]
