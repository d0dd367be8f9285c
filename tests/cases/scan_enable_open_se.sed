s/ ( u_clocking\.u_cfg_reset_sync\.u_sync\.meta\$_DFF_P_ SE )//
