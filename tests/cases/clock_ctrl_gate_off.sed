/HELD ENABLES/,/^$/s/ = 1'b1;/ = 1'b0;/
