s/^\(    - u_scoreboard\.g_ram\\\[\)2\(\\\]\.u_ram\.u_macro fakeregfile_128x64 \)/\1moved\2/
s/^\(    - u_scoreboard\.g_ram\\\[\)3\(\\\]\.u_ram\.u_macro fakeregfile_128x64 \)/\12\2/
s/^\(    - u_scoreboard\.g_ram\\\[\)moved\(\\\]\.u_ram\.u_macro fakeregfile_128x64 \)/\13\2/
/^    - u_ingress_a\.u_ram\.u_macro_low fakeregfile_64x64 /s/FIXED ( [0-9]* /FIXED ( 80000 /
