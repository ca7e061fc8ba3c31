# The partition's shift constraints as they are
source constraints/member_rx.shift.sdc
