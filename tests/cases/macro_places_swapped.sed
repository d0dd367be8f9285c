s/^\(    - u_scoreboard\.g_ram\\\[0\\\]\.u_ram\.u_macro fakeregfile_128x64 + FIXED ( \)100386 31200/\1134946 31200/
t
s/^\(    - u_scoreboard\.g_ram\\\[1\\\]\.u_ram\.u_macro fakeregfile_128x64 + FIXED ( \)134946 31200/\1100386 31200/
