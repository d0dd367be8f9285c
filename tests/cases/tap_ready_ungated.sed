s/assign tap_ready = ready_q && !tap_rst;/assign tap_ready = ready_q;/
