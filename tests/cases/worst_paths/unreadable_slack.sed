0,/^slack\tmax\t/s/^\(slack\tmax\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/
