0,/( [^ ]*u_cg_[A-Za-z0-9_]*\.u_icg SE )/s/( [^ ]*u_cg_[A-Za-z0-9_]*\.u_icg SE )//
