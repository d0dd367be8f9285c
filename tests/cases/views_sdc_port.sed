# view func.sdc
# fails func.sdc
s/\<evt_ready\>/evt_ack/g
