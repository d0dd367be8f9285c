/own_state_next\[k\] = SLOT_RTT;/{n;/own_slot_write/d;}
