/own_slot_next\[k\]\.low = op_end;/{n;/own_slot_write/d;}
/own_slot_next\[k\]\.high = op_seq;/{n;/own_slot_write/d;}
