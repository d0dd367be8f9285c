s/\.enable      (write_en),/.enable      (1'b1),/
