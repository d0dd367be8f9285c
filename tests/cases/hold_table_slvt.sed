s/^cell\tSDFHx1_ASAP7_75t_R\t/cell\tSDFHx1_ASAP7_75t_SL\t/
