s/u_cg_snapshot/u_gate_snapshot/
