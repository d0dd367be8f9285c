/g_ram\\\[1\\\]\.u_ram\.u_macro fakeregfile_128x64/s/FIXED ( [0-9]* /FIXED ( 110000 /
