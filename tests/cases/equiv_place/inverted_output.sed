# beat_valid leaves the partition through an inverter
s/(beat_valid)/(beat_valid_inverted)/g
/^ *output beat_valid;/a\
 wire beat_valid_inverted;
/^endmodule/i\
 INVx1_ASAP7_75t_R equiv_fault (.A(beat_valid_inverted),\
    .Y(beat_valid));
