s/assign merge_busy = head_valid_a || head_valid_b || fr_req;/assign merge_busy = head_valid_a || head_valid_b;/
