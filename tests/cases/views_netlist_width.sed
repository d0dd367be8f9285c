# view bream_ftc.v
# fails ports bream_ftc.v
s/^\( *input\) \[14:0\] tap_a_type;/\1 [13:0] tap_a_type;/
